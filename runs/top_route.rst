Top to GDS
==========

The top was built again from synthesis on the current RTL, since
``top-cts-3`` and ``top-route-1`` rested on the heap's registered compare,
which had been taken back. Every run here used ten threads.

Placement
---------

``top-place-7`` placed the current RTL (ideal clocks, SS, placement
parasitics, read in an OpenSTA session of its own). It missed by more than
``top-place-5`` on the same heap RTL::

    worst slack max -160.79
    tns max -123134.61
    failing endpoints 1818: u_heap_a 767, u_heap_b 888, u_rank_a 93, u_rank_b 57, u_qry 9, u_expand 4

    u_rank_a/x_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  784.42  945.21 -160.79 (VIOLATED)
    u_heap_b/x_data[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  776.25  929.37 -153.11 (VIOLATED)

The worst path now runs from a ranker's input FIFO count to its candidate
register, through a weak SDFHx1 output (219 ps of slew at 17 fF) that
placement repair does not size. The heaps' candidate registers follow.

Constraints after the tree
--------------------------

``top-cts-4`` stopped in the tree stage's repair. From -270.6 ps it reached
-75.4 ps within 300 moves and then spent 700 more on one endpoint,
``u_csr/csr_rdata[0]``, without gain. A probe of the placed database read
that path from the core reset synchronizer through its bypass, the AXI4-Lite
reset request and the AXI4-Lite reset bypass into every AXI4-Lite register::

    u_rst_sync/u_sync/q$_DFF_P_/QN ... u_rst_sync/u_bypass/Y ... u_csr/_2930_/Y (AND2x2)
    ... u_csr/u_lite_rst_sync/u_bypass/Y ... u_csr/csr_rdata[0]$_SDFFE_PN0P_/D

The first bypass passes the synchronizer's output with ``test_mode`` low and
the second passes its input with ``test_mode`` high. Both select on the same
TAP register, so the path cannot be sensitized, but the flow leaves
``test_mode`` free and timed it as a half-cycle path, on ``lite_clk`` and, once
the tree is built, on ``lite_clk_test``. A first exception (``top-cts-5``, stopped) named the
second bypass's A1 pin and matched nothing of the path: repair had swapped
A1 and A2, so A1 carried ``test_mode``. The exception now names the pins of
each product term (B* of the first bypass, A* of the second). A probe of the
old tree then read ``csr_rdata[0]`` at +190 ps on ``lite_clk`` and +63 ps on
``lite_clk_test``, from the directory's acknowledge.

The same runs cut the scan paths that launch or capture on ``lite_clk`` in
the flow. Shift clocks those registers with ``clk`` through the test mux,
which the flow times as ``lite_clk_test``. A probe of the old tree at FF
(placement parasitics, one corner) found one such path failing (-0.8 ps),
and none with the exception.

Clock latency at global routing
-------------------------------

A probe read the old tree (``top-cts-3``) at SS with placement parasitics
and again after a global route of its own, with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - placement parasitics
     - global-route parasitics
   * - top clock pins, mean
     - 481.8 ps
     - 558.7 ps
   * - partition clock pins
     - 268.0 to 269.7 ps
     - 366.8 to 376.2 ps

Both sides slow down, the partitions' branch by 23 ps more than the register
tree, so their registers would sit near 595 ps. The detailed route's
extraction decides it.

The tree
--------

``top-cts-6`` rebuilt the top from synthesis with these constraints
(``top-place-8`` is its placement: -163.4 ps, TNS -139.7 ns, 1,934 failing
endpoints, ideal clocks, read as above). The tree stage reported::

    [INFO FLW-0931] Partition clock pins at 269.9 ps with 0 delay buffers of 40.5 ps: registers at 493.7 ps inside against the top's mean of 476.8 ps.
    [INFO FLW-0922] Divider on clknet_0_clk: lite_clk mean 448.2 ps, clk mean 481.1 ps, divider delay 374.0 ps.
        final |      11 |    1951 |       21 |      6 |    55 |    +0.0% |  -43.558 |   -12926.9 |     -116.2 |      8 | u_qry/jobs_held\[2\]$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 3939 endpoints with hold violations.
        final |       0 |    3498 |            0 |    +0.9% |  15.000 |   0.000 | u_rank_a/consumed[60]$_SDFF_PP0_/SI

Repair after the tree took setup from -270.6 ps (2,336 endpoints) to
-43.6 ps at 8 endpoints, and hold to the 15 ps margin with 3,498 buffers,
with both corners loaded and placement parasitics. The repair took 14
minutes.

Global routing
--------------

``top-route-2`` routed globally with no overflow in 18 minutes (13.9% of
the M2 to M7 resources, 1.22 m of wire), after 21 extra iterations that
cleared a few overflowed cells at the centre of the die, where the query
rows to the partitions pass the heaps. Its repair of slew and capacitance
then inserted 778 buffers, and the detailed placer that follows could not
place 37 of them::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  wire30704
    [ERROR DPL-0036] Detailed placement failed.

These are long-wire buffers, which repair puts on the net's route, so some
of them fell over a macro farther from a row than the placer searches. The
stage now routes without repair (``SKIP_INCREMENTAL_REPAIR``), and
``top-route-3`` routed again from the same tree.

Detailed routing
----------------

``top-route-3`` routed from the same tree without repair at global routing
(no overflow again, 18.6 minutes), and detailed routing converged to no
violations in 44 minutes at twelve threads, with 36.8 GB of peak memory::

    [INFO DRT-0199]   Number of violations = 28702.
    [INFO DRT-0199]   Number of violations = 3725.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1067079 um.
    Total number of vias = 855437.

The finish stage (``top-final-7``) wrote the GDS. Its own report reads the
SPEF once for both corners and is not a sign-off figure, but it shows the
cost of the skipped repair: -670 ps of setup, with slews up to 490 ps on long
nets that only the global-route stage would have buffered, such as the BIST
results into the TAP's data register::

    489.62  163.51  319.32 v u_tap/_1776_/A (OR4x1_ASAP7_75t_L)
    -198.03   slack (VIOLATED)    u_link2/bist_status[11] to u_tap/dr[1], bounded to one core period

Sign-off
--------

``top-signoff-1`` ran ``signoff run signoff/ivf_engine.toml`` on
``top-route-3`` at twelve threads in 34 minutes::

    SIGNOFF FAIL ivf_engine (not signed off): 6 passed; failed: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, size, equiv, rtl, structure, crossings, slack, clocks, electrical, levels

Every check in the failed list failed only on its pending row, which no
longer failed: placement, macros, the grid, routing, power, IR with the
bumps, DRC, LVS, the corners, parasitics and all three constraint checks
pass on the routed top. The open checks are the misses now listed in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -670 ps at SS (2,158 endpoints, the rankers' candidate load),
       hold -79 ps at SS and -150 ps at FF (into the partitions)
   * - electrical
     - 990 pins over the 320 ps slew limit, worst 1.26 ns, since global
       routing ran without repair
   * - clocks
     - port-register skew up to 58 ps (func) and 215 ps (capture) against
       41.7 ps, clock slew 189 ps at two heap registers
   * - gatesim
     - every run stopped at time 0 on a partition RTL check that judged
       random state before a reset
   * - crossings, structure
     - no ``[[crossing]]`` or ``[[allow]]`` entries yet for the top's
       synchronizers, the BIST results into the TAP, and its constant and
       unread port bits
   * - equiv, rtl
     - the partitions' ``scan_in`` pins, stitched after placement, and ten
       heap registers in rtl, not yet diagnosed
   * - size, levels
     - 57,710 logic cells against 51,000; the partition's GDS was streamed
       again after its own sign-off run

Figures of the run (``runs/signoff.csv``): 62.6 mW, 98,190 timed
endpoints, 1.07 m of wire. The power and IR figures rest on the SRAMs'
1.5 mW and the partitions' Liberty power, so they are estimates.

The partition's checks in ``query_store`` and ``cand_rings`` now wait for a
core reset of the minimum length, as the top's units already did. Gate
simulation alone (``top-gatesim-1``, ``signoff run --only gatesim`` on the
same final netlists) then passed 24 of 24 runs, ``tap_bist`` and
``bist_fault`` among them, so BIST passes on the final netlists of both
levels. The partition's synthesis of the changed RTL differs from the routed
netlist in cell order and a few gates, and ``signoff run --only equiv`` of
the partition proves the routed netlist equal to the changed RTL.

Own checks on the final databases:

* ``check_floorplan`` passes at both levels: outline 2.000:1, partitions
  10 um apart, pins on their edges, SLVT 2.4% of the top's cells and 0.2% of
  the partition's, 32 chains within 2%.
* ``make scan-check`` and ``make scan-shift`` pass: 32 chains of 723 or 724
  registers shift through both levels' final netlists.
* ``make flat-timing`` fails in every mode and corner. At SS in func:

  .. list-table::
     :header-rows: 1

     * - sinks
       - earliest
       - mean
       - latest
     * - top registers
       - 480.3 ps
       - 528.8 ps
       - 699.3 ps
     * - partitions' registers
       - 678.0 ps
       - 712 ps
       - 748.5 ps
     * - partitions' SRAMs
       - 723.0 ps
       -
       - 771.5 ps

  The flow's tree stage put the partitions' clock pins at 270 ps and their
  registers at 494 ps with placement parasitics. Extracted, the branch to
  the partitions is about 200 ps slower, which breaks the 595 ps insertion
  limit, takes skew to 291 ps and causes the hold misses into the
  partitions. The branch's long nets need upper layers and repeaters sized
  on extracted parasitics, and the delay chain then set from the routed
  arrival.

The partition's sign-off ran again on its GDS as streamed in this pass
(``part-signoff-3``, SIGNOFF PASS, 27 checks, the same figures as
``part-signoff-2``), so the top's ``levels`` check has a partition run to
read next time.

Not run: a timing ECO on the routed top, which would repair slew with
extracted parasitics before any further timing work.
