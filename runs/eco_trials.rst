ECO trials on the release 1.1 route
===================================

Release 1.1 (run record "Release 1.1 build") left the top open on setup in
the heaps, hold at FF behind one tree net, flat skew, slew and port-register
skew. We changed the routed ECO three times, and a fourth time at the end
(``top-eco-18``), and ran each change from the ECO's first session on
release-2's own routed database
(``5_3_fillcell.odb`` of commit 61572c8, copied with its dates), at the
Makefile's twelve flow threads. The stages before the ECO are the same
commit's, so each trial is what ``make top-final`` gives on its commit from
that database. We also tried one floorplan change, which failed at
detailed placement. No ``make signoff`` from an empty build was run on
these commits.

Each trial signed off the top alone with ``signoff run
signoff/ivf_engine.toml`` into a folder of its own. The partition is
release-2's (``part-signoff-6``, SIGNOFF PASS). Its run was not made in the
trials' folders, and ``levels`` failed in each (``no run of its own has
judged this GDS``), also where a copy of ``part-signoff-6`` stood under
``build/signoff/ivf_part``; the power figure (64.6 mW) then leaves out the
partitions. None of these runs took ``--record``, so ``record`` compares
them with release-2's figures and fails wherever a figure moved. Every
trial's verdict is SIGNOFF FAIL for those two checks, with slack, clocks,
electrical and the ``exceptions`` tool row open.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - why
   * - ``top-place-17``
     - an inclusive region for query A's heap cells west of its SRAM
       (``floorplan.tcl``)
     - about 2,200 of ``u_heap_a``'s cells sat east of the SRAM pair toward the link
       registers, and the worst setup paths crossed the pair twice on wires
       routed round the SRAMs (36 to 41 fF for about 100 um)
   * - ``top-eco-15``
     - a group buffer of the ECO's clock split stays inside its feed net's
       pin box (``leaf_split.tcl``)
     - ``eco_clock_r1_group_1`` sat 58 um east of the driver of
       ``clknet_6_57__leaf_clk``, which then read 86.5 fF and 90.8 ps at FF
       to its leaves: the hold misses at FF and the latest flat sinks
   * - ``top-eco-16``
     - setup sized on the extraction alone, and a threshold swap keeps its
       nets' wires and guides (``eco_slow.tcl``, ``eco_route.tcl``,
       ``cell_layout`` in ``lib/util.tcl``)
     - the ECO read -24.0 ps in the heaps after its sizing and sign-off
       read -63.9 ps there (``top-signoff-15``): the resized cells' nets
       were estimated again, and routed again, 109 of them for threshold
       swaps whose layout is the same
   * - ``top-eco-17``
     - a held group more than 25 um from its sinks gets a repeater at their
       middle (``leaf_split.tcl``), and a net keeps its guides on its pins
       and its cells' layout alone (``eco_route.tcl``)
     - in ``top-signoff-15`` a held buffer drove two ``u_link1`` registers
       45 um away along the channel above the heap SRAMs, at 67.3 ps of
       clock slew at TT (60 ps allowed)

The heap region
---------------

``top-place-17`` added ``heap_a_west`` (18,139 cells of ``u_heap_a``, the
band below the partitions west of x = 175.0 um) at the floorplan step, and
global placement ran the group on a placer of its own. The detailed placer
then failed on 1,314 instances (DPL-0034). Of the 1,001 that the log
names, 268 are ``u_heap_a`` cells and the rest belong to other units (200
in ``u_qry``, 44 in ``u_csr``, 15 in ``u_chn``). We read that as cells that
global placement left inside the region, where the detailed placer does not
put cells of other groups; we did not check their places. We did not carry
the region on. A region that holds the heap needs the other units' cells kept
out of it at global placement too, or a floorplan that moves the SRAM pair
toward the link registers.

Results
-------

.. image:: ivf_engine_eco17.png
   :alt: The routed engine of top-final-14, drawn by flow/layout_picture.py
         from its final database: the four partitions along the north edge,
         the SRAMs in dark grey, cells coloured by threshold voltage

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-14`` (``release-2``)
     - ``top-signoff-15`` (box)
     - ``top-signoff-16`` (box, sizing on extraction)
     - ``top-signoff-17`` (all)
   * - setup at SS, func, bist and capture
     - -89.5 ps, 42 endpoints, TNS -0.68 ns
     - -63.9 ps, 42, TNS -0.76 ns (the worst in ``u_heap_a``)
     - -47.1 ps, 10, TNS -0.08 ns (``u_part3/scan_in[4]`` behind ``scan_lockup_28_0``; the heaps to -10.5 ps)
     - -53.1 ps, 30, TNS -0.33 ns (``u_heap_a/mask_q[3]`` to ``u_heap_a/head_data[9]``)
   * - hold at FF
     - -29.4 ps, 35, every mode
     - -0.1 ps, 1 (``chn_tdata[15]`` to ``u_chn/in_data[15]``, shift and capture); func and bist pass
     - -21.2 ps, 19, every mode (``u_link2/cand_b_data[49]`` to ``u_heap_b/buf_first[159]``)
     - -0.5 ps, 1 (``chn_tdata[15]``, shift and capture); func and bist pass
   * - data slew over 320 ps at SS
     - 10 pins, worst 578.8 ps
     - 13 pins, worst 756.2 ps at ``place20050/A``
     - 17 pins, worst 511.8 ps at ``place20337/A``
     - 17 pins, worst 446.4 ps at ``u_tap/_1819_/B``
   * - clock pin slew at TT (60 ps)
     - passes, 45.5 ps
     - 67.3 ps on 2 pins (``u_link1/part_kth_a[10]``)
     - not run
     - passes
   * - port-register skew in capture at FF (41.7 ps)
     - 50.9 ps on 73
     - 50.7 ps on 73 (``u_csr/cent_start[5]`` early)
     - not run
     - 50.6 ps on 73 (``u_csr/cent_start[5]`` early)
   * - DRC, LVS, equivalence, gate simulation
     - pass
     - pass
     - LVS, equivalence and gate simulation pass, DRC not run
     - pass

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-15``
     - ``top-eco-16``
     - ``top-eco-17``
   * - clock split
     - 48 far sinks to 11 group buffers, 7 held in their feed net's box
     - as ``top-eco-15`` (the same database)
     - 11 group buffers, 7 held, 5 repeaters
   * - setup sizing at SS
     - 119 cells resized (109 threshold swaps); worst slack read -54.8 ps at a partition scan input, the heaps to -24.0 ps
     - 346 resized (288 threshold swaps) on the extraction alone; worst slack read -21.3 ps
     - 347 resized (292 threshold swaps); -21.3 ps
   * - hold chains at FF in func
     - 421 buffers at 237 endpoints
     - 430 at 245
     - 423 at 243
   * - route
     - 3,326 nets on new guides, 88,216 on their old ones; 0 violations
     - 3,840 new, 87,719 old; 0 violations
     - 3,179 new, 88,369 old; 0 violations

In ``top-eco-16`` the threshold swaps kept their cells' layout, but their
nets still took new guides. The slow session's incremental global route
takes the wires off every net on a resized cell, a swap's too: 258 swapped
cells there left 1,020 nets without wires, and the route's rule asked for a
wire before it kept a net's guides. ``top-eco-17`` keeps a net's guides on
its pins and its cells' layout alone.

Flat timing and the hold cut
----------------------------

``make flat-timing`` on the sign-off netlists and parasitics of
``top-signoff-15`` (``top-flat-8``) and ``top-signoff-17`` (``top-flat-9``),
with release-2's partition:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-flat-7`` (``release-2``)
     - ``top-flat-8``
     - ``top-flat-9``
   * - setup at SS, func and bist
     - -100.1 ps, 56 endpoints
     - -63.9 ps, 55
     - -53.1 ps, 42
   * - hold at FF, every mode
     - -29.4 ps, 39
     - passes (+0.1 ps)
     - passes (+0.4 ps)
   * - latest core sink at SS (595 ps)
     - 563.9 ps
     - 535.5 ps
     - 535.6 ps
   * - core skew at SS, func / capture (100 ps)
     - 106.8 ps / 108.1 ps
     - 78.9 ps / 79.7 ps
     - 77.6 ps / 79.4 ps
   * - core skew at FF, func / capture and shift (100 ps)
     - 98.3 ps / 139.2 ps
     - 54.8 ps / 95.4 ps
     - 65.7 ps / 107.0 ps
   * - verdict
     - fails in every mode
     - func, bist and capture fail setup at SS alone; shift passes
     - func, bist and capture fail setup at SS; capture and shift fail skew at FF

In ``top-flat-9`` the latest sinks at FF are ``u_link2`` registers at
364.5 ps (352.8 ps in ``top-flat-8``) and the earliest the lockup latches
and AXI4-Lite registers on the test branch at 257.5 ps. ``make cut-check``
on ``top-signoff-17`` (``top-cut-3``) passes in func and bist.

What we read from the trials
----------------------------

- **The box fixes the tree net.** Held inside their feed net's box, the
  group buffers no longer lengthen ``clknet_6_57__leaf_clk``. In
  ``top-signoff-15`` and ``top-signoff-17`` hold at FF passes in func and
  bist, and flat hold and flat skew at SS pass in every mode.
- **The route of a new clock net varies.** The ECO's clock nets take new
  guides from a die-wide global route. With the same placement,
  ``clknet_6_57__leaf_clk`` routed to 21.6 fF of wire in ``top-eco-15``
  and 36.4 fF in ``top-eco-16``, and there the stage to
  ``clkbuf_leaf_340_clk`` took 86.4 ps at FF and 19 endpoints missed hold
  by up to 21.2 ps. Nothing in the ECO's route holds the tree's nets to the
  layers that the tree was built for (M5 in its estimates).
- **Sizing on the extraction holds up.** With the resized cells' nets kept
  on their extraction, the heaps' worst miss went from -63.9 ps
  (``top-signoff-15``) to -10.5 ps (``top-signoff-16``, where a partition
  scan input leads at -47.1 ps) and to -53.1 ps (``top-signoff-17``). Flat
  timing puts 37 of ``top-flat-8``'s 55 failing endpoints in the heaps and
  30 of ``top-flat-9``'s 42, the rest partition scan inputs and registers. The heap paths still cross the SRAM
  pair, and how much is left depends on how the nets with new guides
  route.
- **The repeaters cost skew at FF.** They put the far groups one stage
  later. The latest sinks at FF, ``u_link2`` registers behind
  ``eco_clock_r1_group_1_repeater``, moved from 352.8 to 364.5 ps, and skew
  in capture and shift at FF from 95.4 to 107.0 ps.
- **Port-register skew in capture at FF** stays near 51 ps, since the test
  branch is still aimed at SS alone.
- **Slew.** 13 to 17 pins over at SS in every trial, each run on other
  nets: the long nets that take new guides route differently each time.

Slew, hold margin and test branch (``top-eco-18``)
---------------------------------------------------

The next trial took three changes into one run, on the same routed
database and at the same twelve threads as ``top-eco-17``. They are
commit 8701118 on the branch ``eco-slew-split``, kept off the main line,
since setup and hold came out worse.

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - a net whose slew at a load is still over repair's own target (224
       ps at SS) after ``repair_design`` is repaired again with a wire
       length limit of half its span from the driver (``eco_slow.tcl``)
     - the resizer buffers a net by its Steiner tree on the layer
       estimates, and on a net whose route is longer or lower than that
       tree it finds no place for a buffer: 7 pins stayed over the limit
       after it in ``top-eco-17``, and 17 were over at sign-off
   * - the test branch aims the AXI4-Lite registers 22 ps after the top
       registers' mean at SS (``ECO_TEST_BRANCH_AIM``, ``eco_clock.tcl``)
     - the chain's buffers shrink more from SS to FF than the tree's
       wires, so an aim at the mean left the AXI4-Lite port registers 50.6
       ps early in capture at FF (``top-signoff-17``)
   * - the ECO's hold margin from 5 to 8 ps (``ECO_HOLD_MARGIN``)
     - one port path missed by 0.5 ps at FF in shift and capture behind a
       margin of 5 ps

We also tried, and took out before the trial's route, a split of the 32
nets from the lockup latches into the partitions' scan inputs, since flat
timing missed setup on 12 of those half-cycle paths (by up to 49.1 ps in
``top-flat-9``) where the first cell inside the partition took 140 ps
behind 238 ps of slew. The ECO's own timing on the partition's view then
read -64.9 ps at ``u_part3/scan_in[0]``: the split's last buffer still drove
a long wire to the pin (110.7 ps of slew on the estimate), and the view
counts the buffers' delay but shows little of the slew's gain inside.

The sessions, from the logs:

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-17``
     - ``top-eco-18``
   * - test branch
     - +1 buffer (9 in all)
     - +2 buffers (10 in all), aim 22.0 ps after the mean of 475.5 ps
   * - slow session
     - 942 cells added, resized or moved, 1,689 nets to route again
     - 275 nets over the target after repair, 262 of them split, 11 still
       over; 1,862 cells, 2,424 nets
   * - hold in func
     - 244 endpoints, 438 buffers
     - 288 endpoints, 526 buffers
   * - global route
     - 3,296 nets on new guides, no overflow
     - 4,839 nets on new guides, no overflow
   * - detailed route
     - 0 violations after seven passes
     - 0 violations after seven passes, 37 min, peak 31.4 GB

The release build ran beside this trial, so we paused the build (SIGSTOP)
for the trial's detailed route, and signed off only slack, clocks and
electrical (``signoff run signoff/ivf_engine.toml --only
slack,clocks,electrical -j 2``, ``top-signoff-18``, SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-17``
     - ``top-signoff-18``
   * - setup at SS, func, bist and capture
     - -53.1 ps, 30, TNS -0.33 ns
     - -89.5 ps, 37, TNS -1.03 ns (``u_heap_a/mask_q[3]`` to ``u_heap_a/head_data[51]``)
   * - hold at FF, func, bist, shift and capture
     - -0.5 ps, 1 port path (shift and capture)
     - -19.1 ps, 18 in every mode (``u_link2/cand_b_data[48]`` to ``u_heap_b/buf_first[158]``)
   * - data slew over 320 ps at SS
     - 17 pins, worst 446.4 ps
     - 2 pins, worst 369.8 ps at ``place20064/A``
   * - port-register skew in capture (41.7 ps)
     - 25.6 ps at SS, 50.6 ps at FF (fails)
     - 43.6 ps at SS (fails, ``u_csr/ar_word_q[8]`` late, 17 registers), 36.6 ps at FF
   * - clock pin slew at TT
     - passes
     - passes

What the trial shows:

- **The split fixes slew.** From 17 pins to 2. The two left,
  ``place20064/A`` and the ``u_link2/part_qwr_data[139]`` register behind
  it, are one net that was under the target on the ECO's extraction and
  routed longer after it.
- **The split's buffers cost setup.** ``repair_net_cmd`` sizes the new
  buffers for slew, not for delay. On the worst path the net into
  ``u_heap_a/_12170_`` now has ``wire25491`` (BUFx3) and ``wire25490``
  (BUFx6f), 73.5 ps, and saves 87 ps in ``_12170_`` itself, but the net into
  ``_13510_`` got ``wire25525`` (BUFx3) and ``wire25524`` (BUFx4f), which
  takes 127.6 ps with 23.9 fF still behind it: 236.5 ps from
  ``place17074`` to ``_13510_``, against 174 ps on the same stretch in
  ``top-signoff-17``.
- **The hold misses are the tree net's route again.**
  ``clknet_6_57__leaf_clk`` has the same 17 pins at the same places as in
  ``top-eco-17``, and both runs gave it new guides. Here it routed to 189
  um (127 um on M5) and 81.8 fF at its driver, against 132 um and 58.5 fF in
  ``top-eco-17``; the stage to ``clkbuf_leaf_340_clk`` took 83.2 ps at FF.
  Release-2's route of the same net, before the ECO, had 180 um. The
  variance is in the global route of that net, not in its pins.
- **The aim moved the port-register miss from FF to SS.** One buffer of
  the chain is 27.6 ps at SS and about 15 ps at FF, and the AXI4-Lite
  registers spread over about 30 ps among themselves, so no whole number
  of buffers puts them within 41.7 ps of the mean at both corners: +1
  fails at FF, +2 at SS by 1.9 ps. The AXI4-Lite registers do not arrive
  together either: at SS the latest of them sets the miss, at FF the
  earliest.

A second round on this route (``top-eco-19``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco-round ECO_ROUND=2 ECO_INPUT=5_4_eco1_route.odb`` ran the
second round's sessions on ``top-eco-18``'s routed database. These are the
sessions' own figures, on the extraction of that route and estimates on
the nets that they changed.

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-19``
   * - clock corrections
     - AXI4-Lite registers in test mode at 488.6 ps against the mean of
       475.4 ps, no change to the test branch; no clock net over 50 ps of
       slew or 25 ps of wire delay; 16 hold buffers taken off the worst
       paths of 37 setup misses; 8 nets to route again
   * - slow session
     - 76 nets over the slew target, 75 split, 1 left; 1,014 cells added,
       resized or moved, 1,578 nets to route again; setup at the end -5.6
       ps, TNS -5.9 ps
   * - hold sessions
     - func 362 endpoints, 430 buffers; bist 140 and 165; shift 6 and 8;
       capture 2 and 5
   * - trim
     - 2 endpoints under 0 ps of setup, no buffer taken out
   * - global route
     - 3,307 nets on new guides, 89,676 on their old ones

The kernel stopped its detailed route for memory beside the
release build's sign-off (``oom_score_adj`` 1000 on the trial, so that the
build was spared), and a second start was stopped by hand for the same
reason. The second round has no routed result.

Not run
-------

- ``make signoff`` from an empty build on commit ab8ccca itself. It ran on
  b9641cf, whose flow is the same, as ``release-3`` (run record "Release
  1.2 build"), and gave the layout of ``top-final-14``.
- Sign-off of ``top-eco-16`` past slack, electrical, LVS, equivalence and
  gate simulation: we stopped it after those items, since the detailed
  route of ``top-eco-17`` beside it had been stopped by the kernel for
  memory (out of memory at 30.4 GB in the route's second pass).
- ``make model-check`` and ``make views`` on any trial, and the timing
  model of a trial layout.
- Sign-off of ``top-eco-18`` past slack, clocks and electrical, and flat
  timing on it.
- The detailed route of the second round (``top-eco-19``).
