Runs
====

Timing is at the SS corner with 5% derate and 25 ps uncertainty. Placement
runs have ideal clocks and no timing repair. Clock-tree and global-route rows
give the flow's own repair report at that stage (placement or global-route
parasitics). Routed runs give the sign-off command's figures: setup at SS,
hold at FF, both with extracted parasitics and propagated clocks. Area is the standard cells and macros of the level,
partitions counted as macros at the top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``first-synthesis``
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,430 / 34,500
     - First synthesis and TERMS
   * - ``part-place-1``
     - ``ivf_part``
     - detailed placement
     - +138
     - 0
     - -8.9
     - 
     - 
     - 5,687
     - Partition placement
   * - ``top-place-1``
     - ``ivf_engine``
     - detailed placement
     - -219
     - -45.4
     - 
     - 
     - 
     - 
     - Top placement
   * - ``part-place-2``
     - ``ivf_part``
     - detailed placement, chains stitched
     - +30.8
     - 0
     - -14.3
     - 
     - 
     - 5,688
     - Partition placement
   * - ``top-place-2``
     - ``ivf_engine``
     - detailed placement, chains stitched
     - -203
     - -52.7
     - 
     - 
     - 
     - 58,825
     - Top placement
   * - ``top-place-3``
     - ``ivf_engine``
     - detailed placement, chains stitched
     - -130
     - -18.0
     - 
     - 
     - 
     - 58,723
     - Top placement
   * - ``top-place-4``
     - ``ivf_engine``
     - detailed placement, chains stitched
     - -89.6
     - -36.4
     - 
     - 
     - 
     - 58,754
     - Top placement
   * - ``top-place-5``
     - ``ivf_engine``
     - detailed placement, chains end by their pins
     - -85.0
     - -35.8
     - 
     - 
     - 
     - 58,754
     - Top clock tree
   * - ``part-route-1``, ``part-signoff-2``
     - ``ivf_part``
     - GDS, SIGNOFF PASS
     - +18.3
     - 0
     - +7.4
     - 0
     - 0
     - 6,129
     - Partition to GDS
   * - ``top-cts-1``
     - ``ivf_engine``
     - clock tree, stopped in hold repair
     - 
     - 
     - -822
     - 
     - 
     - 
     - Top clock tree
   * - ``top-cts-2``
     - ``ivf_engine``
     - clock tree without clock gates, stopped in setup repair
     - -584
     - 
     - 
     - 
     - 
     - 
     - Top clock tree
   * - ``top-place-6``
     - ``ivf_engine``
     - detailed placement, no clock gates, registered heap compare
     - -241
     - -36.7
     - 
     - 
     - 
     - 
     - Top clock tree
   * - ``top-cts-3``
     - ``ivf_engine``
     - clock tree with the partition branch
     - -72.6
     - -16.4
     - -38.6
     - 
     - 
     - 
     - Top clock tree
   * - ``top-route-1``
     - ``ivf_engine``
     - global route, stopped in repair
     - -365
     - -128
     - -296
     - 0
     - 
     - 
     - Top clock tree
   * - ``top-place-7``
     - ``ivf_engine``
     - placement of the current RTL, first try
     - -161
     - -123
     - 
     - 
     - 
     - 
     - Top to GDS
   * - ``top-cts-4``
     - ``ivf_engine``
     - clock tree, stopped in repair on a false reset path
     - -75.4
     - -77.4
     - 
     - 
     - 
     - 
     - Top to GDS
   * - ``top-cts-5``
     - ``ivf_engine``
     - clock tree, exception on a swapped pin, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - Top to GDS
   * - ``top-place-8``
     - ``ivf_engine``
     - placement, rebuilt from synthesis
     - -163
     - -140
     - 
     - 
     - 
     - 
     - Top to GDS
   * - ``top-cts-6``
     - ``ivf_engine``
     - clock tree with the partition branch
     - -43.6
     - -0.1
     - +15 (margin)
     - 
     - 
     - 60,103
     - Top to GDS
   * - ``top-route-2``
     - ``ivf_engine``
     - global route, detailed placement failed after repair (DPL-0036)
     - 
     - 
     - 
     - 0
     - 
     - 
     - Top to GDS
   * - ``top-route-3``
     - ``ivf_engine``
     - detailed route, no repair at global routing
     - 
     - 
     - 
     - 0
     - 0
     - 60,629
     - Top to GDS
   * - ``top-signoff-1``
     - ``ivf_engine``
     - full sign-off of ``top-route-3``
     - -670
     - -243.8
     - -150 (FF)
     - 0
     - 0
     - 60,629
     - Top to GDS
   * - ``part-signoff-3``
     - ``ivf_part``
     - full sign-off again, on the GDS streamed again this pass
     - +18.3
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 
     - Top to GDS
   * - ``heap-place-1``
     - ``ivf_engine``
     - detailed placement, heap decided from a registered root compare (after ``top-signoff-1``)
     - -202
     - -22.9
     - 
     - 
     - 
     - 
     - Heap timing after the freeze
   * - ``heap-place-2``
     - ``ivf_engine``
     - detailed placement, heap pop and child facts from registers
     - -143
     - -11.2
     - 
     - 
     - 
     - 
     - Heap timing after the freeze
   * - ``top-place-9``
     - ``ivf_engine``
     - placement of 716064a (heap small-k fix)
     - -103
     - -3.8
     - 
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-place-10``
     - ``ivf_engine``
     - placement, ranker and heap pops, heap SRAM comparators
     - -108
     - -30.1
     - 
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-place-11``
     - ``ivf_engine``
     - placement, SRAM pairs back to back
     - -123
     - -19.4
     - 
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-place-12``
     - ``ivf_engine``
     - placement, compare modules, unit reset registers
     - -91
     - -7.7
     - 
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-place-13``
     - ``ivf_engine``
     - placement, registered job offer, heap selects
     - -128
     - -15.8
     - 
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-place-14``
     - ``ivf_engine``
     - placement, SRAM pairs west of centre
     - -41.4
     - -0.70
     - 
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-cts-7``
     - ``ivf_engine``
     - clock tree on ``top-place-14``; the divider and the ``lite_clk`` mux cloned
     - -1031
     - -31.1
     - -608
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-route-4``
     - ``ivf_engine``
     - global route of ``top-cts-7``, stopped before detailed routing
     - 
     - 
     - 
     - 0
     - 
     - 
     - Top placement on the final RTL
   * - ``top-cts-8``
     - ``ivf_engine``
     - clock tree with the divider clones removed; ``lite_clk`` mux and divider unsized
     - -484
     - -34.3
     - -791
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-cts-9``
     - ``ivf_engine``
     - clock tree with the divider and mux sized and moved to the middle of their sinks
     - -288
     - -17.5
     - -611
     - 
     - 
     - 
     - Top placement on the final RTL
   * - ``top-place-15``
     - ``ivf_engine``
     - detailed placement of the final RTL (BIST handshake, AXI4-Lite copies), 75,472 synthesized cells
     - -22.5
     - -0.31
     - 
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-cts-10``
     - ``ivf_engine``
     - trial trees and branches on ``top-place-14``, no repair
     - 
     - 
     - 
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-cts-11``
     - ``ivf_engine``
     - tree stage of ``top-place-15`` with the far-half leaf split; hold repair stalled
     - +0.1
     - 0
     - -184.7
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-cts-12``
     - ``ivf_engine``
     - tree stage with SRAM buffers and grouped far sinks; stopped in hold repair at ``csr_phase``
     - 
     - 
     - -229.9
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-cts-13``
     - ``ivf_engine``
     - tree stage with the divider-state chain; SS and FF read one corner at a time
     - -20.2
     - -0.07
     - -44.7
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-route-5``
     - ``ivf_engine``
     - global route with repair; SS and FF read one corner at a time with placement parasitics
     - +1.7
     - 0
     - -27.8
     - 0
     - 
     - 
     - Top clock structure on the final RTL
   * - ``part-release-1``
     - ``ivf_part``
     - sign-off with the release bars; FAIL on record alone (four bench figures not yet in runs/signoff.csv)
     - +18.3
     - 0
     - +7.4
     - 
     - pass
     - 
     - 
   * - ``part-release-2``
     - ``ivf_part``
     - sign-off with the release bars after recording the bench figures: SIGNOFF PASS, 29 checks
     - +18.3
     - 0
     - +7.4
     - 
     - pass
     - 
     - 
   * - ``top-final-8``
     - ``ivf_engine``
     - detailed route, final report and GDS of ``top-route-5``; the flow's two-corner report
     - -27.3
     - -0.72
     - 
     - 
     - 21 router violations (Rect Only, trunk nets)
     - 
     - Top clock structure on the final RTL
   * - ``top-signoff-2``
     - ``ivf_engine``
     - sign-off of ``top-final-8``: crossings, electrical, slack, ir, clocks and gatesim fail or stay open
     - -94.6
     - -0.60
     - -106.5
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-flat-2``
     - ``ivf_engine``
     - ``make flat-timing`` on ``top-signoff-2``: latest core sink 663.8 ps, skew 230.4 ps
     - -176.3
     - -9.13
     - -106.5
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-fix-1``
     - ``ivf_engine``
     - ``signoff run --only crossings,slack`` with the acknowledgement bounded and the crossing entry renamed: crossings pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``top-eco-1``
     - ``ivf_engine``
     - ``make top-eco`` on ``top-final-8``: repair done (setup 0 ps, 10,939 cells changed), stopped before its detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - Top clock structure on the final RTL
   * - ``views-1``
     - both
     - hand-off views from the final databases of ``top-route-3`` and ``part-route-1``
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views
   * - ``model-check-1``
     - ``ivf_engine``
     - timing model against flat timing, fails at SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views
   * - ``top-ir-0``
     - ``ivf_engine``
     - ``signoff run --only ir`` on a copy of ``top-signoff-2``'s routed database: 1.94% VDD, 2.59% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - Top static IR drop
   * - ``top-ir-1``
     - ``ivf_engine``
     - ``signoff run --only ir`` with the grid rebuilt on that copy (M7 every 5.4 um, M5 pairs at SRAM edges): 1.28% VDD, 1.58% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - Top static IR drop
   * - ``top-ir-2``
     - ``ivf_engine``
     - as ``top-ir-1`` with M5 at half the pitch over the SRAMs, not adopted: 1.14% VDD, 1.43% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - Top static IR drop
   * - ``top-cts-14``
     - ``ivf_engine``
     - trials on the placement of ``top-place-15``: V1 (the channel trunk, placement against global-route estimates), the two-pass net split, and T1 (the flow's tree and global-route stages and the fast-corner hold step)
     - -47.3
     - 
     - -124.2 before repair
     - 0
     - 
     - 
     - Top clock through the channel, and hold with the fast corner alone
   * - ``rtl-check-1``
     - ``ivf_engine``
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the registered AXI4-Lite writes: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-place-16``
     - ``ivf_engine``
     - synthesis to detailed placement on the RTL of commit 4d8c1dd, the new grid
     - 
     - 
     - 
     - 
     - 
     - 
     - Top clock through the channel, and hold with the fast corner alone
   * - ``top-cts-15``
     - ``ivf_engine``
     - tree stage: channel trunk, 4 register delay buffers, 14 nets split; setup repair only
     - 
     - 
     - 
     - 
     - 
     - 
     - Top clock through the channel, and hold with the fast corner alone
   * - ``top-route-6``
     - ``ivf_engine``
     - global route with setup repair, the retune (no trunk change), hold with the fast corner alone (8,398 bulk and 1,626 resizer buffers), the slow-corner trim (999 taken out), detailed route
     - 
     - 
     - -56.1 on global routes
     - 0
     - 0
     - 
     - Top clock through the channel, and hold with the fast corner alone
   * - ``top-final-9``
     - ``ivf_engine``
     - final report and GDS of ``top-route-6``
     - 
     - 
     - 
     - 
     - 
     - 61,876
     - Top clock through the channel, and hold with the fast corner alone
   * - ``top-signoff-3``
     - ``ivf_engine``
     - sign-off of ``top-final-9``: SIGNOFF FAIL, 22 pass; gatesim, ir (1.28%, 1.58%) and drc pass under stale pending rows; slack, clocks, electrical and levels open
     - -106.0
     - -5.9
     - -79.0
     - 
     - 0
     - 61,876
     - Top clock through the channel, and hold with the fast corner alone
   * - ``top-flat-3``
     - ``ivf_engine``
     - ``make flat-timing`` on ``top-signoff-3``: latest core sink 563.0 ps (passes), skew 130.9 ps; fails in every mode
     - -170.2
     - -6.5
     - -79.0
     - 
     - 
     - 
     - Top clock through the channel, and hold with the fast corner alone
   * - ``top-scan-3``
     - both
     - ``make scan-check`` and ``make scan-shift`` on the final netlists: 32 chains of 741 or 742 (0.13%), shift passes through every chain
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``views-2``
     - both
     - ``make views-files`` from the final databases of ``top-final-9`` and the partition
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views
   * - ``model-check-2``
     - ``ivf_engine``
     - timing model against flat timing: 391 of 2010 arcs beyond 10 ps at SS (229 at TT, 197 at FF), 218 in one view only; fails at every corner
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views
   * - ``part-release-3``
     - ``ivf_part``
     - ``signoff run --release`` again on the current files, which the top's design lists: SIGNOFF PASS
     - +18.3
     - 0
     - +7.4 (FF)
     - 
     - 0
     - 
     - 
   * - ``top-signoff-4``
     - ``ivf_engine``
     - sign-off of ``top-final-9`` again with the stale pending rows removed and ``part-release-3`` in place: SIGNOFF OPEN, 26 pass; slack, clocks and electrical open
     - -106.0
     - -5.9
     - -79.0
     - 
     - 0
     - 61,876
     - Top clock through the channel, and hold with the fast corner alone
   * - ``model-check-3``
     - ``ivf_engine``
     - late and early timing models with derates and AXI4-Lite arcs on ``clk``, against flat timing with derates and input drivers: 11 of 2208 arcs beyond 10 ps at SS (5 at TT, 1 at FF), worst +17.4 ps hold at ``csr_wdata[13]``, none in one view only; fails at every corner
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views
   * - ``top-eco-1``
     - ``ivf_engine``
     - ``make top-eco`` on ``top-final-9``, three threads: slew and setup by sizing at SS, hold chains at FF on the flow's constraints (350 buffers); the detailed route reran every net and was stopped in its first pass (30%, 1.2 million violations, 29 GB); no sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-2``
     - ``ivf_engine``
     - ``make top-eco`` again with setup records and hold sessions in each sign-off mode (464 buffers), stopped before the route; figures are unrouted estimates of the ECO's own sessions, not sign-off
     - -103.5
     - -0.2
     - -25.2
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-3``
     - ``ivf_engine``
     - the route step of ``make top-eco`` on ``top-eco-2`` at five threads: killed for memory in its first pass (60%, 1.96 million violations, 30.7 GB)
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``release-1``
     - both
     - ``make signoff SIGNOFF_THREADS=10`` from an empty ``build/`` on 0b8dbb5, 3 h 59 min: both levels to GDS, views, sign-off at both levels and the own checks; fails on flat timing
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.0 build
   * - ``top-final-10``
     - ``ivf_engine``
     - final report and GDS in ``release-1``: hold 9,785 bulk and 1,583 resizer buffers, 1,555 trimmed, detailed route 0 violations in 49 min 50 s
     - 
     - 
     - 
     - 0
     - 0
     - 61,623
     - Release 1.0 build
   * - ``part-signoff-4``
     - ``ivf_part``
     - sign-off in ``release-1``: SIGNOFF PASS
     - +27.5
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - Release 1.0 build
   * - ``top-signoff-5``
     - ``ivf_engine``
     - sign-off in ``release-1``: SIGNOFF OPEN, 27 pass; slack, clocks and electrical open
     - -90.4
     - -4.1
     - -70.5
     - 
     - 0
     - 61,623
     - Release 1.0 build
   * - ``top-scan-4``
     - both
     - floorplan checks, ``make scan-check`` and ``make scan-shift`` in ``release-1``: 32 chains of 741 or 742 (0.13%), shift passes through every chain, SLVT 1.6% and 0.2%
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.0 build
   * - ``top-flat-4``
     - ``ivf_engine``
     - ``make flat-timing`` in ``release-1``: latest core sink 536.0 ps, skew 100.0 ps in func and bist (passes), 127.6 ps in shift and capture; fails in every mode
     - -106.2
     - -7.5
     - -70.5
     - 
     - 
     - 
     - Release 1.0 build
   * - ``part-signoff-5``
     - ``ivf_part``
     - sign-off of the ``release-1`` partition with ``--record``: SIGNOFF PASS
     - +27.5
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - Release 1.0 build
   * - ``top-signoff-6``
     - ``ivf_engine``
     - sign-off of ``top-final-10`` with ``--record``: SIGNOFF OPEN, 26 pass (the record itself is not judged); figures as in ``top-signoff-5``
     - -90.4
     - -4.1
     - -70.5
     - 
     - 0
     - 61,623
     - Release 1.0 build
   * - ``part-release-4``
     - ``ivf_part``
     - ``signoff run --release`` on the ``release-1`` partition after the record: SIGNOFF PASS
     - +27.5
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - Release 1.0 build
   * - ``top-release-1``
     - ``ivf_engine``
     - ``signoff run --release`` on ``top-final-10`` after the record: SIGNOFF FAIL, 27 pass (the record among them); slack, clocks and electrical fail, since the release bars take no open item
     - -90.4
     - -4.1
     - -70.5
     - 
     - 0
     - 61,623
     - Release 1.0 build
   * - ``model-check-4``
     - ``ivf_engine``
     - timing model writer of aeb6f76 on the ``release-1`` databases: 14 of 2208 arcs beyond 10 ps at SS (12 at TT, 5 at FF), worst +21.3 ps hold at ``csr_wdata[24]``, none in one view only; fails at every corner
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views
   * - ``top-eco-4``
     - ``ivf_engine``
     - ``make top-eco`` on the ``release-1`` databases, twelve threads: clock corrections on the extraction (test branch +2 buffers, 81 far sinks on 19 new buffers), 696 hold buffers off failing setup paths, slow session on the capture mode's constraints (+5.1 ps, estimate), hold sessions; the route on the kept wires stopped with a segmentation fault after its first pass (12,972 nets whose guides miss a pin)
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-5``
     - ``ivf_engine``
     - ``make top-eco`` again with hold chains along the hold path, the trim session and the fresh route of every net, on the same databases: route 0 violations after five passes; ``make top-final``
     - 
     - 
     - 
     - 0
     - 0 in the router; sign-off fails (``top-signoff-7``)
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-7``
     - ``ivf_engine``
     - sign-off of ``top-eco-5``, stopped after 55 min: DRC fails (56,138 ``V1.M2.EN.2`` and four more classes); timing of ``func``, ``bist`` (SS, FF) and ``capture`` (SS) read; hold at SS -2.7 ps, slew 47 pins
     - -102.4
     - -0.96
     - -47.8 (FF)
     - 
     - fail
     - 
     - Timing ECO on the routed top
   * - ``top-eco-6``
     - ``ivf_engine``
     - second ECO round on ``top-eco-5`` (setup margin 20 ps, slew margin 30%), sessions at four threads and route at twelve: route 0 violations after seven passes, but its own report at SS on the flow's constraints read -131.9 ps setup and -41.3 ps hold, and it keeps 69,446 stacked V1/V2 vias; sign-off stopped as it started
     - -131.9 (flow SDC)
     - 
     - -41.3 (flow SDC)
     - 0
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-8``
     - ``ivf_engine``
     - sign-off's timing checks only (``--only slack,clocks,electrical,exceptions,constrained,sdc``) on the ``release-1`` databases with the hold cut of the ``lite_clk``/``clk`` scan crossings in ``func`` and ``bist``: hold at FF -19.1 ps on 187 endpoints and at SS -5.3 ps on 11 in ``func``; ``shift`` and ``capture`` -25.9 ps at FF on 210; setup as in ``top-signoff-5``; figures read from the timing runs that had finished, the run's verdicts not recorded
     - -90.4
     - 
     - -25.9 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-flat-5``
     - both
     - ``make flat-timing FLAT_MODES="func bist"`` on the ``release-1`` sign-off netlists and parasitics with the same constraints: setup -106.2 ps at SS (297 endpoints), hold -19.1 ps at FF (154) and -3.4 ps at SS (5); skew passes as in ``top-flat-4``
     - -106.2
     - -7.44
     - -19.1 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-drt-1``
     - ``ivf_engine``
     - the route of ``top-eco-6``'s trimmed database again, with the detailed route in a session of its own and the flow's arguments: 0 router violations after six passes, no V1 via stacked under a V2 via, 143,887 patch rectangles; not signed off
     - 
     - 
     - 
     - 
     - 0 in the router
     - 
     - Timing ECO on the routed top
   * - ``top-eco-7``
     - ``ivf_engine``
     - ``make top-eco TOP_ECO_ROUNDS=1`` on the ``release-1`` databases, twelve threads: the sessions as after ``top-eco-6`` (trim read again after a segmentation fault in ``get_property`` on freed path ends); the route on the kept wires with the old guides of 85,635 untouched nets counted 1.8 million violations half way through its first pass and was stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-8``
     - ``ivf_engine``
     - the route step again with every wire taken off, the whole die routed globally (no overflow) and the untouched nets' old guides restored: 0 router violations after five passes, but written after an extraction, with 68,898 V1 vias stacked under V2 vias and 1,132 patch rectangles
     - -54.1 (flow SDC)
     - 
     - 
     - 0
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-rcx-1``
     - ``ivf_engine``
     - the ``release-1`` routed database written to DEF before and after ``extract_parasitics``: 142,275 patch rectangles and no stacked V1/V2 via before, 1,132 and 68,567 after
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-9``
     - ``ivf_engine``
     - ``top-eco-8``'s detailed route again, with the database written before the extraction: the same passes, no stacked V1/V2 via, 142,948 patch rectangles; ``make top-final``
     - -54.1 (flow SDC)
     - 
     - +17.8 (SS, flow SDC)
     - 0
     - 0 in the router
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-9``
     - ``ivf_engine``
     - sign-off of ``top-eco-9``, ten jobs, without ``--record``: DRC, LVS and IR pass; setup -59.4 ps at SS on 39 endpoints in ``func``, ``bist`` and ``capture``; hold -30.8 ps at FF on 125 in ``func`` and ``bist`` (66 on ``u_heap_a``'s SRAM inputs) and on 100 in ``shift`` and ``capture``, -3.0 ps at TT on 4, none at SS; slew 7 pins; clocks not yet reported
     - -59.4
     - -0.54
     - -30.8 (FF)
     - 
     - pass
     - 
     - Timing ECO on the routed top
   * - ``top-eco-10``
     - ``ivf_engine``
     - second round's sessions on ``top-eco-9`` up to the global route (estimates: hold ``func`` 156 endpoints, 179 buffers, none blocked; 89,754 nets on their old guides); the detailed route, beside sign-off's last checks, stopped by the kernel for memory in its first pass
     - 
     - 
     - 
     - 0
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-probe-1``
     - ``ivf_engine``
     - STA at FF in ``func`` on ``top-eco-9``'s database, constraints without the two hold cuts of the scan crossings: ``lite_clk`` to ``clk`` hold through ``SI`` pins to -73.0 ps, all launched by lockup latches; no register path from ``clk`` to ``lite_clk`` through an ``SI`` pin; six ``scan_in`` ports into AXI4-Lite registers at +74.7 ps and more
     - 
     - 
     - -73.0 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-probe-2``
     - ``ivf_engine``
     - the same with the one hold cut through the lockup latches' ``Q``: no ``lite_clk`` to ``clk`` hold path left through an ``SI`` pin, the ports' hold paths timed
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-10``
     - ``ivf_engine``
     - sign-off's ``exceptions``, ``constrained``, ``sdc``, ``slack`` and ``clocks`` checks on ``top-eco-9`` with the narrower hold cut, eight jobs: ``constrained`` and ``sdc`` pass, slack and clocks as in ``top-signoff-9``, ``exceptions`` fails (the cut counted as covering no endpoint); each timing run 2 to 7 minutes
     - -59.4
     - -0.54
     - -30.8 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-cut-1``
     - ``ivf_engine``
     - ``make cut-check`` and ``make cut-check-bad`` on ``top-signoff-9``'s netlists and FF parasitics: the hold cut names 18 endpoints (worst -76.8 ps), all launched by lockup latches, no crossing left, six port paths kept, in ``func`` and ``bist``; both wrong forms fail on their item
     - 
     - 
     - -76.8 (FF, without the cut)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-11``
     - ``ivf_engine``
     - the second round's detailed route of ``top-eco-10`` with the machine to itself, twelve threads: 0 violations after seven passes, 65 minutes
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-11``
     - ``ivf_engine``
     - sign-off's slack, clocks and electrical checks on ``top-eco-11``, eight jobs: every class worse than after one round, through new clock groups hung on ``clkbuf_1_1_2_clk``'s net; 9 slew pins
     - -114.7
     - -4.36
     - -62.7 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-flat-6``
     - ``ivf_engine``
     - ``make flat-timing`` on ``top-signoff-9``'s netlists and parasitics (one ECO round): insertion and skew met in every mode (latest core sink 536.9 ps at SS, skew 95.7 ps at SS and 98.8 ps at FF in shift and capture); setup -116.7 ps at SS, led by partition scan inputs behind lockup latches; hold -30.8 ps at FF
     - -116.7
     - -1.26
     - -30.8 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``rtl-qry-1``
     - ``ivf_engine``
     - RTL with the NoC job ports registered (finding F10): the 12 bench runs pass (``make -f tb/bench.mk bench``), and sign-off's lock, design, bench, coverage and mutants checks pass (survivor 106 as before); CI on the same commit passed in about 22 minutes beside an ECO route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-eco-12``
     - ``ivf_engine``
     - ``make top-eco TOP_ECO_ROUNDS=1`` and ``make top-final`` from the ``release-1`` databases with the routed clock split on nets that drive no clock buffer, twelve threads: 2 nets split instead of 12, 0 router violations after seven passes
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-12``
     - ``ivf_engine``
     - sign-off's slack, clocks and electrical checks on ``top-eco-12``, eight jobs: hold -4.9 ps at FF on 1 endpoint, none at TT or SS; setup -83.3 ps on 113 (61 in ``u_heap_a``); 4 slew pins; clock pin slew 85.4 ps at TT on 7 pins; port-register skew 49.0 ps in ``capture`` at FF
     - -83.3
     - -2.56
     - -4.9 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-qry-1``
     - ``ivf_engine``
     - the top on the RTL with registered NoC job ports (F10) through global route, hold and trim, four threads, stopped at detailed routing; ``func`` at SS with placement parasitics: 10 endpoints under 0 ps (5 in ``u_heap_a``), none behind the NoC ports, against 153 for the release at the same stage
     - -37.0
     - -0.18
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-exceptions-1``
     - ``ivf_engine``
     - sign-off's exceptions check tried again on ``top-eco-12``'s layout, four jobs: the functional modes' hold cut (constraints line 194) still matches no path in any mode by its count, 24 of 25 exceptions match
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``top-eco-13``
     - ``ivf_engine``
     - ``make top-eco TOP_ECO_ROUNDS=1`` and ``make top-final`` from the ``release-1`` databases with the routed clock split that counts dummy loads as no clock buffer, twelve threads: 0 router violations after eight passes
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - Timing ECO on the routed top
   * - ``top-signoff-13``
     - ``ivf_engine``
     - sign-off's slack, clocks and electrical checks on ``top-eco-13``, eight jobs: setup -47.6 ps on 65 endpoints (41 behind the NoC ports, 24 in the heaps), hold -6.0 ps at FF on 3, none at TT or SS, 11 slew pins; clocks open on port-register skew in ``capture`` at FF only (49.6 ps)
     - -47.6
     - -0.80
     - -6.0 (FF)
     - 
     - 
     - 
     - Timing ECO on the routed top
   * - ``release-2``
     - both
     - ``make signoff SIGNOFF_THREADS=12`` from an empty ``build/`` on 61572c8, 4 h 44 min: both levels to GDS with the routed ECO, views, sign-off at both levels with ``--record`` and the own checks; fails on flat timing
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1 build
   * - ``top-eco-14``
     - ``ivf_engine``
     - the ECO round inside ``release-2`` (``make top-final``): test branch +1, 144 hold buffers off 136 failing paths, 48 far sinks to 11 group buffers, 942 cells at SS, 438 hold buffers in func; estimates after it show no setup miss but a partition scan input at -54.9 ps and 3 slew pins
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1 build
   * - ``top-final-11``
     - ``ivf_engine``
     - final report and GDS in ``release-2``: first detailed route 0 violations in 40 min (peak 32.1 GB), ECO route 0 violations after seven passes in 42 min
     - 
     - 
     - 
     - 0
     - 0
     - 61,742
     - Release 1.1 build
   * - ``part-signoff-6``
     - ``ivf_part``
     - sign-off in ``release-2`` with ``--record``: SIGNOFF PASS, figures as in ``part-signoff-4``
     - +27.5
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - Release 1.1 build
   * - ``top-signoff-14``
     - ``ivf_engine``
     - sign-off in ``release-2`` with ``--record``: SIGNOFF OPEN, 25 pass; slack (setup 42 endpoints in the heaps, hold -29.4 ps at FF on 35), clocks (port-register skew in capture at FF, 50.9 ps), electrical (10 slew pins, worst 578.8 ps) and the exceptions tool row open
     - -89.5
     - -0.68
     - -29.4 (FF)
     - 
     - 0
     - 61,742
     - Release 1.1 build
   * - ``top-scan-5``
     - both
     - floorplan checks, ``make scan-check`` and ``make scan-shift`` in ``release-2``: 32 chains of 741 or 742 (0.13%), shift passes through every chain of both levels, SLVT 2.0% and 0.2%
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1 build
   * - ``top-flat-7``
     - ``ivf_engine``
     - ``make flat-timing`` in ``release-2``: latest core sink 563.9 ps (passes), ``lite_clk`` 468.5 ps; core skew 106.8 ps in func and bist at SS, 108.1 ps in shift and capture (139.2 ps at FF); setup -100.1 ps at a partition scan input, hold -29.4 ps at FF; fails in every mode
     - -100.1
     - -1.11
     - -29.4 (FF)
     - 
     - 
     - 
     - Release 1.1 build
   * - ``top-cut-2``
     - ``ivf_engine``
     - ``make cut-check`` in ``release-2``, func and bist at FF: the hold cut names 20 endpoints (worst -88.0 ps without it), all launched by lockup latches, no crossing left, seven AXI4-Lite registers keep their hold check from ``scan_in`` ports; CUT_CHECK PASS
     - 
     - 
     - -88.0 (FF, without the cut)
     - 
     - 
     - 
     - Release 1.1 build
   * - ``model-check-5``
     - ``ivf_engine``
     - ``make model-check`` in ``release-2``: 7 of 2208 arcs beyond 10 ps at SS (2 at TT, none at FF), worst +13.1 ps hold at ``csr_wdata[0]``, none in one view only; fails at SS and TT
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1 build
   * - ``part-release-5``
     - ``ivf_part``
     - ``signoff run --release`` on the ``release-2`` partition after the record: SIGNOFF PASS, 29 pass
     - +27.5
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - Release 1.1 build
   * - ``top-release-2``
     - ``ivf_engine``
     - ``signoff run --release`` on the ``release-2`` top after the record: SIGNOFF FAIL, 26 pass (the record among them); slack, clocks, electrical and exceptions fail, since the release bars take no open item
     - -89.5
     - -0.68
     - -29.4 (FF)
     - 
     - 0
     - 61,742
     - Release 1.1 build
   * - ``top-place-17``
     - ``ivf_engine``
     - placement of the ``release-2`` synthesis with an inclusive region for 18,139 ``u_heap_a`` cells west of its SRAM: detailed placement fails on 1,314 instances (DPL-0034), among them 200 ``u_qry`` and 44 ``u_csr`` cells left inside the region; not carried on
     - 
     - 
     - 
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-eco-15``
     - ``ivf_engine``
     - the ECO from ``release-2``'s ``5_3_fillcell.odb`` with group buffers held in their feed net's box: 11 group buffers (7 held), 119 cells resized at SS (109 threshold swaps), 421 hold buffers in func; 3,326 nets on new guides
     - 
     - 
     - 
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-final-12``
     - ``ivf_engine``
     - ECO route and final report of ``top-eco-15``: 0 violations
     - 
     - 
     - 
     - 
     - 0
     - 
     - ECO trials on the release 1.1 route
   * - ``top-signoff-15``
     - ``ivf_engine``
     - sign-off of ``top-final-12``, the top alone: slack (setup 42 endpoints, the worst in the heaps, hold -0.1 ps at FF on one port path in shift and capture), clocks (clock pin slew 67.3 ps at TT on 2 pins, port-register skew 50.7 ps in capture at FF), electrical (13 slew pins, worst 756.2 ps) open; DRC passes; levels and record fail, since the partition's run was not in the folder and the run took no ``--record``
     - -63.9
     - -0.76
     - -0.1 (FF)
     - 
     - 0
     - 
     - ECO trials on the release 1.1 route
   * - ``top-flat-8``
     - ``ivf_engine``
     - ``make flat-timing`` on ``top-signoff-15``: setup at SS fails in func, bist and capture (-63.9 ps), everything else passes; latest core sink 535.5 ps, skew 78.9 ps at SS and 95.4 ps at FF in capture
     - -63.9
     - 
     - +0.1 (FF)
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-eco-16``
     - ``ivf_engine``
     - as ``top-eco-15``, with setup sized on the extraction alone and threshold swaps left out of the re-routed nets: 346 cells resized (288 swaps); 3,840 nets on new guides, since the sessions' incremental routes had taken the swapped cells' wires
     - 
     - 
     - 
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-final-13``
     - ``ivf_engine``
     - ECO route and final report of ``top-eco-16``: 0 violations
     - 
     - 
     - 
     - 
     - 0
     - 
     - ECO trials on the release 1.1 route
   * - ``top-signoff-16``
     - ``ivf_engine``
     - sign-off of ``top-final-13``, stopped after slack, electrical, LVS, equivalence and gate simulation to free memory: setup 10 endpoints (``u_part3/scan_in[4]`` behind a lockup latch, the heaps to -10.5 ps), hold -21.2 ps at FF on 19 in every mode, 17 slew pins (worst 511.8 ps)
     - -47.1
     - -0.08
     - -21.2 (FF)
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-eco-17``
     - ``ivf_engine``
     - the ECO as committed at ab8ccca, from ``release-2``'s ``5_3_fillcell.odb``: 11 group buffers (7 held, 5 repeaters), 347 cells resized (292 swaps), 423 hold buffers in func; 3,179 nets on new guides; its first detailed route was stopped by the kernel for memory beside ``top-signoff-16`` and run again
     - 
     - 
     - 
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-final-14``
     - ``ivf_engine``
     - ECO route and final report of ``top-eco-17``: 0 violations
     - 
     - 
     - 
     - 
     - 0
     - 
     - ECO trials on the release 1.1 route
   * - ``top-signoff-17``
     - ``ivf_engine``
     - sign-off of ``top-final-14`` with ``part-signoff-6`` beside it: slack (setup 30 endpoints, the worst in the heaps, hold -0.5 ps at FF on one port path in shift and capture), clocks (port-register skew 50.6 ps in capture at FF; clock pin slew passes), electrical (17 slew pins, worst 446.4 ps) and the exceptions tool row open; DRC, LVS, equivalence and gate simulation pass; levels and record fail as in ``top-signoff-15``, and the power figure leaves out the partitions
     - -53.1
     - -0.33
     - -0.5 (FF)
     - 
     - 0
     - 
     - ECO trials on the release 1.1 route
   * - ``top-flat-9``
     - ``ivf_engine``
     - ``make flat-timing`` on ``top-signoff-17``: setup at SS fails in func, bist and capture (-53.1 ps); core skew at FF in capture and shift 107.0 ps against 100 ps; hold passes (+0.4 ps at FF), latest core sink 535.6 ps at SS
     - -53.1
     - 
     - +0.4 (FF)
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-cut-3``
     - ``ivf_engine``
     - ``make cut-check`` on ``top-signoff-17``: CUT_CHECK PASS in func and bist
     - 
     - 
     - 
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-eco-18``
     - ``ivf_engine``
     - the ECO of commit 8701118 (branch ``eco-slew-split``) from ``release-2``'s ``5_3_fillcell.odb``: test branch +2, 262 nets split at half their span after slew repair, 1,862 cells changed at SS, 526 hold buffers in func at a margin of 8 ps; 4,839 nets on new guides, no overflow; a split of the partitions' scan input nets was tried first and taken out (-64.9 ps at ``u_part3/scan_in[0]`` on the ECO's own timing)
     - 
     - 
     - 
     - 0
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-final-15``
     - ``ivf_engine``
     - ECO route and final report of ``top-eco-18``: 0 violations after seven passes, with the release build paused
     - 
     - 
     - 
     - 
     - 0
     - 
     - ECO trials on the release 1.1 route
   * - ``top-signoff-18``
     - ``ivf_engine``
     - ``signoff run --only slack,clocks,electrical -j 2`` on ``top-final-15``, SIGNOFF PARTIAL: setup 37 endpoints in the heaps, hold -19.1 ps at FF on 18 behind ``clknet_6_57__leaf_clk`` (81.8 fF), 2 slew pins (worst 369.8 ps), port-register skew in capture 43.6 ps at SS (fails) and 36.6 ps at FF
     - -89.5
     - -1.03
     - -19.1 (FF)
     - 
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``top-eco-19``
     - ``ivf_engine``
     - a second ECO round on ``top-final-15``'s route, sessions and global route only (setup -5.6 ps on the ECO's own timing, 430 hold buffers in func, 3,307 nets on new guides); its detailed route was stopped by the kernel for memory beside the release build's sign-off
     - 
     - 
     - 
     - 0
     - 
     - 
     - ECO trials on the release 1.1 route
   * - ``release-3``
     - both
     - ``make signoff SIGNOFF_THREADS=12`` from an empty ``build/`` on b9641cf, paused for 32 min during the top's first global route; the top's final netlist and DEF equal ``top-final-14``'s
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 build
   * - ``part-signoff-7``
     - ``ivf_part``
     - sign-off with ``--record``: SIGNOFF PASS, 28 pass
     - +27.5
     - 0
     - +8.6
     - 
     - 0
     - 
     - Release 1.2 build
   * - ``top-signoff-19``
     - ``ivf_engine``
     - sign-off with ``--record``: SIGNOFF OPEN, 25 pass (``levels`` among them); slack (setup 30 endpoints in the heaps, hold -0.5 ps at FF on one port path), clocks (port-register skew 50.6 ps in capture at FF), electrical (17 slew pins, worst 446.4 ps) and the exceptions tool row open; power 134.4 mW
     - -53.1
     - -0.33
     - -0.5 (FF)
     - 
     - 0
     - 
     - Release 1.2 build
   * - ``top-flat-10``
     - ``ivf_engine``
     - ``make flat-timing``: setup at SS fails in func, bist and capture (-53.1 ps); core skew at FF in capture and shift 107.0 ps; hold passes; latest core sink 535.6 ps
     - -53.1
     - 
     - +0.4 (FF)
     - 
     - 
     - 
     - Release 1.2 build
   * - ``top-scan-6``
     - both
     - floorplan checks and scan shift on the final netlists: pass, 8 and 32 chains
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 build
   * - ``top-cut-4``
     - ``ivf_engine``
     - ``make cut-check``: CUT_CHECK PASS in func and bist
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 build
   * - ``model-check-6``
     - ``ivf_engine``
     - ``make model-check``: fails at SS (7 of 2,208 arcs beyond 10 ps, worst +13.3 ps) and TT (2), passes at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 build
   * - ``rebuild-1``
     - both
     - ``make signoff SIGNOFF_THREADS=12`` from an empty ``build/`` on a new machine, d67d928 to the first detailed route and the ECO of 5c2e88e after it; stopped after the top's final stage, since the whole run takes about 9 h here; partition 34 min to its views, top placement 28 min, tree 20 min, global route 31 min, hold and trim 14 min, first detailed route 56 min with 0 violations (peak 33.2 GB); retune and trim figures as in ``release-3``
     - 
     - 
     - 
     - 0
     - 0
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``top-cts-20``
     - ``ivf_engine``
     - tree stage of e6fac2e from ``rebuild-1``'s placement (three threads): the far ``lite_clk`` cluster on three feed repeaters and the rest behind three buffers of 20.6 ps; AXI4-Lite registers in test mode spread 9.5 ps at SS and 12.7 ps at FF on estimates, against 62.5 and 66.5 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``top-grt-20``
     - ``ivf_engine``
     - global route of ``top-cts-20`` with the retune: divider branch 2 buffers, test branch 9, partition pins 293.0 ps, top registers' mean 497.3 ps; AXI4-Lite spread 9.6 ps at SS and 12.6 ps at FF on estimates; not routed
     - 
     - 
     - 
     - 0
     - 
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``top-place-20``
     - ``ivf_engine``
     - placement of commit 8dbc43e's scan stitch with the entry lockup latches by the partitions' scan inputs, from ``rebuild-1``'s floorplan (three threads): no partition scan input under 0 ps at SS with ideal clocks (1 at -32.1 ps in ``rebuild-1``), worst slew there 66.9 ps (522.9 ps)
     - -70.0
     - 
     - 
     - 
     - 
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``top-eco-20``
     - ``ivf_engine``
     - the ECO of 5c2e88e in ``rebuild-1``: test branch +2 and one SLVT swap, 3.5 ps from its aim of 7 ps; 278 nets split, 612 buffers, 20 of them sized again; 2,185 cells changed at SS; 579 hold buffers in func at a margin of 8 ps; 5,780 nets on new guides, no overflow
     - 
     - 
     - 
     - 0
     - 
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``top-final-16``
     - ``ivf_engine``
     - ECO route and final stage of ``rebuild-1``: 0 violations, 47 min and 11 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``top-read-20``
     - ``ivf_engine``
     - OpenSTA reading of ``top-final-16`` outside the flow, not sign-off: setup -93.7 ps at SS on 99 endpoints in func and capture (``u_heap_a``), no hold miss at FF in any mode, 6 slew pins at SS (worst 525.6 ps), ``u_csr`` registers -11.7 to +38.8 ps at SS and -44.8 to +4.4 ps at FF against the top registers' mean in capture
     - -93.7
     - 
     - pass
     - 
     - 
     - 
     - Rebuild with the slew split and the test-branch trim
   * - ``part-signoff-8``
     - ``ivf_part``
     - sign-off of ``rebuild-1``'s partition with the shift constraints of 57f554b, beside the new top RTL: SIGNOFF FAIL, 28 pass, gate simulation failing the ``resets`` run from seed 1 at both netlists (the bench's TRST start); shift hold at FF +8.6 ps
     - +27.5
     - 0
     - +8.6
     - 
     - 0
     - 
     - TAP mode edge, channel drop bound and shift checks behind the clock gates
   * - ``part-signoff-9``
     - ``ivf_part``
     - the same, with the TAP driver's TRST edge (3078b1e) and the ``tap_bist`` and ``tlast`` cases: SIGNOFF PASS, 29 pass; ``make gated-timing`` on its netlist and FF parasitics: 3,638 of 3,638 D and SI pins of gated registers timed, hold +8.6 ps, setup +1837.2 ps at FF (none timed with the earlier form)
     - +27.5
     - 0
     - +8.6
     - 
     - 0
     - 
     - TAP mode edge, channel drop bound and shift checks behind the clock gates
   * - ``top-read-21``
     - ``ivf_engine``
     - OpenSTA reading of ``top-final-16`` in ``shift`` at FF with the constraints of 57f554b, the flow's extraction, not sign-off: no setup or hold miss
     - 
     - 
     - pass
     - 
     - 
     - 
     - TAP mode edge, channel drop bound and shift checks behind the clock gates
   * - ``top-final-17``
     - ``ivf_engine``
     - ``rebuild-2`` (``make signoff`` on 57f554b): the top on the new TAP and channel RTL from synthesis to GDS in 4 h 15 min, first detailed route and ECO route with 0 violations, no overflow
     - 
     - 
     - 
     - 0
     - 0
     - 
     - TAP mode edge, channel drop bound and shift checks behind the clock gates
   * - ``top-read-22``
     - ``ivf_engine``
     - OpenSTA reading of ``top-final-17`` outside the flow, not sign-off: setup -43.3 ps at SS on 46 port paths from ``qry_tdata`` behind the ECO's hold buffers, hold -51.2 ps at FF on 130 endpoints behind the ECO clock group ``eco_clock_r1_group_2``, 62 slew pins at SS (worst 351.6 ps)
     - -43.3
     - 
     - -51.2
     - 
     - 
     - 
     - TAP mode edge, channel drop bound and shift checks behind the clock gates
   * - ``top-signoff-20``
     - ``ivf_engine``
     - sign-off of ``rebuild-2`` with ``--record``: SIGNOFF FAIL, 24 pass, ``levels`` failing (started before the partition's run), slack, clocks, electrical and the exceptions tool row open; ``part-signoff-10`` SIGNOFF PASS on the same run
     - -42.9
     - 
     - -51.2
     - 
     - 0
     - 
     - TAP mode edge, channel drop bound and shift checks behind the clock gates
