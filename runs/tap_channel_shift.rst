TAP mode edge, channel drop bound and shift checks behind the clock gates
=========================================================================

Three faults were found by running the engine at its ports and by reading
the constraints. Two are RTL changes and one a constraint change, and all
three go into one new layout of the top (run ``rebuild-2``). The partition's
RTL did not change, so its layout is that of ``rebuild-1``.

TAP modes one edge late
-----------------------

``jtag_tap`` loaded ``ir`` at the rising TCK edge that leaves Update-IR, or
at the rising edge after Test-Logic-Reset was entered, and registered
``test_mode_q`` and ``bist_mode_q`` from ``ir`` at the rising edge after
that. A mode therefore changed only at the second rising edge, and never
while TCK was parked at 0 in Run-Test/Idle or Test-Logic-Reset, which
IEEE 1149.1 allows indefinitely. With TCK parked after MBIST_RUN the BIST
never started, and after leaving SCAN_MODE by IDCODE or by a TMS reset the
AXI4-Lite registers stayed on ``clk`` and the reset synchronizers stayed
bypassed.

We load the instruction and both mode registers at the falling TCK edge in
Update-IR from the shifted instruction, and restore them at the falling edge
in Test-Logic-Reset (commit 57f554b). The mode registers are still TCK
registers behind ``u_test_mode_buf`` and ``u_bist_mode_buf``, where the
constraints set case analysis, so the constraints of ``test_mode`` and
``bist_mode`` hold for them unchanged.

The ``tap_bist`` run gained three cases with TCK parked (driver tasks
``park_tck`` and ``start_tck``). On the earlier ``jtag_tap.sv`` each fails
with its own message:

.. code-block:: text

   BENCH FAIL cycle 26020: SCAN_MODE left by IDCODE with TCK parked: port active in core reset: chn_tready 1 qry_tready 1 dsc_valid 0 res_tvalid 0
   BENCH FAIL cycle 31084: SCAN_MODE left by Test-Logic-Reset with TCK parked: port active in core reset: chn_tready 1 qry_tready 1 dsc_valid 0 res_tvalid 0
   BENCH FAIL cycle 64291: MBIST_STATUS after MBIST_RUN with TCK parked: not all macros done (0000000000000000000000000000000000000000000)

The partition's sign-off on the new RTL (``part-signoff-8``) then failed
gate simulation in the ``resets`` run from seed 1, at both netlists. That
run starts from the start state with ``jtag_trst_n`` low from time 0. When
the random start of ``jtag_trst_n`` was already 0, the simulator saw no
falling edge, so the asynchronous clear did not act on the registers of
the falling TCK edge until their first clock edge at 43.7 ns, after the
core reset had ended. ``bist_mode`` kept a start value of 1 that long, the
sequencers started, and they ran through the first jobs. In silicon the
clear acts on the level. The TAP driver now lets TRST fall just after
time 0 (commit 3078b1e), and every run passes from all ones and from
seeds 1 to 3 (``resets``, ``tap_bist``, ``tlast``, ``csr`` and
``workload`` also from seeds 4 and 5).

Channel drop without a bound
----------------------------

``chn_ingress`` started dropping at the counted end of a transfer that
lacked ``chn_tlast`` and stopped only after the next beat that carried
``chn_tlast``. With no extra beats, that was the whole next transfer, every
later transfer was framed against the descriptor before it, and the last
descriptor waited for beats that never came: ``STATUS`` stayed at 0x115.

Once the registered ``chn_idle`` shows that the controller owes no beat and
no beat waits at the input, a transfer that is still open is now filled with
empty entries to the end of its current group and closed, ``TLAST`` is set
and a drop ends (``starved``). The interface note's Channel entries section
states the rule and what it needs of ``chn_idle``: low at the first ``clk``
edge after the edge that takes a descriptor, until every owed beat is
taken.

The ``tlast`` run now serves case 1 of ``tests/cases/tlast.hex`` (six lists
of 8 entries, one job fetching all six) with ``chn_tlast`` missing on the
first list transfer, once with the controller idle before the next
descriptor and once at a controller latency of 120 cycles, so that the next
transfer is already owed. The job must end within 6,000 cycles with
``EVENT`` exactly ``TLAST`` and ``JOB_DONE`` and results that match the
reference model, and a clean job follows. On the earlier ``chn_ingress.sv``:

.. code-block:: text

   BENCH FAIL cycle 18385: tlast, missing chn_tlast at latency 0: job hung, not done after 6000 cycles with 0 descriptors and 6 result beats expected, STATUS 0x115

At latency 120 the drop takes the second transfer whole, whose descriptor
is then closed as empty, so that job scores five of its six lists. The case
is built so that only the first list can reach the results, because the
reference model does not follow the channel's timing across transfers. The
bench does not check which later lists are scored.

Shift checks behind the clock gates
-----------------------------------

In ``shift`` both constraint files set case analysis 1 on the ``scan_en``
port, which also drives the SE pin of each of the partition's 18 clock
gates. With the kit's Liberty, OpenSTA passes no clock edge through a clock
gate whose SE is held at 1, so the registers behind the gates had no setup
or hold check in the views ``ivf_part_shift.sdc`` and
``ivf_engine_shift.sdc``. The constraints now hold SE at 1 on the scan
flops' SE pins alone (commit 57f554b), and the flat timing script's own
form of this went.

The sign-off command's timing reads a copy of the kit's sequential Liberty
without the ``when`` condition on the clock gates' clock arcs, so its shift
reports did time these registers before the change too: the worst hold at
FF in ``shift`` is +8.6 ps at ``u_store/term_low[52]`` in ``rebuild-1``'s
partition sign-off and in ``part-signoff-8``. The change matters for the
views and for any timer that reads the kit's Liberty as it is.

``make gated-timing`` (``flow/gated_timing.tcl``) follows each clock gate's
output through the tree to the registers' clock pins and times their D and
SI pins in ``shift`` at FF with the kit's Liberty, and fails if any pin has
no check. On the netlist and FF parasitics of ``part-signoff-8``
(``rebuild-1``'s partition), the earlier form through
``make gated-timing-bad`` and the new one through ``make gated-timing``:

.. list-table::
   :header-rows: 1

   * - constraints
     - gated registers
     - D and SI pins timed for hold
     - worst hold at FF
     - worst setup at FF
   * - ``scan_en`` port held at 1 (before)
     - 1,819 behind 18 gates
     - 0 of 3,638
     - none
     - none
   * - scan flops' SE held at 1
     - 1,819 behind 18 gates
     - 3,638 of 3,638
     - +8.6 ps (``u_store/term_low[52]`` SI)
     - +1837.2 ps

``make gated-timing-bad`` writes the earlier form with the edit in
``tests/cases/gated_port.sed`` and passes only when the check fails on it.
At the top, ``scan_en`` now also reaches the partitions' ``scan_en`` pins
in ``shift``, whose Liberty arcs are timed there. An OpenSTA reading of
``rebuild-1``'s routed top with the new constraints (``top-read-21``, the
flow's extraction, not sign-off) found no setup or hold miss at FF in
``shift``.

Partition sign-off
------------------

With the TAP driver's TRST edge and the new ``tap_bist`` and ``tlast``
cases, the partition's sign-off on ``rebuild-1``'s layout and the new
constraints gives SIGNOFF PASS, 29 checks (``part-signoff-9``): setup
+27.5 ps at SS and hold +8.6 ps at FF, as in release 1.2, and shift hold
at FF +8.6 ps. ``make gated-timing`` on its netlist and FF parasitics gives
the figures of the table above. The engine's function checks (design,
bench, coverage, mutants) pass on the new RTL and bench, with one control
mutant surviving in the ranker's pending-write reset, which the README
lists. The four-state check and the race bench pass, and the early checks
at both levels pass on the partition's placement and the top's synthesis of
``rebuild-2``.

The top's new layout
--------------------

``make signoff SIGNOFF_THREADS=8`` on commit 57f554b (run ``rebuild-2``)
built the top from synthesis to GDS in 4 h 15 min, at the Makefile's twelve
flow threads, beside the partition's sign-offs and the benches. The
partition's results of ``rebuild-1`` were kept with their file times moved
after the checkout, since the partition's RTL and the parts of its
constraints that the flow reads (mode ``flow``) are unchanged; the flow's
make then only merged its GDS again. Later commits change the bench, the
documents and the own checks, none of them an input of the top's flow.

.. list-table::
   :header-rows: 1

   * - stage
     - ``rebuild-2``
   * - synthesis to detailed placement
     - 20 min, 73,353 cells after synthesis
   * - clock tree
     - 18 min
   * - global route with setup repair and retune
     - 25 min, no overflow
   * - first detailed route
     - 55 min, 0 violations, peak 33.2 GB
   * - ECO sessions
     - test branch +1 buffer and one R swap, 6.5 ps short of its aim;
       218 nets over the slew target, 209 split, 9 left by the guard;
       setup at SS +18.9 ps on the ECO's estimates; 1,306 hold buffers in
       func and 38 in capture; the trim found no setup miss to undo
   * - ECO global and detailed route
     - 6,682 nets on new guides, 0 violations
   * - final stage
     - 13 min

Our own OpenSTA reading of the final database (``top-read-22``, the flow's
extraction and ``qeval``, not sign-off) is worse than the ECO's estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-read-22``
   * - setup at SS
     - -43.3 ps in capture, -42.9 ps in func, 46 and 43 endpoints, at
       ``u_qry/qwr_data`` from ``qry_tdata``; shift passes
   * - hold at FF
     - -51.2 ps on 130 endpoints in func, capture and shift, at
       ``u_heap_b/buf_first`` from ``u_link2`` and ``u_link3``
   * - data slew at SS
     - 62 pins over 320 ps, worst 351.6 ps at ``u_heap_b/u_ram``
   * - top clock sinks at SS
     - 459.3 to 592.0 ps, mean of the top registers 493.9 ps
   * - ``u_csr`` against the top mean in capture
     - -34.6 to +47.8 ps at SS, -39.9 to +28.3 ps at FF

The hold misses sit behind one of the ECO's new clock groups:

.. code-block:: text

   12   67.1   22.4   64.6  324.6 ^ clkbuf_6_56_0_clk/Y (BUFx16f_ASAP7_75t_SL)
    6    5.1   16.6   77.4  402.0 ^ eco_clock_r1_group_2/Y (BUFx16f_ASAP7_75t_SL)
                16.6    0.7  402.7 ^ u_heap_b/buf_first[114]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -51.2   slack (VIOLATED)

The group buffer moved six far ``u_heap_b`` sinks off a leaf net and now
hangs 130 ps after their launching ``u_link2`` registers at FF, where the
ECO's hold step had timed the group on estimates. The port misses come
from eight hold buffers (``eco_hold_r1_func_7`` to ``_13`` and one of
``bist``) that the ECO put on the ``qry_tdata`` input paths, which the
routed wires then made 100 ps long. Both are for a second, scripted ECO on
the routed database: size the group's feed and buffer against its
launching registers, and trim hold buffers on the port paths against their
routed setup slack.

.. figure:: ivf_engine_rebuild2.png
   :alt: The routed engine of rebuild-2, drawn by flow/layout_picture.py
         from its final database: the four partitions along the north edge,
         the heaps and rankers at the centre and the list directory on the
         south edge east of centre

Sign-off of rebuild-2
---------------------

To have the top's result sooner, we stopped ``make signoff`` once it had
written the views and ran the top's sign-off (``--record -j 10``) beside
the partition's (``--record -j 4``), then ``make final-checks``. The order
cost the top its ``levels`` check: the top's run started before the
partition's own run on the same GDS had finished, so it reads "no run of
its own has judged this GDS". ``make signoff`` runs the partition first.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition (``part-signoff-10``)
     - SIGNOFF PASS, 28 pass
   * - top (``top-signoff-20``)
     - SIGNOFF FAIL, 24 pass; ``levels`` fails as above
   * - slack
     - setup -42.9 ps at SS in func (43 endpoints, ``qry_tdata[173]`` to
       ``u_qry/qwr_data[173]``), hold -51.2 ps at FF behind
       ``eco_clock_r1_group_2``, hold -17.3 ps at SS from ``scan_in[21]``
   * - clocks
     - port-register skew in capture at SS 45.0 ps against 41.7 ps
       (``u_csr/w_data_q[15]`` late), 52 of 1,064 port registers
   * - electrical
     - 62 slew pins at SS, worst 351.6 ps at ``u_heap_b/u_ram``
   * - exceptions
     - tried again: 1 of 25 exceptions still matches no path, the hold cut
       of constraints line 203, so the ``tool:`` row stands
   * - ``make flat-timing``
     - fails: setup -46.1 ps at SS, hold -51.2 ps at FF, skew 116.0 to
       132.7 ps
   * - ``make cut-check``, ``make gated-timing``, scan shift
     - pass
   * - ``make model-check``
     - fails at SS, TT and FF
