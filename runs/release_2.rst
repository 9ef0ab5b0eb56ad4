Release 1.1 build
=================

We ran ``make signoff SIGNOFF_THREADS=12`` on a fresh worktree of commit
61572c8 with an empty ``build/`` (run ``release-2``), at the Makefile's
twelve flow threads. It is the first build from an empty folder with the
registered NoC job ports (finding F10) and with the routed ECO
(``make top-eco``, one round) inside ``make top-final``. The run rebuilt the
partition and the top to GDS, wrote the hand-off views, ran the sign-off
command at both levels with ``--record`` and then the project's own checks.
It took 4 h 44 min and ended with make's failure status, because flat
timing fails in every mode and the timing model's comparison at SS and TT.
Everything below comes from that run unless a later run is
named.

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
     - 11 min
     - partition clock pins at 258.5 ps, test branch 6 buffers, top registers at 470.9 ps after 4 delay buffers
   * - top global route with setup repair and retune
     - 19 min
     - register delay chain +1 (5 in all), divider branch +1, test branch +2 (8); partition pins 292.6 ps, top registers' mean 496.1 ps
   * - hold, fast corner
     - 5 min
     - 9,118 buffers in bulk at 4,312 endpoints, then 1,433 from the resizer
   * - trim, slow corner
     - 4 min 30 s
     - 1,017 hold buffers taken out at 518 endpoints under setup
   * - first detailed route
     - 40 min
     - 0 violations, peak 32.1 GB
   * - ECO sessions (clock, slow, record, hold, trim)
     - 21 min
     - test branch +1 (9 in all); 144 hold buffers taken off the worst paths of 136 setup misses; 48 far clock sinks moved to 11 group buffers; 942 cells added, resized or moved at SS; 438 hold buffers in 244 chains in func; the trim took none out
   * - ECO global and detailed route
     - 42 min
     - 3,296 nets with new guides, 88,240 on their old ones; 0 violations after seven passes
   * - final report and GDS
     - 6 min
     - 
   * - views
     - 18 min
     - 
   * - sign-off, partition and top
     - 6 min and 38 min
     - 
   * - own checks
     - 33 min
     - 

.. image:: ivf_engine_release2.png
   :alt: The routed engine of release-2, drawn by flow/layout_picture.py from
         its final database: the four partitions along the north edge, the
         SRAMs in dark grey, cells coloured by threshold voltage

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-5`` (``release-1``)
     - ``top-signoff-13`` (ECO on ``release-1``)
     - ``top-signoff-14`` (``release-2``)
   * - partition sign-off
     - SIGNOFF PASS, setup +27.5 ps, hold +8.6 ps
     - 
     - SIGNOFF PASS, setup +27.5 ps, hold +8.6 ps (``part-signoff-6``)
   * - top verdict
     - SIGNOFF OPEN, 27 pass
     - slack, clocks, electrical open
     - SIGNOFF OPEN, 25 pass; slack, clocks, electrical and the ``exceptions`` tool row open
   * - setup at SS, func and bist
     - -90.1 ps, 199 endpoints (139 behind the NoC ports)
     - -47.6 ps, 65 (41 behind the NoC ports)
     - -89.5 ps, 42 (27 in ``u_heap_a``, 14 in ``u_heap_b``, 1 partition scan input), TNS -0.68 ns
   * - setup at SS, capture
     - -90.4 ps, 203
     - -47.6 ps, and -10.0 ps output setup at ``csr_arready``
     - -89.5 ps, 42; output setup passes
   * - hold at FF, every mode
     - -70.5 ps on 192 (func), -25.9 ps on 210 (shift)
     - -6.0 ps, 3
     - -29.4 ps, 35 (``u_heap_b`` registers and SRAM inputs, ``u_link2`` registers)
   * - hold at TT / SS
     - fails / -9.9 ps on 16
     - passes / passes
     - -4.5 ps on 3 / passes
   * - data slew over 320 ps at SS
     - 110 pins, worst 596.1 ps
     - 11 pins, worst 401.2 ps
     - 10 pins, worst 578.8 ps at ``place20070/A``
   * - clock pin slew over 60 ps at TT
     - 7 pins, worst 83.0 ps
     - passes
     - passes (45.5 ps)
   * - port-register skew (41.7 ps)
     - 42.3 ps in func at SS, 74.7 ps in capture at FF
     - 49.6 ps in capture at FF
     - 50.9 ps in capture at FF on 73 of 1,063 (``u_csr/cent_start[5]`` early); passes elsewhere
   * - IR drop (1.8%)
     - 1.58%
     - 
     - 1.59%
   * - power, workload
     - 133.8 mW
     - 
     - 134.4 mW (clock 17.7 mW)
   * - cells
     - 75,316 synthesized
     - 
     - 75,778 synthesized, 89,307 placed
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - 
     - pass
   * - scan
     - 32 chains of 741 or 742 (0.13%), shift passes
     - 
     - 32 chains of 741 or 742 (0.13%), shift passes through every chain of both levels
   * - die area goal (137,800 um2)
     - 137,764 um2, passes
     - 
     - 137,764 um2, passes

The floorplan checks passed at both levels (SLVT 2.0% at the top, 0.2% in
the partition).

Flat timing (``make flat-timing``, ``top-flat-7``) on the final netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - latest core sink at SS (595 ps)
     - core skew at SS / FF (100 ps)
   * - func, bist
     - -100.1 ps, 56 endpoints
     - -29.4 ps, 39
     - 563.9 ps
     - 106.8 ps / 98.3 ps
   * - capture
     - -100.1 ps, 58
     - -29.4 ps, 39
     - 563.9 ps
     - 108.1 ps / 139.2 ps
   * - shift
     - passes
     - -29.4 ps, 39
     - 563.9 ps
     - 108.1 ps / 139.2 ps

The latest ``lite_clk`` sink is at 468.5 ps (714 ps) with 39.5 ps of skew.
The latest core sinks are ``u_link2`` registers behind ``clkbuf_leaf_336_clk``,
and the earliest are the BIST result registers in func and the AXI4-Lite
registers on the test branch in shift and capture. The worst flat setup
path ends at a partition scan input behind a lockup latch
(``u_part3/u_ingress/beat_data[55]`` SI), as in ``top-flat-6``.

Against ``release-1``, every class improved but the worst setup figure,
which stays near -90 ps: the NoC port paths are gone, and the misses left
are the heaps'. Against the ECO on the ``release-1`` databases
(``top-signoff-13``), setup and hold at FF are worse. That layout rests on
another placement of the older RTL, so the two differ from synthesis on.

Where the misses are
--------------------

We read the worst paths from the sign-off reports, and the placement and
loads of their cells from the final database.

**Setup in the heaps.** The worst path, ``u_heap_a/less_q[3]`` to
``u_heap_a/head_data[33]`` at SS, has 76 ps between launch and capture
clock (launch clock at 476.1 ps, capture at 400.2 ps, 37.4 ps of it taken
back as reconvergence credit), and a data path that crosses the heap twice.
The select net behind ``u_heap_a/_12170_`` (OA21x2 at x = 250.7 um, eight
loads) starts near the comparator at x = 144 um, and the last stage runs
from ``u_heap_a/place16961`` (BUFx6f at x = 253.4 um) back to
``u_heap_a/_19009_`` at x = 161.7 um: 41.0 fF on one load, 145 ps of wire
delay at SS. Before its repair the ECO's slow session read the heap's worst
endpoint (``head_data[0]``) at -158.8 ps, and after it no endpoint under
20 ps, on estimates; the routed result is -89.5 ps. The heap's registers and their select logic are spread over about
100 um beside the heap SRAMs, and the repair cannot shorten that wire.

**Hold at FF.** The worst path, ``u_link2/cand_b_data[49]`` to
``u_heap_b/buf_first[159]``, has 125 ps between launch and capture clock.
The capture branch goes through ``clkbuf_6_57__f_clk``, whose net has 16
loads and 86.5 fF at FF, and the stage to ``clkbuf_leaf_340_clk`` takes
90.8 ps there, against 14.8 ps for the leaf stage on the launch side. Three of the 16 loads are the
ECO's group buffers ``eco_clock_r1_group_0`` to ``_2``: the far-sink split
takes a leaf net and hangs the new group buffer on the leaf buffer's input
net, placed near the far sinks, and ``eco_clock_r1_group_1`` sits 58 um
east of the net's driver. The split now leaves nets that drive clock
buffers alone (run record "Timing ECO on the routed top"), but the parent
net of a split leaf still takes the group buffer's wire. The same net feeds
``clkbuf_leaf_336_clk``, whose ``u_link2`` registers are the latest core
sinks in flat timing (563.9 ps at SS), so it also sets the flat skew
misses. That is the next
change to ``leaf_split.tcl``, and it was not tried here.

**Port-register skew in capture at FF.** The AXI4-Lite registers on the
test branch come early at FF (``u_csr/cent_start[5]`` at 243.8 ps against
the mean of 294.7 ps), as in every earlier layout: the ECO sets the test
branch on SS alone (+1 buffer here).

**Slew.** Ten pins over 320 ps at SS. The two worst, ``place20070/A``
(578.8 ps) and ``u_link2/part_qwr_data[137]`` D (574.7 ps), were over the
limit on the first route already (448.7 ps and 444.3 ps in the ECO's slow
session) and came out worse after its repair and route.

Later runs on the same databases
--------------------------------

* ``part-release-5``: ``signoff run --release`` on the partition after the
  record gives SIGNOFF PASS, 29 pass.
* ``top-release-2``: ``signoff run --release`` on the top after the record,
  six jobs, gives::

      SIGNOFF FAIL ivf_engine (not signed off): 26 passed; failed: slack, clocks, electrical, exceptions; not applicable: frozen, antenna, rebuilt, faults

  The release bars take no open item, so the four pending checks fail
  there. The record check passes.

Not run
-------

* A second ECO round on these databases.
* Any change to the flow after 61572c8.
