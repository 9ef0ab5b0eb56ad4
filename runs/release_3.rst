Release 1.2 build
=================

We ran ``make signoff SIGNOFF_THREADS=12`` on a fresh worktree of commit
b9641cf with an empty ``build/`` (run ``release-3``), at the Makefile's
twelve flow threads. It is the first build from an empty folder with the
ECO that the trials on the release 1.1 route led to (run record "ECO
trials on the release 1.1 route"). The run rebuilt the partition and the
top to GDS, wrote the hand-off views, ran the sign-off command at both
levels with ``--record`` and then the project's own checks.

The machine also ran the trial ``top-eco-18`` while this build ran. We
stopped the build's processes (SIGSTOP) for 32 min 25 s during its first
global route, so that the trial's detailed route had the memory, and
continued them after it; the times below count that pause in the global
route's line. A stopped process keeps its state, and at a fixed thread
count the flow repeats: the build's final netlist and DEF are byte for
byte those of ``top-final-14``, the trial of the same ECO on release-2's
routed database, and the layout picture is the same.

Stages
------

The times are those of the flow's log files.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what the log says
   * - partition, synthesis to GDS and views
     - 21 min 30 s
     - detailed route with 0 violations
   * - top synthesis to placement
     - 17 min
     - 75,778 cells synthesized
   * - top clock tree
     - 11 min 30 s
     - as in ``release-2``
   * - top global route with setup repair and retune
     - 53 min, 32 min 25 s of it paused
     - register delay chain +1 (5 in all); partition pins 292.6 ps, top registers' mean 496.1 ps, as in ``release-2``
   * - hold and trim
     - 9 min 30 s
     - 1,017 hold buffers taken out at 518 endpoints under setup, as in ``release-2``
   * - first detailed route
     - 40 min
     - 0 violations
   * - ECO sessions (clock, slow, record, hold, trim)
     - 17 min
     - test branch +1 (9 in all); 144 hold buffers taken off the worst paths of 136 setup misses; as in ``top-eco-17``
   * - ECO global and detailed route
     - 47 min
     - 0 violations
   * - final report and GDS
     - 10 min
     - 
   * - views, sign-off of both levels, own checks
     - see below
     - 

.. image:: ivf_engine_release3.png
   :alt: The routed engine of release-3, drawn by flow/layout_picture.py from
         its final database: the four partitions along the north edge, the
         SRAMs in dark grey, cells coloured by threshold voltage

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-14`` (``release-2``)
     - ``top-signoff-19`` (``release-3``)
   * - partition sign-off
     - SIGNOFF PASS (``part-signoff-6``)
     - SIGNOFF PASS, 28 pass (``part-signoff-7``)
   * - top verdict
     - SIGNOFF OPEN, 25 pass; slack, clocks, electrical and the ``exceptions`` tool row open
     - SIGNOFF OPEN, 25 pass; slack, clocks, electrical and the ``exceptions`` tool row open; ``levels`` passes
   * - setup at SS, func, bist and capture
     - -89.5 ps, 42 endpoints, TNS -0.68 ns
     - -53.1 ps, 30, TNS -0.33 ns (``u_heap_a/mask_q[3]`` to ``u_heap_a/head_data[9]``)
   * - hold at FF
     - -29.4 ps, 35, every mode
     - -0.5 ps on 1 port path in shift and capture (``chn_tdata[15]`` to ``u_chn/in_data[15]``); +0.4 ps in func and bist
   * - hold at TT / SS
     - -4.5 ps on 3 / passes
     - +10.1 ps / +21.5 ps
   * - data slew over 320 ps at SS
     - 10 pins, worst 578.8 ps
     - 17 pins, worst 446.4 ps at ``u_tap/_1819_/B``
   * - clock pin slew at TT (60 ps)
     - passes, 45.5 ps
     - passes, 40.5 ps
   * - port-register skew (41.7 ps)
     - 50.9 ps in capture at FF
     - 50.6 ps in capture at FF on 73 of 1,063 (``u_csr/cent_start[5]`` early); passes elsewhere
   * - IR drop (1.8%)
     - 1.59%
     - 1.28% VDD, 1.59% VSS
   * - power, workload
     - 134.4 mW
     - 134.4 mW (clock 17.7 mW, SRAMs and partitions 94.4 mW)
   * - cells
     - 75,778 synthesized, 89,307 placed
     - 75,778 synthesized, 89,319 placed
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - pass
   * - die area goal (137,800 um2)
     - 137,764 um2, passes
     - 137,764 um2, passes

The floorplan checks passed at both levels (SLVT 2.2% at the top, 0.2% in
the partition).

Flat timing (``make flat-timing``, ``top-flat-10``) on the final netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - latest core sink at SS (595 ps)
     - core skew at SS / FF (100 ps)
   * - func, bist
     - -53.1 ps, 42 endpoints
     - passes, +0.4 ps
     - 535.6 ps
     - 77.6 ps / 65.7 ps
   * - capture
     - -53.1 ps, 44
     - passes
     - 535.6 ps
     - 79.4 ps / 107.0 ps
   * - shift
     - passes
     - passes
     - 535.6 ps
     - 79.4 ps / 107.0 ps

The latest ``lite_clk`` sink is at 468.0 ps (714 ps). The latest core sink
at SS is ``u_part2``'s candidate queue SRAM clock pin, and at FF
``u_link2/rep_scanned[3]`` (364.5 ps), behind the ECO's far-sink repeater;
the earliest in shift and capture is the lockup latch ``scan_lockup_20_0``
(257.5 ps at FF) on the test branch. These figures equal ``top-flat-9``'s,
as the layout is the same.

Where the misses are
--------------------

The worst paths are those that the trial records read on the same layout
(run record "ECO trials on the release 1.1 route"): setup in query A's heap
from ``u_heap_a/mask_q[3]``, where the select net behind
``u_heap_a/_12170_`` reaches that cell with 352.9 ps of slew and the cell
takes 190 ps; hold on one channel input port at FF in shift and capture;
port-register skew in capture at FF with the AXI4-Lite registers early on
the test branch; and 17 slew pins on long nets routed round the SRAMs.

The project's own checks in the same run: the floorplan checks pass at
both levels, scan shift passes through every chain of both final netlists
(``top-scan-6``, 8 chains of 388 or 389 and 32 of 741 or 742),
``make cut-check`` passes in func and bist (``top-cut-4``), and
``make model-check`` fails at SS (7 of 2,208 arcs beyond 10 ps, worst +13.3
ps at the ``csr_wdata[0]`` hold) and TT (2, worst +11.6 ps) and passes at FF
(worst +9.7 ps, ``model-check-6``). The whole run took 5 h 36 min, 32 min
of it paused, and ended with make's failure status.

Not run
-------

* ``signoff run --release`` on either level of this build.
* A second ECO round on this build's databases.
