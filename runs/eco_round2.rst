Second ECO round on rebuild-2
=============================

The sign-off of ``rebuild-2`` (``top-signoff-20``) left slack, clocks and
electrical open at the top. We read each miss on the sign-off's own
extraction with OpenSTA (``top-read-23``, scripts outside the flow, not
sign-off) before changing the flow, and ran a second ECO round on the
first round's routed database (run ``rebuild-2-eco2``, commit 9562b7c).

Causes as read
--------------

.. list-table::
   :header-rows: 1

   * - miss in ``top-signoff-20``
     - cause as read
   * - hold -51.2 ps at FF on 130 endpoints, ``u_link2`` and ``u_link3`` to
       ``u_heap_b/buf_first`` and ``buf_second``
     - The list directory's SRAM stands between ``clkbuf_6_56_0_clk`` and
       its sinks east of it. The net is routed round the SRAM, 142 um of
       wire for a span of 35 um, and its eastern sinks arrive 57 ps after
       its western ones at FF, with 170 to 184 ps of input slew. The first
       round's split hung two group buffers on that net, so the net had no
       wires in the hold sessions and was timed there on a placement
       estimate without the detour. The capture clock of the heap
       registers then came 130 ps after the launching ``u_link`` registers.
   * - setup -42.9 ps at SS on 43 endpoints, ``qry_tdata`` to
       ``u_qry/qwr_data``
     - Each path carries nine ECO hold buffers, put there on a hold miss of
       up to 70 ps in the first round's hold session. On the sign-off
       extraction the same path has +49.8 ps of hold slack at FF, so four
       of the nine are not needed.
   * - hold -17.3 ps at SS on 2 endpoints, ``scan_in[20]`` and
       ``scan_in[21]`` to SI of ``u_csr/jobs_done``
     - The capture clock grows 80 ps more than the data from FF to SS. The
       hold sessions time FF alone, where these pass.
   * - 62 slew pins at SS, worst 351.6 ps
     - Two nets: ``u_heap_b/u_ram/_207_`` (an INVx5 driving 115 loads) and
       ``u_heap_a/net19368`` (a BUFx3 driving 83 um). Both drivers had less
       than 50 ps of setup slack, so the slew split left them alone.
   * - port-register skew 45.0 ps at SS in capture against 41.7 ps
     - The AXI4-Lite port registers in test mode sit at +8.5 ps against the
       top registers' mean at SS. Against the mean of the registers on port
       paths, they pass at SS when moved 4 to 20 ps earlier, and at FF,
       where the test branch moves about half as far, up to about 12 ps
       earlier.

The readings are ``top-read-23``: OpenSTA in the flow's environment on
``rebuild-2``'s final database with the sign-off's SPEF of each corner, in
one session a corner, with scripts kept outside the repository.

Changes
-------

Commit 9562b7c:

- ``TOP_ECO_ROUNDS`` is 2. The second round starts from the first round's
  route and splits no clock net (``eco_clock.tcl``), so its hold sessions
  time every clock net on its routed wire.
- The record sessions at SS write each endpoint under the hold margin at
  SS, and the hold sessions give such an endpoint a chain sized by the
  buffer's delay at SS (``eco_record.tcl``, ``eco_hold.tcl``).
- A net that the slew split leaves alone for its driver's setup slack gets
  a stronger driver of the same family (``eco_slow.tcl``).
- The test branch is aimed at -3 ps against the top registers' mean in the
  second round, +23 ps in the first (``ECO_TEST_BRANCH_AIM``), and its
  threshold swaps may also take the LVT flavor.

The last three act from the second round on, so that the first round runs
as ``rebuild-2`` ran it, and a build from an empty ``build/`` repeats this
layout.

Commit f7a2a4c adds a stage after the last round (``make top-eco-swap``):
four sessions at FF, one a mode, record the hold slack of every cell output
and endpoint on the last round's routed extraction
(``eco_swap_record.tcl``), and one session at SS on the capture mode's
constraints swaps cells on the setup paths that still fail to SLVT, from the
endpoint backwards, while each swap's cost at FF fits the hold slack of its
own output and of every pin after it on the path, and slows cells on hold
misses at FF by one flavor while setup at SS holds (``eco_swap.tcl``). A swap
keeps every wire, so the result needs no new route and becomes
``5_route.odb``.

Runs
----

The second round and the swap ran on ``rebuild-2``'s database at the
Makefile's twelve flow threads. The partition was not built again; the
flow's make merged its GDS again, so its sign-off ran again on the new GDS
(``part-signoff-11``, SIGNOFF PASS, 28 pass, the same figures as
``part-signoff-10``).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - second round, clock session
     - test branch rest -11.5 ps: its first buffer back to LVT, -15.2 ps;
       41 endpoints under 0 ps at SS, 250 hold buffers on their worst paths
       taken out; no clock net split
   * - second round, slow session
     - 53 nets over the slew target, 50 split, 3 left by the guard, all 3
       with a stronger driver; setup -8.2 ps at SS on the ECO's estimates
   * - second round, hold sessions
     - 611 buffers in func, 159 in bist, 61 in shift, 4 in capture; 34 to
       36 endpoints under the hold margin at SS in each mode's record
   * - second round, trim and route
     - 9 buffers taken out; 3,226 nets on new guides, detailed route in
       50 min with 0 violations (``top-eco-21``)
   * - its final stage and sign-off
     - ``top-final-18``; ``top-signoff-21``, stopped once the swap was ready,
       with 20 checks judged: setup -48.2 ps at SS on 40 endpoints in func
       and bist (``qry_tdata[173]``), hold -0.4 ps at FF on one endpoint
       (``u_csr/csr_rdata[14]``), 2 slew pins (432.0 ps at ``place19956/A``,
       a BUFx5 driving 258 um); the other 18 checks passed
   * - swap (``top-eco-22``)
     - hold at FF before it: -0.4 ps in func and bist, +6.1 ps in shift and
       capture; a hold buffer's swap costs 2.5 ps at FF at the median, 4.5
       ps at the 95th percentile; 51 endpoints under 5 ps at SS, 95 cells
       swapped to SLVT, 44 endpoints then meet setup and 7 do not; one cell
       on the hold miss slowed
   * - its final stage
     - ``top-final-19``, 15 min: the flow's ``finish`` target on the swap's
       result, run by hand, since ``make top-final`` would also have merged
       the partition's GDS again and called for a third partition sign-off

Sign-off and the own checks
---------------------------

``signoff run`` with ``--record`` at both levels, then the own checks, on
the final databases (``top-final-19``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-2`` (``top-signoff-20``)
     - ``rebuild-2-eco2`` (``top-signoff-22``)
   * - verdict
     - SIGNOFF FAIL, 24 pass
     - SIGNOFF FAIL, 24 pass; failed: clocks (only its pending row, which
       nothing failed under), levels (see below); open: slack,
       electrical, exceptions
   * - setup at SS
     - -42.9 ps, 43 endpoints
     - -33.0 ps, 7 endpoints, TNS -0.095 ns, in func, bist and capture;
       shift +1389.5 ps
   * - hold
     - -51.2 ps at FF on 130, -30.7 ps at TT, -17.3 ps at SS
     - +0.07 ps at FF, +8.0 ps at TT, +13.3 ps at SS, every mode
   * - port-register skew
     - 45.0 ps at SS in capture, limit 41.7 ps
     - 36.0 ps at SS, 32.6 ps at FF, every mode passes
   * - slew pins over 320 ps
     - 62 at SS, worst 351.6 ps
     - 2 at every corner, one net, 432.0 ps at SS
   * - clock pin slew at TT
     - passes
     - 42.6 ps, passes
   * - IR drop
     - passes
     - 1.27% VDD, 1.51% VSS
   * - DRC, LVS, equivalence, gate simulation
     - pass
     - pass, 0 DRC violations
   * - ``exceptions``
     - 1 of 25 match no path (tool row)
     - the same, constraints line 203
   * - flat timing (``top-flat-11``)
     - setup -46.1 ps, hold -51.2 ps, skew up to 132.7 ps
     - setup -33.0 ps, hold passes (+0.1 ps at FF), skew 126.4 ps at SS
       in func and bist, 147.5 ps in shift and capture, 115.6 to 133.0 ps
       at FF; latest core sink 592.0 ps
   * - ``make model-check`` (``model-check-7``)
     - fails at SS, TT and FF
     - 21, 12 and 3 of 2,208 arcs beyond 10 ps, worst +17.7 ps at
       ``csr_wdata[16]`` hold
   * - ``make cut-check`` (``top-cut-5``)
     - passes
     - passes: 17 named endpoints down to -18.6 ps, all launched by lockup
       latches, no crossing left
   * - scan chains and shift, floorplan (``top-scan-7``)
     - pass
     - pass: 8 chains of 388 or 389, 32 of 741 or 742
   * - ``make gated-timing`` (``part-signoff-12``'s netlist)
     - 3,638 of 3,638 pins, hold +8.6 ps
     - the same

``levels`` failed because the top's run started at 17:55:35 and read the
partition's GDS nine seconds before ``make views`` merged that GDS again
(its ``finish`` target runs the merge on every call); the partition's own
run ``part-signoff-12`` started after it and judged the new file. A run of
``levels`` and ``clocks`` alone on the same layout, with the ``clocks``
pending row removed (``top-signoff-23``, ``--only levels,clocks``, its own
``--out``), passes both: 38 of 38 clock items and the partition's GDS
judged by ``part-signoff-12``.

What is left
------------

The seven setup misses launch at ``u_link3/cand_b_valid``, which sits on
the first round's group buffer east of the list directory's SRAM. That
buffer's feed net is routed round the SRAM, so the registers there are
clocked about 70 ps late at SS, and the paths into ``u_heap_b/buf_second``
share the hold chains that the ``cand_b_data`` paths from ``u_link2`` and
``u_link3`` need at FF. The swap met its hold budget there before it met
setup. Closing them needs the feed net itself changed: a repeater on the
west side of the SRAM, or the group buffers moved west of it, so that the
long wire lies behind a buffer, and then a new route. The slew net needs a
stronger driver, which also needs a new route. Neither was run.
