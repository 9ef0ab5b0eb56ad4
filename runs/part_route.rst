Partition to GDS
================

``make part-final`` at six threads took the partition from the RTL at
``TERMS`` = 8 through clock tree, routing and fill to GDS (``part-route-1``),
and ``signoff run signoff/ivf_part.toml`` judged the result
(``part-signoff-1``). Synthesis, floorplan and placement repeat
``part-place-2``: the same 122.6 x 87.5 um outline, 53.4% used at
synthesis, and 8 chains of 388 or 389 registers.

.. image:: ivf_part_route.png

Clock tree
----------

The two SRAM clock pins come off the clock net before the tree is built and
join the leaf net of the nearest register afterwards::

    [INFO FLW-0911] Took 2 SRAM clock pins off the clock net.
    [INFO FLW-0913] u_cq/u_macro/clk on clknet_leaf_65_clk_regs.
    [INFO FLW-0913] u_qs/u_macro/clk on clknet_leaf_27_clk_regs.

The tree builder put the 18 clock gates on a tree of their own beside the
1,290 free registers. Sign-off reads 240 ps of insertion at SS from the
partition's clock pin and 35 ps of skew. Hold repair after the tree added
4,378 buffers, most of them on scan paths from one register's QN to the
next one's SI, which the flow's constraints leave free so that shift is
repaired too.

Routing
-------

Detailed routing converged in seven passes (9,108 markers after the first,
0 after the last) with no antenna violation, on M2 to M6. Cell area went
from 3,227 um2 at synthesis to 3,871 um2 (59.6% of the core with the SRAMs).

Sign-off
--------

``part-signoff-1`` passed every check of layout and timing: placement,
macros, grid, routing, antenna, drc, lvs, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, crossings, equiv, rtl and
power. Its verdict was FAIL only because the pending rows for those checks
had nothing left to hold, and the rows were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``part-signoff-1``
   * - setup slack, SS (ps)
     - +18.3
   * - hold slack, FF (ps)
     - +7.4
   * - clock insertion, SS (ps)
     - 240
   * - clock skew (ps)
     - 35
   * - clock slew (ps)
     - 44
   * - IR drop
     - 0.28% (share 0.6%)
   * - power, workload (mW)
     - 17.4, of which 9.9 for the two SRAMs (1.5 mW each is an estimate)
   * - router violations, DRC
     - 0, 0
   * - placed cells
     - 30,594

Two checks stayed open:

* structure: ``test_mode`` is read only at the top. It is now listed under
  ``[[allow]]`` with that reason.
* gatesim: the runs from random start states failed. The heap, ranker,
  controller, NoC parser and result checks in the RTL judged state at time 0,
  before any reset, and the descriptor and result monitors of the testbench
  did the same. Those checks now wait for a core reset of the minimum
  length. The fault-injection run also missed its fault on the netlist,
  because the netlist names the SRAM ``\u_cq/u_macro`` and the gate-level
  copy ``\u_u_cq.u_macro``. The fault hook now reads both forms.

``part-signoff-2`` repeated the whole sign-off on the same layout with those
fixes and the pending rows removed, and gave::

    SIGNOFF PASS ivf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

gatesim passed 24 of 24 items (every run on the synthesized and the final
netlist, from three random starts and from all ones), mutants 2 of 2 and
coverage 100% of lines and branches. The figures are recorded in
``runs/signoff.csv``.

Not run here: the flat timing of the partition inside the top, which needs
the routed top.
