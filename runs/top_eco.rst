Timing ECO on the routed top
============================

``top-signoff-4`` left ``top-final-9`` open on setup at SS, hold at FF and
slew. We repaired that layout again as a make stage between ``top-route``
and ``top-final`` (``make top-eco``), on the routed database with parasitics
extracted by the kit's RCX rules. Runs ``top-eco-1`` and ``top-eco-2`` used
three threads. Neither reached a routed result, so no sign-off run judged
the repair, and every figure below that is not from ``top-signoff-4`` comes
from the ECO's own sessions. Runs ``top-eco-4`` to ``top-eco-6`` took the
stage to the release databases, with the changes and the routes described
under "The ECO on the release databases"; those routes finished, and the
sign-off command judged them. Runs ``top-eco-7`` to ``top-eco-10`` route
again with the untouched nets on their old guides and write the routed
database before any extraction; ``top-signoff-9`` judged the first of
them that finished, and ``make top-final`` now runs the stage.

The stage
---------

Each session loads one corner only, because with both corners loaded the
divided and muxed clocks take the slow latency at the fast corner too (F9).

.. list-table::
   :header-rows: 1

   * - step
     - corner and constraints
     - work
   * - ``eco_slow.tcl``
     - SS, the flow's constraints
     - ``repair_design -slew_margin 20 -cap_margin 20``, then
       ``repair_timing -setup -setup_margin 5`` with buffering, cloning,
       pin swaps and buffer removal off, so that only sizing and Vt swaps
       remain. It records every endpoint's setup slack and the hold
       buffer's delay.
   * - ``eco_record.tcl``, once a mode
     - SS, the sign-off mode's constraints
     - records every endpoint's setup slack in ``func``, ``bist``, ``shift``
       and ``capture``
   * - ``eco_hold.tcl``, once a mode in turn
     - FF, the sign-off mode's constraints
     - a chain of ``BUFx2_ASAP7_75t_R`` in front of each endpoint under the
       5 ps margin, as long as its miss calls for, but no longer than its
       lowest recorded SS slack less a 10 ps guard pays for, less any chain
       that an earlier mode put there
   * - ``eco_route.tcl``
     - SS
     - ``detailed_route``, fillers back, extraction, ``5_route.odb`` for
       the flow's finish

Since ``top-eco-4`` the stage opens with ``eco_clock.tcl``, the slow session
reads the capture mode's constraints, and a trim session (``eco_trim.tcl``)
comes before the route; the route step routes the whole die again (since
``top-eco-8`` with the untouched nets on their old guides, and since
``top-eco-9`` in two sessions, ``eco_route.tcl`` and ``eco_droute.tcl``),
and the stage runs in rounds (``TOP_ECO_ROUNDS``). The rest of this part describes
the stage as ``top-eco-1`` to ``top-eco-3`` ran it.

Fillers are removed first. Changed cells are legalised with
``detailed_placement -max_displacement {200 100}``, the wires of every net on
an added, resized or moved cell are taken off, and the changed nets get new
global routes between ``global_route -start_incremental`` and
``-end_incremental``. Changed nets are timed on placement estimates and the
rest on the extraction. Each step fails unless it wrote a newer result, as
the hold steps do, and the target failed on both tool errors below
(RSZ-0074 and DRT-0509).

We measured the chain's cost on the 8,642 hold buffers already in the
layout rather than assume it:

.. list-table::
   :header-rows: 1

   * - corner
     - BUFx2_ASAP7_75t_R delay
   * - FF
     - median 11.5 ps, 5th percentile 10.8 ps
   * - SS
     - mean 33.6 ps, median 31.0 ps, 95th percentile 44.9 ps

A buffer therefore costs about three times its FF delay at SS, not twice.

top-eco-1
---------

The first session stopped in ``repair_design`` on estimates from global
routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_rank_a/consumed\[65\]$_SDFF_PP0_/QN' and net 'u_rank_a/_00855_' ... found route to 1 pins, expected 2

Twelve nets of ``top-final-9`` have guides that miss a pin (EST-0026), so the
changed nets are estimated from placement instead, and the slow session
then ran as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (estimates on changed nets)
   * - pins over the 320 ps slew limit at SS
     - 61, worst 586.1 ps at ``place20305/A``
     - 7, worst 402.2 ps at ``place20459/A``
   * - setup at SS, clk group, flow constraints
     - -86.8 ps at ``u_heap_a/head_data[49]``
     - +5.1 ps
   * - repair
     - 
     - 70 buffers on 100 nets and 4 cells resized for slew, 112 cells
       resized for setup (13 larger, 99 to a faster Vt)

The flow's constraints also report -15.65 ns on a ``set_max_delay`` from
``jtag_tdi`` into the TAP's data register, which sign-off's modes do not
have. The setup repair spent most of its passes there without effect.

The hold session on the flow's constraints found 207 endpoints under the
margin, worst -39.6 ps at ``u_chn/in_data[34]``, and put 350 buffers on 193
of them. It never saw sign-off's worst miss (-79.0 ps at
``u_expand/seen_total[8]`` SI), because the flow's constraints cut the scan
paths that launch on ``lite_clk``, and those SI pins are fed by the lockup
latches on that clock. ``top-eco-2`` therefore times each sign-off mode.

The detailed router first stopped on ``-bottom_routing_layer``, which the
installed version refuses (DRT-0509), and then ran without it. It did not
reroute only the changed nets. It read every net's 852,353 guides, took
9 minutes for pin access and 28 s for track assignment over the whole die,
and after another 15 minutes its first pass stood at 30% with 1,245,735
violations in 29 GB::

    Completing 30% with 1245735 violations.
    elapsed time = 00:14:57, memory = 29080.53 (MB).

That is a full reroute. ``top-route-3`` needed 44 minutes for one at twelve
threads, so at three it would take hours. We stopped it.

As a control we ran the same ``detailed_route`` on the unchanged
``top-final-9`` database (``5_3_fillcell.odb``, nothing to route). It did the
same work: pin access for 9.9 minutes, all 853,364 guides, and track
assignment over 389,773 vertical and 277,857 horizontal wires, before it
entered its first pass. We stopped it there, since that pass needs about
25 GB and the machine had 13 GB free. The router's cost therefore does not
depend on how few nets the ECO changed.

top-eco-2
---------

``top-eco-2`` ran the slow session again (the same repairs), the four setup
records, and the four hold sessions. The route step was stopped as it
started. The records after the slow repair are below.

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints under 0 ps at SS
     - worst
   * - ``func``, ``bist``
     - 3
     - -103.9 ps at ``u_part3/scan_in[2]``
   * - ``capture``
     - 7
     - the same, and ``u_csr/csr_wready`` at -29.1 ps
   * - ``shift``
     - 0
     - 

The flow's constraints give every scan input six core cycles, a multicycle
path that rests on ``scan_en_check``, and sign-off's ``func``, ``bist`` and
``capture`` modes time them in one. The slow session read 4,060.5 ps at
``u_part3/scan_in[2]``, so it never repaired the half-cycle path from
``scan_lockup_26_0``, which opens on the falling edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - hold session
     - worst at FF before
     - endpoints under 5 ps
     - buffers (endpoints)
     - short of the miss
     - no setup slack left
   * - ``func``
     - -79.0 ps at ``u_expand/seen_total[8]`` SI
     - 237
     - 399 (210)
     - 44
     - 27
   * - ``bist``
     - -31.4 ps at ``u_heap_b/buf_first[205]`` SI
     - 125
     - 37 (30)
     - 2
     - 95
   * - ``shift``
     - -25.2 ps at ``u_heap_a/u_ram/u_macro/addr_in[3]``
     - 117
     - 23 (23)
     - 0
     - 94
   * - ``capture``
     - -25.2 ps at the same pin
     - 99
     - 5 (5)
     - 0
     - 94

The sessions after ``func`` time the earlier chains with no wire, which can
only ask for more buffers. About 94 endpoints have no setup slack at SS to
spend, among them the heap SRAM inputs. ``u_chn/in_data[34]`` has 138.9 ps,
which pays for three buffers (34.5 ps at FF) against a miss of 41 ps.

Runtime
-------

.. list-table::
   :header-rows: 1

   * - step
     - time at three threads
   * - slow session (load, extraction, repair, record)
     - 2.6 min
   * - setup record, each mode
     - 1.6 min
   * - hold session, each mode
     - 1.6 to 1.7 min
   * - detailed route
     - stopped after 26 min, within its first pass over every net

Before and after
----------------

The right column is not a sign-off figure. It comes from a timing read of
our own on the last hold session's database, set up as the ECO's sessions
are (extraction, sign-off mode constraints, one corner), where the 464 new
buffers and the nets that the ECO changed have no wires yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-4``
     - ``top-eco-2``, unrouted estimate
   * - setup at SS, ``func``
     - -106.0 ps, 246 endpoints
     - -103.5 ps, 3 endpoints (partition 3 scan inputs)
   * - setup at SS, ``capture``
     - -106.0 ps, 250 endpoints
     - -103.5 ps, 7 endpoints
   * - hold at FF, ``func``
     - -79.0 ps, 171 endpoints
     - -25.2 ps, 66 endpoints
   * - hold at FF, ``shift``
     - -41.0 ps, 161 endpoints
     - -25.2 ps, 59 endpoints
   * - hold at SS, ``func``
     - -28.7 ps
     - -25.6 ps, 11 endpoints
   * - slew at SS, ``func``
     - 58 pins over 320 ps, worst 586.1 ps
     - 4 pins, worst 401.0 ps at ``place20459/A``
   * - routing, DRC
     - 0 violations, 0 DRC markers
     - not routed

The worst hold endpoint left is ``u_heap_a/u_ram/u_macro/addr_in[3]``, a heap
SRAM input with no setup slack at SS to spend.

Route at five threads (``top-eco-3``)
------------------------------------

We ran the route step once more on the result of ``top-eco-2``, at five
threads, while another flow run used the rest of the machine. It was killed
by the kernel for memory after 25 minutes, in its first pass::

    Completing 60% with 1964136 violations.
    elapsed time = 00:17:23, memory = 30724.87 (MB).
    make: *** [Makefile:839: run] Error 137

A full route of the top from global routes has about 31,000 violations
after its first pass and peaks at 33 GB, so the ECO's route carries some
60 times as many violations at the same point. It looks as if the router
keeps the old wires and routes every net over them. That was not read out
further. The ECO therefore stays out of ``make top-final`` and ``make
signoff``, and ``make top-eco top-final`` runs it.

The ECO on the release databases (``top-eco-4``, ``top-eco-5``)
----------------------------------------------------------------

``top-signoff-5`` read three causes in the release layout that the stages
before the route, all on estimates, had left:

* in ``shift`` and ``capture`` the AXI4-Lite registers take ``clk`` through
  the test branch and arrived at 408 to 474 ps at SS, against the top
  registers' mean of 468 ps, so core skew was 127.6 ps in those modes and
  those registers set the port-register skew in ``capture``;
* seven clock pins had 80 to 87 ps of slew at SS, on two leaf nets with
  sinks about 28 um from their buffer, and the query store's port
  registers behind one overloaded branch buffer came 40 ps after the mean;
* 139 of the 199 setup misses were behind ``qry_tvalid`` and ``qry_tlast``,
  where the hold step had put three buffers (about 124 ps at SS) on the
  shared port net.

The stage now starts with ``eco_clock.tcl`` on the extraction, with the slow
corner and the flow's constraints:

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-5``
   * - test branch
     - AXI4-Lite registers in test mode at 413.6 ps against the top
       registers' 468.0 ps; two more ``test_branch_delay`` buffers of
       28.3 ps, nine in all
   * - hold buffers on failing setup paths
     - 193 endpoints under 0 ps at SS (the flow's -15.6 ns bound from
       ``jtag_tdi`` left out); all 696 hold buffers on their worst paths
       taken out, their loads joined to their input nets
   * - far clock sinks
     - the tree stage's split (``leaf_split.tcl``) once on the extraction:
       12 clock nets, 81 sinks moved to 19 new buffers, one buffer left
       empty and removed
   * - nets to route again
     - 437

The slow session (``eco_slow.tcl``) now reads the capture mode's
constraints, which time every path of ``func`` and ``bist`` in one core
cycle, the partitions' scan inputs behind the lockup latches among them.
It started at -42.1 ps (``u_heap_a/select[0]``), -1.41 ns TNS and 73 slew
violations, put 55 buffers on 71 nets, resized 370 cells for setup (95
larger, 275 to a faster Vt) and ended at +5.1 ps with two slew pins over
the limit (356.3 ps at ``place19686/A``). These are the ECO's own estimates,
with the changed nets on placement parasitics.

The setup records now hold the slack at SS of every cell input pin as well
as of every endpoint (186,551 pins). Where an endpoint's own slack does not
pay for its hold chain, the hold session puts the rest in front of input
pins along its worst hold path, nearest the endpoint first, as far as each
pin's own setup slack pays for. Two chains on one setup path are not summed
there, so a trim session (``eco_trim.tcl``, SS, capture constraints) takes
the ECO's hold buffers out of any setup path that they break.

.. list-table::
   :header-rows: 1

   * - hold session
     - endpoints under 5 ps
     - buffers (chains)
     - chains ahead of the endpoint
     - short of the miss
     - no setup slack on the path
   * - ``func``
     - 390
     - 1,041 (416)
     - 44
     - 3
     - 9
   * - ``bist``
     - 51
     - 44 (40)
     - 9
     - 0
     - 13
   * - ``shift``
     - 44
     - 30 (30)
     - 10
     - 1
     - 14
   * - ``capture``
     - 16
     - 0
     - 0
     - 0
     - 16

The trim found one endpoint under 0 ps at SS with none of the ECO's buffers
on its path, and took none out. The 16 endpoints left in ``capture`` are
query-store registers behind ``qry_tvalid`` and ``qry_tlast`` (worst
-19.7 ps at ``u_qry/jobs_held[1]``, estimate): every pin of their hold
paths also lies on a setup path with less than one buffer's slack, and
their clock comes about 20 ps after the port reference at FF.

In ``func`` and ``bist`` the scan segments through the lockup latches
between the AXI4-Lite and core registers were timed for hold as half-cycle
paths between ``lite_clk`` and ``clk``, which set the worst hold at FF in
``top-signoff-5`` (-70.5 ps). The chains shift only in ``shift``, where
``lite_clk`` does not exist, so the constraints now take the hold check off
those inter-clock scan paths in the functional modes and keep their setup
bound (Kolding-IVFscan implementation plan, Timing exceptions).

The route
~~~~~~~~~

``top-eco-4`` ran the earlier route step, which kept the old wires, on the
result of the same clock and slow sessions at twelve threads with nothing
else running. It fitted in memory (33 GB) but found 12,972 nets whose guides
miss a pin, reported 90 broken nets after its first pass and stopped with a
segmentation fault::

    Error: checkConnectivity break, net chn_tdata[83]
    Segmentation fault ... eco_route.tcl

Each ECO session opens with ``global_route -start_incremental``, which in a
new session routes the whole die again, so the guides were the last
session's and not those that the old wires follow. The route step now takes
every signal and clock wire off (86,972 nets), routes the die globally
afresh as the hold trim does before the flow's own route (no overflow,
1,108,744 um), and runs the detailed router with the flow's arguments.

What the fresh route does to the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route step reroutes every clock net as well. Against ``top-signoff-5``
(the release layout), the 11,586 clock sinks of the top moved by +5.9 ps
on average at FF, with a standard deviation of 10.7 ps, and 1,149 of them by
more than 15 ps from that mean. The latest moves were the lockup latches
that the split put on new buffers (``scan_lockup_25_0`` +74.5 ps at FF,
+76.2 ps at SS), which opens the half-cycle path from that latch into
``u_part3/scan_in[1]`` to the worst setup miss. The earliest were heap
registers (``u_heap_a/pop_count[0]`` -23.2 ps). One branch buffer of the tree
stage's split, ``clock_group_7``, now takes 86.8 ps at FF with 36.6 fF, and
holds the worst hold miss (-47.8 ps into ``bist_result[87]``). The ECO's own
sessions time the clock on the old wires, so a move of that size is outside
what their 5 ps hold margin and 5 ps setup margin can absorb.

Sign-off of the first round (``top-signoff-7``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-final`` finished the first round's route, and the sign-off
command ran on it with ``--record`` and ten jobs beside ``make
views-files``. It was stopped after 55 minutes, once DRC had failed, so that
the second round could route. Its timing runs for ``func`` and ``bist`` at
SS and FF and for ``capture`` at SS had finished; the other checks that had
not reported were not run to the end, and the record was not written.

``top-signoff-7`` ran with the constraints' new hold cut of the
``lite_clk``/``clk`` scan crossings in ``func`` and ``bist`` (below), which
``top-signoff-5`` did not have. ``top-signoff-8`` times the release layout
with the new constraints, so hold compares with that column.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-5`` (release, its constraints)
     - ``top-signoff-8`` (release, new constraints)
     - ``top-signoff-7`` (first ECO round, new constraints)
   * - setup at SS, ``func`` and ``bist``
     - -90.1 ps, 199 endpoints
     - -90.1 ps, 199 endpoints
     - -102.4 ps, 68 endpoints (worst ``u_part3/scan_in[1]`` behind
       ``scan_lockup_25_0``; then heap registers to -44.7 ps)
   * - setup at SS, ``capture``
     - -90.4 ps, 203 endpoints
     - -90.4 ps, 203 endpoints
     - -102.4 ps, 70 endpoints
   * - hold at FF, ``func``
     - -70.5 ps, 192 endpoints
     - -19.1 ps, 187 endpoints
     - -47.8 ps, 150 endpoints (scan and data paths within ``clk`` in
       ``u_expand``, the heaps and ``u_link2``)
   * - hold at SS, ``func``
     - -9.9 ps, 16 endpoints
     - -5.3 ps, 11 endpoints
     - -2.7 ps, 2 endpoints
   * - slew at SS
     - 110 pins
     - 110 pins (the same layout; sign-off's report lists the same pins)
     - 47 pins
   * - DRC
     - pass
     - not run (the release layout)
     - fail: 56,138 ``V1.M2.EN.2``, 4,836 ``M3.S.6``, 791 ``M2.S.6``, 23
       ``V1.S.3``, 2 ``M2.S.2``, and 9 wires of the database missing from
       the GDS
   * - checks that passed
     - 27
     - not recorded; the figures are read from the timing runs that had
       finished (``func`` at SS, TT and FF, ``shift`` and ``capture``, and
       ``bist`` at SS)
     - lock, size, placement, design, structure, bench, grid, coverage,
       equiv, gatesim, mutants, rtl

Against the release layout under the same constraints, the first round
took the setup misses from 199 endpoints to 68 but made the worst one
12.3 ps worse, and made hold at FF worse (-19.1 ps to -47.8 ps): the new
hold misses are paths that the fresh route's clock moved (below).

The router counted no violation, but its layout differs from the flow's in
kind: the release's DEF has no V1 via stacked directly under a V2 via,
142,275 patch rectangles and 270,264 route segments that start on M1; the
first round's has 69,073 such stacks, 1,132 patches and 93,521 M1 starts.
The stacked vias leave M2 without its 5 nm end enclosure of V1, which is the
new DRC class. The flow's global route step runs ``pin_access`` before it
routes, and the ECO's route step did not; the second round's route runs it
(below).

The second round (``top-eco-6``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round started from the first round's routed database, with the
setup margin raised to 20 ps and the slew and capacitance margins to 30%
for the next route, and with each round's new buffers named by round. Its
sessions ran at four threads, and its route at twelve.

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-6``
   * - clock corrections
     - AXI4-Lite registers in test mode at 463.2 ps against the top
       registers' 476.2 ps, so no test-branch change; 45 hold buffers on
       the paths of 54 failing endpoints taken out, the first round's among
       them; 18 far sinks of 6 clock nets on 12 new buffers
   * - slow session
     - -42.6 ps at ``u_heap_b/u_ram/u_bist/mismatch_q`` and -0.76 ns TNS
       before; 200 slew violations, 172 buffers on 194 nets; 389 endpoints
       under the 20 ps margin, 150 cells resized (127 to a faster Vt); one
       endpoint left under 0 ps, ``u_part3/scan_in[0]`` at -59.0 ps behind
       its lockup latch
   * - hold sessions
     - ``func`` 193 endpoints under 5 ps, 275 buffers in 198 chains (61
       ahead of the endpoint), 10 without setup slack on the path;
       ``bist`` 83, 69 buffers, 24 blocked; ``shift`` 42, 11 buffers, 32
       blocked; ``capture`` 51, 15 buffers, 36 blocked
   * - trim
     - no endpoint under 0 ps at SS, nothing taken out
   * - route
     - slew repair on placement estimates and the flow's constraints (19
       violations, 34 buffers on 17 nets), ``pin_access``, global route
       without overflow (1,113,459 um), detailed route with 0 violations
       after seven passes

The route step's own report on the extraction of that route, with the
flow's constraints at SS, read -131.9 ps of setup at
``u_heap_a/head_data[48]`` and -98.5 ps at ``u_qry/jobs_held[1]``, -41.3 ps
of hold, and slew up to 465.8 ps at ``place19530/A``. The first round's
route step had read -44.7 ps and -2.7 ps on the same constraints. The
layout had 69,446 V1 vias stacked under V2 vias and 1,132 patch rectangles,
so ``pin_access`` did not change the DRC class. The sign-off run on it was
stopped as it started, since its DRC would fail as the first round's did.
Two rounds therefore did not converge: each fresh route moves the clock and
the long nets by more than the round before repaired.

The route on the untouched nets' guides (``top-eco-7`` to ``top-eco-9``)
------------------------------------------------------------------------

These runs start again from the release databases (``5_3_fillcell.odb`` of
``release-1``) with the stage's sessions as committed after ``top-eco-6``
(setup margin 20 ps, slew and capacitance margins 30%), at twelve threads.
Only the route step and the trim session changed.

The sessions (``top-eco-7``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-7``, ECO's own figures on estimates
   * - clock corrections
     - AXI4-Lite registers in test mode at 413.6 ps against the top
       registers' 468.0 ps, two more ``test_branch_delay`` buffers;
       193 endpoints under 0 ps at SS, all 696 hold buffers on their worst
       paths taken out; 81 far sinks of 12 clock nets on 19 new buffers;
       437 nets to route again
   * - slow session
     - 196 slew violations, 165 buffers on 187 nets; 673 endpoints under
       the 20 ps margin (worst -63.7 ps), 751 cells resized (181 larger,
       570 to a faster Vt); 1,340 cells changed, 2,452 nets to route again
   * - hold sessions
     - ``func`` 393 endpoints under 5 ps, 1,052 buffers in 430 chains
       (52 ahead of the endpoint), 5 without setup slack on the path;
       ``bist`` 68, 66 buffers, 10 blocked; ``shift`` 33, 19 buffers, 14
       blocked; ``capture`` 15, 1 buffer, 14 blocked
   * - trim
     - 2 endpoints under 0 ps at SS, 2 of the ECO's hold buffers taken out

The trim session stopped at first with a segmentation fault in
``get_property`` on a path end::

    2# sta::Properties::getProperty(sta::PathEnd*, ...)
    Segmentation fault ... eco_trim.tcl

It read each failing path's points and then, inside the same loop, the
arrivals at the ECO's buffers. The arrival queries time the design again,
which frees the path ends that ``find_timing_paths`` returned, so the next
path end read was freed memory. The earlier rounds had found at most one
failing endpoint, so the loop never came back to a second one. The session
now reads every failing path first and the buffers' delays after.

Three routes of the same sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route step first kept the wires and the old guides of every net that
the ECO had not touched (85,635 nets, 786,019 guides from the input
database), and gave new guides to the 5,540 others. The global router
then routed only the nets without wires (5,530 nets, 107,051 um) and saw
none of the kept wires' use, and the detailed router assigned tracks to
every net again over the kept wires. Its first pass counted 1,827,443
violations at half way, where the flow's route of the release had 12,472,
and the run was stopped.

``top-eco-8`` took every wire off, routed the whole die globally (no
overflow, 1,110,656 um) so that the touched nets' new guides see the whole
die's use, and then gave the 85,635 untouched nets back their guides from
the input database. The detailed router in its own session then followed
the release route closely:

.. list-table::
   :header-rows: 1

   * - pass
     - release route (``release-1``)
     - ``top-eco-8``
   * - first
     - 30,940
     - 31,144
   * - second
     - 4,155
     - 4,212
   * - third
     - 3,241
     - 3,377
   * - fourth
     - 87
     - 128
   * - last
     - 0 after seven passes
     - 0 after five passes

Its layout still had 68,898 V1 vias stacked under V2 vias and 1,132 patch
rectangles, the signature of the DRC failure of ``top-eco-5``. The route
step wrote its database after its own extraction, and ``top-eco-rcx-1``
tested that on the release database alone: written to DEF before
``extract_parasitics`` it has 142,275 patches and no such stack, written
after it 1,132 patches and 68,567 stacks. The extraction orders every
net's wire again and drops the router's patch rectangles, which carry the
M2 end enclosure of those V1 vias. Every ECO route so far had been written
after an extraction. The route step now writes the database first and
extracts for its report after.

``top-eco-9`` ran the detailed route again on ``top-eco-8``'s global route
with that change. The router's passes were the same as ``top-eco-8``'s
(31,144 to 0), and the layout now has no V1 via stacked under a V2 via and
142,948 patch rectangles. The route step's own report, on the flow's
constraints at SS, read -54.1 ps of setup at ``u_qry/row_addr[5]``, hold
17.8 ps, and slew up to 377.2 ps at ``place19575/A``.

Sign-off (``top-signoff-9``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-final`` finished ``top-eco-9``, and the sign-off command ran on
a copy of its final files with ten jobs, without ``--record``.

.. image:: ivf_engine_eco.png
   :alt: The routed engine after the ECO (top-eco-9), drawn by
         flow/layout_picture.py from its final database: the four
         partitions along the north edge, the SRAMs in dark grey, cells
         coloured by threshold voltage

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-8`` (release, same constraints)
     - ``top-signoff-9`` (``top-eco-9``)
   * - setup at SS, ``func``, ``bist`` and ``capture``
     - -90.1 ps, 199 endpoints (-90.4 ps, 203 in ``capture``)
     - -59.4 ps, 39 endpoints in each (``qry_tlast`` into
       ``u_qry/row_addr[5]``, then ``u_part1/scan_in[6]`` at -48.5 ps and
       heap registers); setup passes in ``shift`` and at TT and FF
   * - hold at FF, ``func`` and ``bist``
     - -19.1 ps, 187 endpoints
     - -30.8 ps, 125 endpoints: 66 are ``u_heap_a``'s SRAM inputs
       (``addr_in``, ``wd_in``, ``we_in``), 31 ``u_expand`` descriptor
       registers (to -20.1 ps), 15 channel registers
   * - hold at FF, ``shift`` and ``capture``
     - -25.9 ps, 210 endpoints
     - -30.8 ps, 100 endpoints
   * - hold at TT
     - not counted here
     - -3.0 ps on 4 of ``u_heap_a``'s SRAM address inputs in every mode
   * - hold at SS
     - -5.3 ps, 11 endpoints in ``func`` and ``bist``
     - passes in every mode
   * - slew at SS
     - 110 pins
     - 7 pins, worst 377.2 ps at ``place19575/A``; capacitance and the
       other electrical items pass
   * - DRC
     - pass (the release layout)
     - pass, on 287 of the die's 1,431 windows
   * - checks that passed
     - (timing checks only)
     - lock, size, placement, design, structure, bench, grid, coverage,
       equiv, gatesim, mutants, rtl, drc, macros, crossings, power,
       parasitics, corners, lvs, ir
   * - checks open
     - 
     - slack (73 of 84 items), electrical (13 of 25, slew only)

The later checks of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - ``top-signoff-9``
   * - clocks
     - open, 37 of 38 items: clock pin slew passes (42.3 ps at TT against
       60 ps, release 83.0 ps on 7 pins), port-register skew passes in
       ``func``, ``bist`` and ``shift`` at every corner and in ``capture``
       at SS and TT, and fails in ``capture`` at FF (52.5 ps against
       41.7 ps on 81 of 1,082 port registers, ``u_csr/jobs_done[4]`` at
       240.7 ps against the mean 293.2 ps)
   * - exceptions
     - fails: the two hold cuts of the scan crossings in ``func`` and
       ``bist`` cover no endpoint in its count
   * - constrained
     - fails: six ``scan_in`` ports lost their hold check, because the
       half of that exception from ``clk`` to ``lite_clk`` through every
       ``SI`` pin also took the ports' paths into the first AXI4-Lite
       registers of their chains
   * - levels
     - fails: no run of the partition's own has judged its GDS, which the
       partition's finish merged again in each ``make top-eco``
   * - record
     - fails against the release record (setup, hold, exceptions, and
       power at 64.2 mW against 133.8 mW, which without a judged
       partition run leaves out the partitions' own 17.45 mW each)
   * - sdc, routing, goals
     - pass

In ``capture`` the AXI4-Lite registers take ``clk`` through the test
branch, a chain of buffers that the clock session sets on SS alone, so they
come early at FF, where cell delays shrink more than the tree's wires.

A probe of our own (``top-eco-probe-1``, STA at FF in ``func`` on
``top-eco-9``'s database, the constraints without the two hold cuts) found
hold paths from ``lite_clk`` to ``clk`` through ``SI`` pins to -73.0 ps,
all launched by lockup latches, no register path from ``clk`` to
``lite_clk`` through an ``SI`` pin, and hold paths from six ``scan_in``
ports into AXI4-Lite registers at +74.7 ps and more. The constraints now
keep one hold cut, from ``lite_clk`` through the lockup latches' ``Q`` to
``clk``. With it the probe (``top-eco-probe-2``) found no hold path left
from ``lite_clk`` to ``clk`` through an ``SI`` pin and the ports' hold paths
timed again.

``top-signoff-10`` ran sign-off's ``exceptions``, ``constrained``, ``sdc``,
``slack`` and ``clocks`` checks on the same layout with the new cut, eight
jobs. ``constrained`` and ``sdc`` pass, and slack and clocks read as in
``top-signoff-9``. Each timing run took 2 to 7 minutes instead of 55 to 70
in ``func`` and ``bist``, so the old cut's 11,325 ``-through`` pins were
the cause of the slow runs. ``exceptions`` still fails: its audit counts
the new cut as covering no endpoint (``covers 0``), while our probes show
that it removes the hold paths above. The item stands in
``signoff/pending`` as a tool row, with the check below as the stand-in.

The hold cut's own check
------------------------

``make cut-check`` (``flow/check_cut.tcl``) reads the final netlists of
both levels flat at FF with the extracted parasitics, as flat timing does,
and the constraints with every hold exception that names ``-through`` held
back. It times the hold paths that each such exception names, applies it,
and times again. ``top-cut-1`` ran it on ``top-signoff-9``'s netlists and
parasitics, in ``func`` and ``bist``, about three minutes a mode:

.. code-block:: text

   23761 scan inputs, 32 scan_in ports, 91 lockup latches
   PASS found      1 hold exceptions with -through in mode func
   PASS covers     18 endpoints with hold paths that the exceptions name, worst slack -76.8 ps without them
   PASS launch     0 of 18 named endpoints launched elsewhere than at a lockup latch
   PASS crossings  0 hold paths from lite_clk to clk through a scan input left
   PASS ports      6 AXI4-Lite registers keep a hold check from a scan_in port
   CUT_CHECK PASS

``bist`` reads the same. With extracted parasitics the worst path that the
cut names is -76.8 ps, against the probes' -73.0 ps on placement
estimates.

``make cut-check-bad`` writes two wrong forms of the cut from the
constraints with the edits in ``tests/cases`` and passes only when the
check fails each one on the item that it breaks. In ``top-cut-1`` both
failed as they should: the earlier form, which also cut ``clk`` to
``lite_clk`` through every scan input, on ``launch`` (6 of 36 named
endpoints launched at ``scan_in`` ports) and on ``ports`` (none left), and a
cut through only the lockup latches whose chain number begins with 1 on
``crossings`` (10 hold paths left, from ``scan_lockup_21_0``,
``scan_lockup_20_0``, ``scan_lockup_0_0`` and others).

Writing the check showed a trap in OpenSTA. On the netlist of an earlier
ECO layout (``top-eco-6``), in one session, a query with ``-through`` that
found 18 endpoints on fresh arrivals found none after an unfiltered search,
and the query for ``clk`` to ``lite_clk`` through the scan inputs found 0
or 6 paths by the order of the queries, against 18 on fresh arrivals. The check therefore clears the arrivals
(``sta::arrivals_invalid``) before each query. Our other scripts that
query with ``-through`` after a search, in the ECO steps, were not
checked for this.

This is the first ECO layout that passes sign-off's DRC, and against the
release layout under the same constraints it cuts the setup misses from
199 endpoints to 39 and the slew pins from 110 to 7. Hold at FF is worse
at its worst, on the same pins as the release's worst: ``u_heap_a``'s SRAM
takes its clock through ``clkbuf_6_7_0_clk``, a stage of 56.2 ps at FF
behind a 58 fF net, and reaches it 85 ps after the BIST address registers
that drive it, and the SRAM asks 50 ps of hold. ``addr_in[3]`` reads
-19.1 ps at FF with 24.9 ps of setup at SS in the release, and -30.8 ps
with 52.5 ps of setup at SS (``bist``) here; one ECO hold buffer is on its
path. Why the hold session left it short was not traced.

In ``func`` and ``bist`` each timing run of sign-off took 55 to 70 minutes,
against 2 to 8 minutes in ``shift`` and ``capture`` and against 2 to 8
minutes for every mode in the release's sign-off, which ran on the
constraints before the hold cut of the scan crossings. That exception,
which only ``func`` and ``bist`` take, names every ``SI`` pin with
``-through``; whether it is the cause was not tested.

A second round (``top-eco-10``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round's sessions ran on ``top-eco-9``'s routed database up to
its global route. These are the ECO's own estimates.

.. list-table::
   :header-rows: 1

   * - step
     - ``top-eco-10``
   * - clock corrections
     - 35 endpoints under 0 ps at SS, 25 hold buffers taken off their
       paths, one more test-branch buffer, 23 far sinks on 16 new buffers
   * - slow session
     - 318 cells changed, 833 nets to route again
   * - hold sessions
     - ``func`` 156 endpoints, 179 buffers in 158 chains, none without
       setup slack on the path; ``bist`` 26 and 31 buffers; ``shift`` 5
       and 6; ``capture`` 1 and 1
   * - trim
     - 2 buffers taken out
   * - global route
     - 89,754 nets on their old guides, 1,654 with new ones, no overflow

Its detailed route was started beside sign-off's last checks and the
kernel stopped it for memory (29 GB) half way through its first pass.
``top-eco-11`` ran that route again with the machine to itself, twelve
threads, 65 minutes: 31,342, 4,227, 3,018, 83, 4, 4 and 0 violations per
pass. ``top-signoff-11`` ran sign-off's slack, clocks and electrical
checks on the finished layout, eight jobs.

.. list-table::
   :header-rows: 1

   * - figure
     - one round (``top-signoff-9``)
     - two rounds (``top-signoff-11``)
   * - setup at SS
     - -59.4 ps, 39 endpoints
     - -114.7 ps, 303 endpoints
   * - hold at FF (``func``)
     - -30.8 ps, 125 endpoints
     - -62.7 ps, 777 endpoints
   * - hold at TT (``func``)
     - -3.0 ps, 4 endpoints
     - -38.5 ps, 275 endpoints
   * - hold at SS
     - passes
     - -12.0 ps, 7 endpoints
   * - slew pins at SS
     - 7
     - 9
   * - port-register skew
     - 52.5 ps in ``capture`` at FF (81 registers)
     - 68.7 ps at SS in every mode (``u_link3/cand_b_data[26]`` late), 67.2
       ps in ``capture`` at FF (83 registers)

The second round made every class worse, and the cause is in its clock
corrections. The split of far clock sinks hangs each new group buffer on
its original's input net. In the second round it split nets inside the
tree, so the new groups hung on ``clkbuf_1_1_2_clk``'s net, which grew to
8 loads and 73 fF. The worst setup path launches through
``clkbuf_2_2_0_clk``, 76.4 ps at SS behind that net, into
``u_heap_b``'s SRAM, and the worst hold path captures through
``eco_clock_r2_group_15``, 85.5 ps at FF behind the same net::

     8   77.1212    0.0126    0.0255    0.1930 ^ clkbuf_1_1_2_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.8961    0.0174    0.0855    0.2786 ^ eco_clock_r2_group_15/Y (BUFx16f_ASAP7_75t_SL)

The worst slew pin, 369 ps at SS, is the input of another new group
buffer, ``eco_clock_r2_group_10``. The first round did the same on a
smaller scale: two of its groups hang on ``clknet_4_1_0_clk``, which grew
from 27.4 fF to 58.4 fF, and its wire delay to ``clkbuf_6_7_0_clk``, the
stage in front of ``u_heap_a``'s SRAM, rose from 15.9 ps in the release
layout to 35.5 ps at FF. That is why the SRAM's worst hold went from -19.1
ps to -30.8 ps. On the routed database the split now takes only nets that
drive no clock buffer, and ``TOP_ECO_ROUNDS`` stays 1.

One round with the split on leaf nets only (``top-eco-12``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco TOP_ECO_ROUNDS=1`` ran again from the release databases with
the split restricted to nets that drive no clock buffer, twelve threads,
then ``make top-final``. The clock session split 2 nets (8 far sinks on 2
new buffers) instead of 12 and added two test-branch buffers as before.
The hold sessions put 1,210 buffers in ``func``, 73 in ``bist``, 42 in
``shift`` and 4 in ``capture``, and the trim found no setup miss left in
its estimate. The route kept the guides of 85,486 nets and routed 5,868
afresh, 0 violations after seven passes. ``top-signoff-12`` ran sign-off's
slack, clocks and electrical checks on the finished layout, eight jobs.

.. image:: ivf_engine_eco_split.png
   :alt: The routed engine after top-eco-12, drawn by
         flow/layout_picture.py from its final database

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-9``
     - ``top-signoff-12``
   * - setup at SS (``func``)
     - -59.4 ps, 39 endpoints
     - -83.3 ps, 113 endpoints (61 in ``u_heap_a``, 10 in ``u_heap_b``,
       42 in ``u_qry`` behind the NoC ports)
   * - hold at FF
     - -30.8 ps, 125 endpoints in ``func``, 100 in ``shift``
     - -4.9 ps, 1 endpoint in every mode (``u_chn/p_data[218]`` SI)
   * - hold at TT
     - -3.0 ps, 4 endpoints
     - passes
   * - slew pins at SS
     - 7
     - 4 (worst 356.9 ps at ``place19686/A``)
   * - port-register skew
     - 52.5 ps in ``capture`` at FF
     - 49.0 ps in ``capture`` at FF (83 registers); clock pin slew 85.4 ps
       at TT on 7 pins, the release's 7 (``u_heap_a/buf_second[162]``)

Hold is nearly closed: the SRAM of ``u_heap_a`` no longer misses, and no
partition scan input behind a lockup latch misses setup. Setup is worse.
Its worst path runs inside ``u_heap_a`` from ``mask_q[2]``, launched
through ``clkbuf_6_22_0_clk`` at 491.0 ps, to ``head_data[13]``, captured
through ``clkbuf_6_27_0_clk`` at 390.7 ps, so 100 ps of the clock's skew
(59 ps after reconvergence credit) lies on it, beside two long-wire
stages of 153 and 167 ps. The ECO's estimate after the trim had no setup
miss, so the route and the extraction moved these paths by more than the
ECO's margin. The 42 ``u_qry`` endpoints are the NoC port paths that the
registered ports (finding F10) take away.

The clock pins over 60 ps of slew are back because the new rule took the
tree builder's dummy loads for clock buffers. ``clknet_leaf_342_clk``,
which clocks ``u_heap_a/buf_second[162]``, also drives ``clkload290``, a
``BUFx4`` with no output net, so the split left it alone. The rule now
counts a buffer only when its output drives something.

``top-eco-13`` ran the round again with that rule, from the release
databases, twelve threads (router: 30,500, 4,421, 3,211, 71, 16, 10, 10
and 0 violations per pass), and ``top-signoff-13`` ran sign-off's slack,
clocks and electrical checks on it, eight jobs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-12``
     - ``top-signoff-13``
   * - setup at SS (``func``)
     - -83.3 ps, 113 endpoints
     - -47.6 ps, 65 endpoints (41 behind the NoC ports, 13 in
       ``u_heap_b`` to -33.6 ps, 11 in ``u_heap_a`` to -19.4 ps)
   * - hold at FF
     - -4.9 ps, 1 endpoint
     - -6.0 ps, 3 endpoints (``u_link2`` into ``u_heap_a``)
   * - hold at TT and SS
     - pass
     - pass
   * - slew pins at SS
     - 4
     - 11 (worst 401.2 ps at ``place17251/A``)
   * - output setup in ``capture``
     - -4.7 ps at ``csr_arready``
     - -10.0 ps at ``csr_arready``
   * - clocks
     - clock pin slew 85.4 ps at TT on 7 pins, port-register skew 49.0 ps
       in ``capture`` at FF
     - clock pin slew passes; port-register skew 49.6 ps in ``capture`` at
       FF (94 registers), the only clocks item open

With the NoC port paths taken away by F10, 24 setup endpoints would be
left in the heaps, by up to 33.6 ps, beside three hold endpoints by up to
6.0 ps and the slew pins. This is the best ECO layout so far, and the
flow's ECO is now this form.

Registered NoC job ports (``top-qry-1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the NoC job ports registered (finding F10), the top ran from
synthesis through placement, the tree stage, global route and the hold
and trim steps, on the release's partition views, four threads, and was
stopped at detailed routing. Both it and the release's database at the
same stage were timed in ``func`` at SS with placement parasitics, in a
session of their own with the constraints alone:

.. list-table::
   :header-rows: 1

   * - after the trim step
     - release RTL
     - registered NoC job ports
   * - worst setup, TNS
     - -82.4 ps, -3.44 ns
     - -37.0 ps, -0.18 ns
   * - endpoints under 0 ps
     - 153 (88 behind the NoC ports, 55 in ``u_heap_a``)
     - 10 (5 in ``u_heap_a``, 5 partition pins)
   * - hold step at FF
     - 4,523 endpoints, 9,785 buffers
     - 4,312 endpoints, 9,118 buffers
   * - trim step at SS
     - 749 endpoints, 1,555 buffers taken out
     - 518 endpoints, 1,017 buffers taken out

No path behind the NoC ports misses setup any more. Hold at FF was not
timed at this stage, and the run was not routed.

Open
----

* ``top-signoff-12`` is not a pass: setup at SS (-83.3 ps on 113
  endpoints), hold at FF (-4.9 ps on 1), 4 slew pins, clock pin slew on 7
  pins and port-register skew in ``capture`` at FF remain. It is also not a
  ``make signoff`` from an empty build: it started from the release
  databases, on the RTL before finding F10.
* ``top-signoff-13`` (the split rule in the flow) leaves setup -47.6 ps on
  65 endpoints, 41 of them behind the NoC ports, hold -6.0 ps at FF on 3,
  and 11 slew pins.
* Setup inside ``u_heap_a``: its worst path carries 100 ps of clock skew
  between two branches of the top's register tree at SS. Stages whose
  delay is mostly wire put their sinks late against cell-dominated
  branches, and by different amounts at SS and FF. The tree stage
  balances on estimates at one corner, and the ECO's clock session moves
  far sinks but does not balance branches.
* The registered NoC job ports (F10) have been taken to the hold trim
  only (``top-qry-1``); hold at FF on that database was not timed.
* The ECO's sessions each write their database after an extraction, so the
  wires that they keep lose the router's patches. The route step takes
  every wire off, so this does not reach the layout, but no session's
  database is fit to be finished without the route step.
* The ECO's estimate after the trim had no setup miss in ``top-eco-12``,
  while sign-off read 113: the route and the extraction move the changed
  paths by more than the ECO's margin.
* Sign-off's ``exceptions`` check counts the narrower hold cut as
  covering no endpoint (``top-signoff-10``); ``make cut-check`` stands in
  (``top-cut-1``).
* Port-register skew in ``capture`` at FF (49.6 ps in ``top-signoff-13``):
  the test branch is set on SS alone.
* Partition scan inputs behind ``DLLx1`` lockup latches: a long wire and
  181 ps of slew at the partition pin, which the partition's scalar setup
  arc does not see (flat -116.7 ps against sign-off's -48.5 ps on
  ``top-signoff-9``'s layout, ``top-flat-6``).
