Timing ECO on the routed top
============================

``top-signoff-4`` left ``top-final-9`` open on setup at SS, hold at FF and
slew. We repaired that layout again as a make stage between ``top-route``
and ``top-final`` (``make top-eco``), on the routed database with parasitics
extracted by the kit's RCX rules. Runs ``top-eco-1`` and ``top-eco-2`` used
three threads. Neither reached a routed result, so no sign-off run judged
the repair, and every figure below that is not from ``top-signoff-4`` comes
from the ECO's own sessions.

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

Open
----

* The installed detailed router reroutes the whole die after an ECO. The
  stage needs either more threads for the route step or a router that keeps
  untouched nets. ``finish`` and the sign-off run (``--only
  timing,electrical,clocks``) were not run, since they need the routed
  result.
* The slow session repairs setup on the flow's constraints, which give the
  scan inputs six cycles. The partition 3 scan inputs (-103.9 ps) want a
  setup repair in the sign-off modes as well.
* Seven slew violations stay after ``repair_design``. The worst is
  ``kth_b[21]`` (401 ps at ``place20459/A``), the query B k-th distance
  driven by an INVx4 in ``u_heap_b`` over a long routed wire to two loads.
  One is the ``lite_clk`` root net at the test mux output (368 ps at
  ``lite_clk_cluster_0/A``), a clock net that ``repair_design`` leaves
  alone. The rest are long-wire buffer nets at 302 to 359 ps. We have not
  found why ``repair_design`` left the data nets.
* About 94 hold endpoints cannot take buffers within their SS setup slack.
  They need setup slack made first, or the clock skew that the heap paths
  show fixed in the tree.
* Later hold sessions time earlier chains without wires, and the setup
  records time the slow session's changed nets without wires, so both rest
  on estimates until the route exists.
