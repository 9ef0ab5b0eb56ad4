Rebuild with the slew split and the test-branch trim
====================================================

The machine that built release 1.2 was replaced, and ``build/`` started
empty. We ran ``make signoff SIGNOFF_THREADS=12`` on commit d67d928 from the
empty folder (run ``rebuild-1``), at the Makefile's twelve flow threads, and
during its hold step, before its first detailed route, we changed the ECO
and committed it (639b2fe and 5c2e88e). The top's stages before the ECO are
those of d67d928, which has the flow of release 1.2, and the ECO and the
final stage are those of 5c2e88e. Of the changed files only
``leaf_split.tcl`` is also read before the ECO, by the tree stage, and its
change acts only on the routed database, so the run is what
``make top-final`` gives on 5c2e88e from an empty build.

Stage times
-----------

This machine is slower than the last one. The partition, which ran alone,
took 1.6 times as long. Our reads of the placement and tree databases ran
beside the top's tree and global route stages, on up to eight threads, and
the trial tree stage and global route (``top-cts-20``, ``top-grt-20``, three
threads) beside the first detailed route, so those lines are longer than
the machine alone would give.

.. list-table::
   :header-rows: 1

   * - stage
     - ``release-3``
     - ``rebuild-1``
   * - partition, synthesis to GDS and views
     - 21 min 30 s
     - 34 min
   * - top synthesis to placement
     - 17 min
     - 28 min
   * - top clock tree
     - 11 min 30 s
     - 20 min
   * - top global route with setup repair and retune
     - 21 min (53 min with the pause)
     - 31 min
   * - hold and trim
     - 9 min 30 s
     - 14 min
   * - first detailed route
     - 40 min
     - 56 min 31 s, 0 violations, peak 33.2 GB
   * - ECO sessions
     - 17 min
     - 36 min
   * - ECO global and detailed route
     - 47 min
     - 47 min, 0 violations
   * - final report and GDS
     - 10 min
     - 11 min

At 1.6 times, the whole ``make signoff`` takes about 9 h here, more than one
working session, so this run could not reach the views and the sign-off in
the session that started it.

The stages up to the first detailed route repeat release 1.2: the tree
stage's retune reads partition pins at 292.6 ps and the top registers' mean
at 496.1 ps on global routes, and the trim takes 1,017 hold buffers out at
518 endpoints, as in ``release-3``.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - a net whose slew at a load is still over repair's own target (224 ps
       at SS) after ``repair_design`` is repaired again with a wire length
       limit of half its span from the driver, and then the new buffers
       alone are sized for setup, every other cell held
       (``eco_slow.tcl``)
     - the split took slew from 17 pins to 2 in ``top-signoff-18``, but its
       buffers were sized for slew and cost 60 ps on one heap path
   * - the test branch aims the AXI4-Lite registers 7 ps after the top
       registers' mean at SS, and makes up what a whole buffer cannot by
       threshold swaps of the chain's buffers (``ECO_TEST_BRANCH_AIM``,
       ``eco_clock.tcl``)
     - at +13.2 ps the AXI4-Lite port registers came 43.6 ps late at SS
       (``top-signoff-18``), and one buffer earlier, near -14 ps, 50.6 ps
       early at FF (``top-signoff-19``); a buffer is 27.6 ps at SS and
       about 15 ps at FF, so both corners pass only from about +2 to +11 ps
   * - a far group of the ECO's clock split that its buffer cannot reach
       from the feed net's box gets a BUFx16f buffer in place of a
       repeater at its middle (``leaf_split.tcl``)
     - the repeater puts its group one stage later, and the latest sinks
       at FF in capture and shift sat behind it (``top-flat-10``, 107.0 ps
       of skew)
   * - the ECO's hold margin from 5 to 8 ps (``ECO_HOLD_MARGIN``)
     - one port path missed hold by 0.5 ps at FF behind a margin of 5 ps
       (``top-signoff-19``)

Before the ECO ran, we tried the new code on the tree stage's database
(``4_cts.odb`` of this run) with placement estimates, outside the flow:

- The split found 174 nets over 224 ps after ``repair_design``, put 350
  buffers on them in about 3 min, and the sizing that followed resized 11
  of those buffers (5 up, 6 threshold swaps) with 89,333 cells held; every
  cell that was not held before was free again afterwards.
- The test branch, aimed at +7, -2 and +20 ps, read +6.2, -1.9 and +19.9 ps
  after the edits with the estimates taken again. One swap of a chain
  buffer to SLVT is -13.9 ps at SS, and to RVT +6.6 ps.

The far AXI4-Lite cluster
-------------------------

Reading the tree stage's database for the spread among the AXI4-Lite
registers showed its cause. The tree builder had cloned the ``lite_clk`` mux
for a cluster of 25 registers and latches beside the ``csr_*`` ports at the
west edge (``aw_word_q``, ``ar_word_q``, ``csr_bvalid`` and others), and the
tree stage put a buffer there (``lite_clk_cluster_0``) on the mux's own net,
249 um from the mux. On estimates at SS that buffer's input reads 422 ps of
slew, and in test mode its registers arrive 59 ps after the other AXI4-Lite
registers (508.1 to 509.2 ps against 446.7 to 455.9 ps). In
``top-signoff-18`` the latest port register at SS was ``ar_word_q[8]``, one
of them.

We first tried three repeaters on that feed in the ECO's clock session, on
the same database with estimates. The cluster's registers then came 73 ps
after the rest instead of 59, because the mux, no longer driving the long
wire, got faster for every other AXI4-Lite register too. That version did
not go into the run. The change that we kept is in the tree stage
(``lite_feed.tcl``, after the divider clones): the repeaters on the feed,
and the rest of the ``lite_clk`` tree behind a chain of the same buffer
(BUFx12, SLVT) at the mux, sized on estimates so that the rest arrives with
the cluster. We ran the tree stage and the global route with it from this
run's placement, on three threads beside the build (``top-cts-20``,
``top-grt-20``), and read the AXI4-Lite registers in test mode on placement
estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-1``, tree stage
     - ``top-cts-20``
     - ``top-grt-20``, after the retune
   * - cluster registers at SS
     - 508.1 to 509.2 ps
     - 469.2 to 470.3 ps
     - 520.6 to 521.7 ps
   * - other AXI4-Lite registers at SS
     - 446.7 to 455.9 ps
     - 460.8 to 469.2 ps
     - 512.1 to 521.3 ps
   * - spread at SS / FF
     - 62.5 / 66.5 ps
     - 9.5 / 12.7 ps
     - 9.6 / 12.6 ps
   * - top registers' mean at SS / FF
     - 474.5 / 313.1 ps
     - 474.5 / 313.1 ps
     - 500.4 / 328.2 ps

The chain took three buffers of 20.6 ps. The global route's retune then
added one more buffer to the divider branch and to the test branch than in
``rebuild-1`` (2 and 9 in all) and read the partition pins at 293.0 ps and
the top registers' mean at 497.3 ps (292.6 and 496.1 ps in ``rebuild-1``),
with no overflow. From SS to FF the AXI4-Lite registers move about 40 ps
earlier against the top registers there, so with a spread of 10 ps both
corners pass port-register skew from about +10 to +37 ps of aim; the ECO's
aim is now 23 ps (``ECO_TEST_BRANCH_AIM``). ``top-grt-20`` was not routed,
so neither the feed nor that aim has a routed or signed-off result; the
next ``make signoff`` is the first with them.

Entry lockup latches
--------------------

Flat timing of release-3 missed setup on 12 partition scan inputs behind
lockup latches (``top-flat-10``). A chain that enters a partition got its
lockup latch beside the register before it, so the long wire ran from the
latch to the partition's pin, on the half cycle between the latch opening
and the partition's capture, and reached the pin with up to 238 ps of slew.
The scan stitch now stands the entry latch just outside the partition by its
scan input, as the exit latch already stood by the scan output
(``scan_stitch.tcl``). We ran the top's placement with it from this run's
floorplan, on three threads (``top-place-20``), and read the placed
databases in capture at SS with ideal clocks on placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-1``, placement
     - ``top-place-20``
   * - partition scan inputs under 0 ps of setup
     - 1, worst -32.1 ps
     - none
   * - worst slew at a partition scan input
     - 522.9 ps
     - 66.9 ps
   * - lockup latch inputs: worst setup slack, worst slew
     - +163.5 ps, 148.9 ps
     - +74.4 ps, 224.5 ps
   * - worst setup slack (``u_csr``, ideal clocks)
     - -67.4 ps
     - -70.0 ps

The chains are as before, 32 of 741 or 742 registers with 94 lockup
latches. The global placement of ``top-place-20`` ran on three threads and
that of ``rebuild-1`` on twelve, so the two placements differ beyond the
latches; the worst slack is another path in ``u_csr`` in both. The change
has not been through the tree stage or routed.

ECO and final stage
-------------------

The ECO's sessions (``top-eco-20``), from their logs, against those of
``release-3``, whose ECO was that of ``top-eco-17`` on the same route:

.. list-table::
   :header-rows: 1

   * - step
     - ``release-3``
     - ``top-eco-20``
   * - test branch
     - +1 buffer (9 in all)
     - AXI4-Lite registers in test mode at 437.6 ps against the top
       registers' mean of 475.5 ps; +2 buffers (10 in all) and one buffer
       to SLVT at -6.7 ps, 3.5 ps from the aim
   * - hold buffers off failing setup paths
     - 144 at 136 endpoints
     - 152 at 137 endpoints
   * - far clock sinks
     - 11 group buffers, 7 held, 5 repeaters
     - 11 group buffers, 7 held, 5 of them upsized
   * - setup sizing at SS on the extraction
     - worst slack read -21.3 ps
     - worst slack read -19.5 ps
   * - slew split
     - 
     - 278 nets over 224 ps after repair, all split; 612 new buffers, of
       which the sizing for setup resized 20 (11 up, 9 threshold swaps)
       with 99,486 cells held; the session then read +10.8 ps of setup and
       no slew or capacitance miss on its own timing
   * - cells and nets at SS
     - 942 cells added, resized or moved, 1,689 nets to route again
     - 2,185 cells, 2,949 nets
   * - hold at FF
     - func 244 endpoints, 438 buffers
     - func 340 endpoints, 579 buffers; bist 50 and 55; shift 13 and 13;
       capture none
   * - trim at SS
     - 
     - 2 endpoints under 0 ps of setup, 2 hold buffers taken out
   * - global route
     - 3,296 nets on new guides, no overflow
     - 148 nets changed by the slew repair before it; 5,780 nets on new
       guides, 86,545 on their old ones, no overflow

The ECO's global and detailed route took 47 min and ended with 0
violations, and the final stage 11 min (``top-final-16``).

.. image:: ivf_engine_rebuild1.png
   :alt: The routed engine of rebuild-1, drawn by flow/layout_picture.py
         from its final database: the four partitions along the north edge,
         the SRAMs in dark grey, cells coloured by threshold voltage

The session ended before the views and the sign-off, so we read the final
database with OpenSTA outside the flow (``top-read-20``): the flow's
extraction in ``6_final.spef``, the sign-off modes' constraints, one corner
a session. These are our readings, not sign-off figures; the script is not
part of the project. Release-3's column is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3`` (``top-signoff-19``, ``top-flat-10``)
     - ``rebuild-1`` (``top-read-20``)
   * - setup at SS, func and capture
     - -53.1 ps, 30 endpoints
     - -93.7 ps, 99 endpoints (``u_heap_a/mask_q[3]`` to
       ``u_heap_a/head_data[42]``)
   * - hold at FF
     - -0.5 ps on one port path in shift and capture
     - no endpoint under 0 ps in func, bist, shift or capture
   * - data slew over 320 ps at SS
     - 17 pins, worst 446.4 ps
     - 6 pins, worst 525.6 ps at ``place20145/A``
   * - ``u_csr`` registers on ``clk`` in capture, against the top
       registers' mean
     - port-register skew 50.6 ps at FF (``u_csr/cent_start[5]`` early)
     - -11.7 to +38.8 ps at SS (``ar_word_q[8]`` latest), -44.8 to +4.4
       ps at FF (``cent_start[17]`` earliest)
   * - top clock sinks at FF in capture
     - 257.5 to 364.5 ps, flat with the partitions
     - 270.0 to 349.6 ps, the top's own sinks

What the run shows:

- **Hold and slew improved.** No hold miss at FF in any mode on our
  reading, and 6 slew pins where release-3 had 17.
- **The split's buffers still cost setup.** The worst path runs through
  four of them (``wire25517``, ``wire25516``, ``wire25581``,
  ``wire25580``). The slow session sized them on placement estimates for
  their new nets and read +10.8 ps, but the routed wire after the last one
  came out long: ``wire25580`` (BUFx4f, LVT) drives 25.8 fF, and
  ``_19057_`` then takes 96.9 ps. Sizing on estimates cannot see that, so
  the split needs its sizing on the routed nets (a second round), or has to
  keep its buffers off paths with little setup slack. The split now leaves
  alone a net whose driver has less than 50 ps of setup slack at SS
  (``ECO_SPLIT_GUARD``). We tried that rule only on the tree stage's
  database with estimates, where it left 5 of 174 nets unsplit; it has no
  routed result.
- **The test-branch trim landed near its aim**, but the AXI4-Lite
  registers still spread over about 50 ps, so the latest reads +38.8 ps at
  SS and the earliest -44.8 ps at FF. If ``cent_start[17]`` is a port
  register, as ``cent_start[5]`` was in ``top-signoff-19``, port-register
  skew in capture misses at FF by about 3 ps. This is the spread that
  ``lite_feed.tcl`` takes out.
- **No far-group repeater.** The latest top sink at FF is 349.6 ps, where
  release-3's latest flat sink sat behind a repeater at 364.5 ps.


Not run
-------

- The views, the sign-off command at either level, flat timing, the scan
  and floorplan checks, ``make cut-check`` and ``make model-check`` on this
  run: the session ended while ``make signoff`` was writing the views. The
  ``exceptions`` tool row was therefore not tried again.
- A second ECO round, which would size the split's buffers on routed nets.
- The tree-stage feed (``top-grt-20``) and the entry lockup latches
  (``top-place-20``) past global route and placement.
