Third ECO round on rebuild-2
============================

``rebuild-2-eco2`` missed two figures that release 1.2 met and left one
target unread. We read each on its own records before changing the flow,
and ran a third ECO round on the second round's routed database (run
``rebuild-2-eco3``, commit 3e75f1b).

Causes as read
--------------

.. list-table::
   :header-rows: 1

   * - figure in ``rebuild-2-eco2``
     - cause as read
   * - flat core skew 126.4 ps at SS in func and bist, 147.5 ps in shift
       and capture, 115.6 to 133.0 ps at FF (``top-flat-11``)
     - 105 registers east of the list directory's SRAM arrive 574 to 591
       ps at SS, 45 ps after the next latest. Their seven tree buffers hang
       on ``clknet_6_56_0_clk``, whose driver stands west of the SRAM; the
       net is routed round it, 142.6 um for a span of 35 um, and their
       inputs arrive 52 to 56 ps after the net's earliest sink. The same
       level's nets ``clknet_6_58_0_clk`` and ``clknet_6_59_0_clk`` have
       their drivers east of the SRAM. Read with OpenSTA on the sign-off
       extraction at SS and with the odb wire decoder (``top-read-24``).
   * - ``make model-check``: 21 arcs beyond 10 ps at SS, 12 at TT, 3 at FF,
       worst +17.7 ps at the hold of ``csr_wdata[16]`` (``model-check-7``)
     - Every arc beyond 10 ps is an input with a long wire to its first
       cell: ``csr_wdata[16]`` reaches a BUFx12f 63 um away, and its Liberty
       pin reads 15.9 fF. The model lumps that wire into the pin, and the
       BUFx2 driver of the check sees all of it; flat timing sees the
       wire's resistance shield part of it, so the model's data arrive
       later, its holds read optimistic and its setups pessimistic. 496
       inputs of the model read over 2 fF, and 452 inputs reached their
       first buffer over more than 15 um (``top-read-24``).
   * - SLVT share not read
     - The floorplan check counts it on the final database. On
       ``rebuild-2-eco2``: 2,431 of 91,610 cells (2.7%) at the top, 66 of
       30,520 (0.2%) in the partition (``top-read-24``).

Changes
-------

Commit 3e75f1b, acting from the third round on (``ECO_FEED_ROUND``):

- ``eco_feed.tcl``, in the clock session: a tree buffer more than 45 ps
  after its net's earliest sink moves to the nearest tree net of the same
  clock whose earliest sink is within 60 ps of its own net's, whose driver
  is no more than 10 um farther than its own and with no macro or
  partition in the box between them. Here the seven buffers move to
  ``clknet_6_58_0_clk``. The move comes before the session takes hold
  buffers off failing setup paths, so the chains that the late clock
  called for on the ``u_link2`` paths into the heap go with it (407 hold
  buffers on 62 failing endpoints, against 231 on 37 without the move).
- ``eco_ports.tcl``: each input's first buffer more than 15 um from its
  pin is placed at the pin and legalised with the round's other changes
  (451 buffers; the clock ports keep theirs).
- ``TOP_ECO_ROUNDS`` is 3. The first two rounds run as before, so a build
  from an empty ``build/`` repeats ``rebuild-2-eco2`` up to its second
  round.

Runs
----

The third round ran on the second round's routed database at the
Makefile's twelve flow threads (``top-eco-23``), then the swap
(``top-eco-24``) and the flow's ``finish`` target by hand
(``top-final-20``), as in the second round, so that the partition's GDS
was not merged again. The clock session ran three times before the one
kept, each stopped once its moves were read: the first took seven buffers
to ``clknet_4_14_0_clk``, one level nearer the root, and moved two level-6
buffers and four trunk groups as well, with a window on the drivers'
arrival; the second, with a window on the nets' earliest sinks, moved
nothing, since the same-level nets east of the SRAM start 48 ps earlier
than the late net's earliest sink; the third took them to
``clknet_6_57_0_clk``, west of the SRAM again. The macro rule and the
window of 60 ps came from those readings.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock session
     - 7 tree buffers to ``clknet_6_58_0_clk``; 451 input buffers to their
       pins, 62 of them still over 20 um after legalisation (the
       ``qry_tdata`` pins beside the first partition, up to 37.9 um);
       62 endpoints under 0 ps of setup at SS, 407 hold buffers on their
       worst paths taken out; test branch unchanged (+2.2 ps)
   * - slow session
     - 27 nets over the slew target, 26 split, 1 with a stronger driver;
       setup -3.0 ps at SS on the ECO's estimates
   * - hold sessions
     - 256 buffers in func, 12 in bist, 36 in shift, 3 in capture; in
       func 1 endpoint short of its miss and 11 without setup slack to
       spend
   * - trim and route
     - 12 buffers taken out, 6 endpoints under 0 ps at SS; 2,618 nets on
       new guides, detailed route in 55 min with 0 violations
   * - swap
     - 27 endpoints under 5 ps at SS, 71 cells to SLVT, all 27 then meet
       setup; 2 endpoints under 0 ps of hold at FF, no cell slowed
   * - final stage
     - ``top-final-20``, 16 min

Sign-off and the own checks
---------------------------

``signoff run`` with ``--record`` at both levels, then the own checks, on
the final databases (``top-final-20``). The partition was not built or
merged again; its sign-off ran again for this layout (``part-signoff-13``,
SIGNOFF PASS, 28 pass, setup +27.5 ps, hold +8.6 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-2-eco2``
     - ``rebuild-2-eco3``
   * - top verdict
     - SIGNOFF FAIL, 24 pass (``top-signoff-22``)
     - SIGNOFF OPEN, 26 pass; open: slack, electrical, exceptions
       (``top-signoff-24``)
   * - setup at SS
     - -33.0 ps on 7 endpoints
     - +5.1 ps, every mode
   * - hold at FF
     - +0.07 ps, every mode
     - -5.1 ps on 2 scan inputs in every mode, TNS -0.007 ns
   * - slew pins over 320 ps
     - 2 at every corner, one net
     - 7 at SS and 6 at TT and FF, worst 416.2 ps at SS, behind two
       AXI4-Lite input buffers that the round placed at their pins
   * - ``clocks``, ``levels``, IR, DRC, LVS, equivalence, gate simulation
     - ``clocks`` and ``levels`` failed (pending row, GDS order)
     - pass; IR 1.28% VDD and 1.59% VSS, port-register skew 36.2 ps at SS
       and 32.7 ps at FF
   * - power, workload in func at TT
     - 64.9 mW
     - 134.8 mW (what the figure counts was not read; release 1.1 read
       134.4 mW with the partitions)
   * - flat core skew (``make flat-timing``)
     - 126.4 ps at SS in func and bist, 147.5 ps in shift and capture,
       115.6 and 133.0 ps at FF (``top-flat-11``)
     - 81.6 ps at SS in func and bist, 99.9 ps in shift and capture, 62.5
       and 78.5 ps at FF (``top-flat-12``)
   * - flat latest core sink
     - 591.4 ps, ``u_link3/cent_valid``
     - 547.0 ps, the clock pin of ``u_part2/u_cq``'s SRAM; earliest
       465.4 ps (ranker FIFO), 447.0 ps in shift and capture (AXI4-Lite
       registers on the test branch)
   * - flat setup and hold
     - setup -33.0 ps, hold passes
     - setup passes (+1.7 ps at SS in capture), hold -5.1 ps at FF on the
       2 scan inputs of sign-off's slack
   * - ``make model-check``
     - 21, 12 and 3 of 2,208 arcs beyond 10 ps at SS, TT and FF, worst
       +17.7 ps (``model-check-7``)
     - MODEL PASS at every corner: 0 arcs beyond 10 ps, worst +5.5, +6.2
       and +6.4 ps, all at the clock-to-output of ``csr_rdata[15]``
       (``model-check-8``)
   * - SLVT share
     - 2.7% at the top (2,431 of 91,610 cells), 0.2% in the partition
     - 2.7% at the top (2,467 of 91,563), 0.2% in the partition
       (``top-scan-8``)
   * - ``make cut-check``
     - 17 endpoints, -18.6 ps, pass (``top-cut-5``)
     - 17 endpoints, -19.2 ps, pass (``top-cut-6``)
   * - scan chains and shift, floorplan checks
     - pass (``top-scan-7``)
     - pass (``top-scan-8``)
   * - ``make gated-timing``
     - 3,638 of 3,638 pins, hold +8.6 ps
     - the same, on ``part-signoff-13``'s netlist

What is left
------------

The two hold misses are scan inputs whose capture registers sit on
``clkbuf_leaf_353_clk``, a sink of ``clknet_6_58_0_clk``. The seven moved
buffers raised that net's load from 8 to 15 sinks, and its leaf arrives
later than the hold sessions read it on their estimate. Each path has one
hold buffer, already of the slowest flavor, so the swap could not slow it;
a second buffer needs a new route. The slew pins come from the port move:
two AXI4-Lite inputs' first buffers now drive about 152 um to the next
buffer, and the slow session timed those nets on placement estimates and
did not split them. Both need one more round or a scripted stage with a
route; neither was run.
