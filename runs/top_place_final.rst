Top placement on the final RTL
==============================

The top was placed again on the current RTL, the heap's small-k fix
included, to close the placed timing target (WNS of -42 ps or better at SS).
Every run here is ``make top-place`` from synthesis at eight threads (seven
for ``top-place-10``), read in an OpenSTA session of its own with the SS
Liberty, placement parasitics and ideal clocks. The failing endpoints are
grouped below by their worst path's start and end register.

Baseline
--------

``top-place-9`` placed ``716064a`` as it stood::

    worst slack max -102.6
    tns max -3832.9
    failing endpoints 153
      -102.6     2  u_heap_b/u_ram/u_macro/rd_out -> u_heap_b/less_q
       -79.0    20  u_rank_a/fifo_count -> u_rank_a/x_data
       -71.0     4  dsc_ready -> u_expand/state
       -63.2    44  u_heap_b/select -> u_heap_b/head_data

The heap's SRAM read went through the operand select into the 55-bit
compares (117 ps before the first compare gate), the rankers still decided a
candidate in the cycle of its pop, ``dsc_ready`` (375 ps budget) drove the
controller's state, and a heap pop carried the select across the die to the
four input buffers beside the partitions and back into the head register.

Changes
-------

We changed the RTL in four rounds, each run through the bench (12 of 12,
``scan_cycles_per_kentry`` 2250.0, no stall) and ``make xcheck``:

* The rankers choose the next pop a cycle ahead and decide a candidate from a
  registered compare with the root, as the heaps do. The heaps take pops
  through a two-entry queue ahead of the head register, and compare their
  SRAM rows on comparators of their own. The controller leaves its issue
  states on the registered handshake (``top-place-10``).
* Each query's heap and ranker SRAMs stand back to back, their pins facing
  away from each other (``top-place-11``). Before, both heaps' 1,560 pins
  faced one 23.5 um channel.
* Every entry compare is a module of its own, so that ABC maps it for its
  own delay rather than sizing it down beside the heap's longest cone. Each
  unit takes the core reset through a register of its own, since one reset
  net spanning the die took 680 ps of buffers (``top-place-12``). The ports'
  reset latency grew by a cycle, and the interface now gives it.
* The job offer is a register, the heap chooses its next pop without the
  buffer counts, and its node selects are set a cycle ahead
  (``top-place-13``).
* The SRAM pairs stand west of centre, 80 um from the directory
  (``top-place-14``, below).

The pop choice and the node selects give the same cycles in every bench run,
and assertions check the node selects against the old decode in every
cycle. Two design reviews covered the changes (rows H2 and H3).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - synthesized cells
     - worst family
   * - ``top-place-9``
     - -102.6
     - -3.8
     - 153
     -
     - heap_b SRAM to compare bits
   * - ``top-place-10``
     - -107.7
     - -30.1
     - 873
     - 71,521
     - heap_b SRAM to compare bits, then its node writes
   * - ``top-place-11``
     - -122.5
     - -19.4
     - 671
     - 71,521
     - heap_b candidate compare, core reset tree (-93.6 ps)
   * - ``top-place-12``
     - -91.3
     - -7.7
     - 374
     - 74,171
     - job offer into the controller, heap_b pop choice
   * - ``top-place-13``
     - -128.3
     - -15.8
     - 571
     - 74,557
     - heap_b child mask to its rows
   * - ``top-place-14``
     - -41.4
     - -0.70
     - 70
     - 74,557
     - heap_b compare selects to compare bits

Heap B
------

Each round fixed the paths that it aimed at: the rankers, ``dsc_ready``, the
reset tree, the SRAM compares and the job offer leave the list and do not
return. Query B's heap failed in every run, each time on other paths, while
query A's heap, with the same netlist, passed. ``top-place-13`` put heap_b's
child mask and compare bits at y = 56 um, 45 um south of its rows and 80 um
from its SRAM, and placed heap_a's compact beside its own SRAM. The cause is
the floorplan: heap_b's pins faced a 27 um corridor to the directory, which
stands 167 um tall on the south edge east of centre, so 18,800 cells of
heap_b spread around it.

``top-place-14`` moved the pair of SRAM stacks west, so that 80 um of band
lie between heap_b's pins and the directory, on the same netlist as
``top-place-13``::

    worst slack max -41.4
    tns max -704.1
    failing endpoints 70
       -41.4     3  u_heap_b/cmp_top -> u_heap_b/over_q
       -40.0     2  u_heap_b/cmp_even -> u_heap_b/less_q
       -35.2     6  u_heap_b/held -> u_heap_b/u_ram/u_macro/addr_in

This meets the target of -42 ps. All 70 failing endpoints but one (a
ranker's compare, -8.4 ps) are still in heap_b, so heap_b keeps less margin
than heap_a. ``check_floorplan`` passes on it (SLVT 0%, 32 chains within
2%). Placement has ideal clocks and no timing repair, and the paths from
the SRAMs rest on their typical-only view, so these figures are estimates.
Not run here: the partition, whose placement met the target before
(``part-place-2``, +30.8 ps) and whose RTL has not changed since.

Clock tree
----------

``top-cts-7`` built the tree on ``top-place-14`` at twelve threads. The tree
builder cloned the divider's output buffer and the ``lite_clk`` mux
(``clone_1_u_csr/u_div/u_clkbuf``, ``clone_1_u_csr/u_mux/u_out``) to drive 16
of the AXI4-Lite sinks, although the buffer is marked do-not-touch. The
constraints define ``lite_clk`` on the original buffer only, so those sinks
lost their clock, and the divider's tap was set from a wrong mean::

    [INFO CTS-0010]  Clock net "clonenet_1_u_csr/lite_clk" has 16 sinks.
    [INFO FLW-0922] Divider on clknet_1_0_0_clk_regs: lite_clk mean 967.1 ps, clk mean 504.2 ps, divider delay 804.8 ps.

``top-cts-6`` had read 448.2 ps and 374.0 ps there. Repair after the tree
took setup from -1,247 ps at 1,056 endpoints to -1,031 ps at 39, every one of
them an AXI4-Lite register (``u_csr/csr_rdata``), so the core clock's paths
were repaired in full. Hold stopped at -608 ps on ``csr_rdata`` with 7,604
buffers. The partition clock pins came out at 255.1 ps, with their registers
at 478.9 ps against the top's mean of 486.5 ps. Global routing then finished
with no overflow (12.3% of the M2 to M7 resources). We stopped the run there,
since a routed top with this ``lite_clk`` tree would not answer anything new.
The tree builder clones clock cells whose sinks form distant clusters
(clock-gater cloning in its 26Q2 release), and the do-not-touch mark does
not stop it.

``top-cts-8`` ran the tree stage again with a step that moves each clone's
sinks back onto ``u_csr/lite_clk`` and removes the clones (2 removed). The
``lite_clk`` mean stayed high (1,053.6 ps, divider delay 891.4 ps), so the
clone was not the cause of the delay. A probe of its database (SS, placement
parasitics, propagated clocks) read the clock path to ``u_csr/csr_rdata[3]``::

    200.5 ^ u_csr/u_div/u_ff/CLK (DFFHQNx1_ASAP7_75t_R)
     3   20.6  326.5  220.7  421.2 ^ u_csr/u_div/u_ff/QN (DFFHQNx1_ASAP7_75t_R)
     1    0.5   28.5  142.5  563.7 ^ u_csr/u_div/u_clkbuf/Y (BUFx4_ASAP7_75t_R)
     2   43.2  680.7  290.0  853.7 ^ u_csr/u_mux/u_out/Y (AO22x1_ASAP7_75t_R)

The divider's x1 flop drives 20.6 fF and the x1 mux 43.2 fF of wire to the
root of the ``lite_clk`` tree, with slews of 327 and 681 ps, and neither is
sized, since they sit on clock nets that repair leaves alone. Every path
between ``lite_clk`` and ``clk`` then misses: setup -483.9 ps at 177
endpoints and hold -790.9 ps after repair with 8,132 buffers. The fix is a
stronger mux and divider flop in their wrappers, and the mux placed at the
root of its tree, followed by a new tree. It was not made in this pass, and
the top was not routed on the current RTL.

``top-cts-9`` sized the divider's register (DFFHQNx3) and the mux (AO22x2)
before the tree and moved both, with the divider's buffer, to the middle of
the 283 ``lite_clk`` sinks (262.2, 53.4 um)::

    [INFO FLW-0922] Divider on delaynet_13_clk: lite_clk mean 561.4 ps, clk mean 496.4 ps, divider delay 466.7 ps.

``lite_clk`` now ends 65 ps after the core registers, within its 714 ps
limit. Repair after the tree reached setup -288.5 ps at 21 endpoints and hold
-610.9 ps with 365 buffers. A probe of its database found both on
``lite_clk_test``, the core clock through the mux's test input, which the
flow times because it leaves ``test_mode`` free::

    Startpoint: u_csr/cent_count[7]$_SDFFE_PN0P_
    Endpoint: u_expand/cent_bad$_SDFFE_PN0P_
       0.0    0.0   clock lite_clk_test (rise edge)
     994.0  994.0   clock network delay (propagated)
           -279.7   slack (VIOLATED)

and the hold miss is the core reset into the AXI4-Lite reset synchronizer on
the same clock (-392.4 ps there, +41.2 ps on ``lite_clk``). The mux's core
clock input hangs on the tree builder's macro tree, and its arrival through
the moved mux has not been balanced. That is the next step, ahead of
routing.
