Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan gave cases S1 to S5. The plan and the interface note carry every fix
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - k = 256, every entry passing: sifting inserts of 12 cycles fill the
       512 ring entries after about 1,400 cycles and the channel is throttled
       to 4,000 cycles per 1000 entry slots. The rankers have the same
       problem.
     - blocker
     - Append four to a row until the heap holds k, build once, then
       replace-root inserts. Rankers alike; the centroid phase may stall.
     - bench runs ``workload`` and ``allpass``
       (``FIGURE scan_cycles_per_kentry``, stall count)
   * - R2
     - k = 2, heap {1,000 (ID 5), 5,000 (ID 70)}; one group queues ID 100 at
       4,000 and ID 101 at 3,000. Plain root replacement leaves {1,000,
       4,000} in one arbitration order.
     - major
     - The heap re-compares each candidate with its root by (distance, ID)
       and drops it unless strictly smaller.
     - bench run ``stale``; heap unit test in both arbitration orders
   * - R3
     - k = 1, last list of 8 entries, only entry 5 passes. The drain starts
       before the entry reaches the ring.
     - major
     - Per-transfer reports after the last candidate is in the ring; the list
       phase ends on the controller's last decision, then empty rings and
       idle heaps.
     - bench run ``stale``
   * - R4
     - Counts: list n+1's first header counted before list n's last entry,
       so timing changes the descriptor sequence. Duplicates: two identical
       queries fetch list 7 twice.
     - major
     - Counts per transfer at the filter (P6), decisions from totals through the ended
       list; each pick consumed in both rankings before its descriptor is
       issued.
     - bench run ``expand`` (gapped and back-to-back timing, identical
       queries)
   * - R5
     - Both resets fall and rise together. The divider is held by the core
       reset, so ``lite_clk`` stops and the AXI4-Lite side never leaves
       reset cleanly.
     - major
     - The divider is cleared in the first cycle of a core reset only; the
       AXI4-Lite side leaves reset two ``lite_clk`` edges after the later
       reset.
     - bench run ``resets``; Icarus four-state run
   * - R6
     - A 10-entry list with ``chn_tlast`` on beat 23 misframes every later
       group. A core reset with two descriptors outstanding leaves up to
       36,864 beats owed.
     - major
     - Check ``chn_tlast`` against the count on every transfer, close at it,
       set ``TLAST``; after a core reset drop beats until ``chn_idle``.
     - bench run ``tlast``
   * - R7
     - ``csr_phase`` as a ``lite_clk`` register leaves 0.3 ps at the
       intermediate core edge while STA shows +700 ps.
     - major
     - ``csr_phase`` is a ``clk`` register with a 417 ps budget on ``clk``.
     - functional-mode STA of ``csr_phase``; bench AXI4-Lite master locked
       to it with the full external delay (run ``csr``)
   * - R8
     - P2 sized to 690 ps between SDFHx1 flops arrives at 826 ps against
       772 ps required.
     - major
     - About 640 ps of logic a stage inside a level and about 500 ps across
       the partition boundary, registered on both sides.
     - placement of ``ivf_part`` at SS with 5% derates; P2, adder-tree and
       boundary endpoints in the run record
   * - R9
     - Not shown as a failure: checkerboard bumps put each rail's bumps
       70.7 um apart, which may double the top's drop.
     - risk
     - Measure the top's 1.8% share at the first power figure; a miss is
       answered in the M8 and M9 mesh.
     - first ``ir`` check at the top with the bumps as ``power.sources``
       (not run yet)
   * - S1
     - 128 lists in both rankings, nprobe = 8 each, disjoint nearest lists.
       Fetches served in turn count for both queries, so each query reads
       only its four nearest lists.
     - major
     - A query wants a list while one of its own nearest nprobe ranks is
       unconsumed; shared lists are still fetched once.
     - bench run ``expand``; model self-test
   * - S2
     - Two lists of 4,000 entries outstanding at a core reset. The second
       old transfer arrives after a new descriptor has been issued and is
       taken as its answer.
     - major
     - Input ``chn_idle``. After a core reset the engine drops every beat
       and holds ``dsc_valid`` low until ``chn_idle`` has been seen high.
     - bench run ``tlast``
   * - S3
     - nprobe = 1, k = 10 and the nearest list of each query is empty. The
       rule gives 0 < 0 and the job returns nothing or hangs.
     - major
     - S = 0 wants a list while ranked lists remain; an empty entry is
       consumed and the decision is taken again at once.
     - bench run ``expand``; model self-test
   * - S4
     - k = 256, random order, every entry passing: with 12-cycle inserts the
       backlog peaks near 578 against 512 ring entries.
     - major
     - Inserts of two cycles a level (eight at k = 256) by overlapping each
       level's write with the next level's read.
     - bench run ``allpass``: 2250.0 cycles per 1000 entry slots with no
       stall cycle; heap unit runs measure 6.8 cycles an insert
   * - S5
     - A core reset after five beats of a job. The NoC continues with beat
       six, which the parser takes as the start of a new job.
     - major
     - Check ``qry_tlast`` against the fixed beat count; on a mismatch
       discard through ``qry_tlast``, free the slot, set ``JOB_LENGTH``.
     - bench run ``tlast``

The heap's restructure after the RTL freeze (plan, Top units) was reviewed
the same way. About 2,000 randomized
unit runs (k from 0 to 256, heavy ties, filtered and unfiltered, candidates
during the build) gave the right results and a k-th distance that never fell
below the true one. One case failed:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - k = 4, every entry passing, distances strictly descending: each
       insert ends at the root, the root write blocks the next insert for a
       cycle, and inserts fall to one in three cycles against 4/9 offered.
       The channel is throttled to 2,670 cycles per 1000 entry slots.
     - minor
     - In the cycle the root is written, compare the waiting candidate with
       the value moving down and the top row, which gives its compare with
       the new root.
     - bench run ``limits`` (``FIGURE small_k4_cycles_per_kentry`` and
       ``small_k1``, stall counts)

The changes for the top's placed timing (plan, RTL freeze) were reviewed the
same way. The review checked the rankers' new pop choice against the old
arbiter in every cycle of 927,531 with a request, ran 400 unit tables of up to
600 centroids (random, all inserts, all drops, heavy ties) through the
rankers and checked each ranking against a sorted reference, and ran the heap
with credit loops of 2 to 4 cycles, k from 0 to 260 and random output
back-pressure. All of them matched. Its unit benches are not part of the
repository. Two faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H2
     - The ranker uses ``x_load`` before it declares it. Verilator takes the
       file, so the bench passed, but the synthesis front end (slang) and
       Icarus stop on it, so the change could not be synthesized.
     - blocker
     - Declare ``x_load`` with the other candidate registers.
     - ``make xcheck``, top synthesis
   * - H3
     - The plan's register count and freeze section and the run records did
       not describe the change.
     - minor
     - The plan and the run record "Top placement on the final RTL" now do.
     - this review

A second review took the later changes: compares as modules, a reset
register for each unit, the registered job offer, the heap's pop choice
without the buffer counts and its node selects set a cycle ahead. It proved
the old and new pop choice equal by induction on a miter, ran the old and new
heap side by side for 9.3 million cycles and the old and new job offer for
3 million, with every output equal in every cycle, and found one fault. Its
proof and benches are not part of the repository either.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H4
     - The interface's new reset latency did not match the design under
       SCAN_MODE, and gave a release figure lower than the design holds.
     - minor
     - The interface gives the figures as sampled at rising edges (low from
       the fifth edge, the fourth under SCAN_MODE, and at four edges after
       release, two under SCAN_MODE), and the bench checks exactly those.
     - bench runs ``resets``, ``tlast``, ``tap_bist``

The first full pass, from the RTL to the routed databases, was read the same
way. Its findings F1 to F6 are listed below. For F1 and F4 the old RTL's
failures were recorded before each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - BIST run to done with a stuck-at in macro 6, then a core reset of 100
       cycles. The sequencers' results clear a few cycles after ``rst_n``
       falls, while the TAP's synchronized done reads 1 for two more TCK
       edges: MBIST_STATUS captured 1 and 2 TCK cycles into the reset read
       done set with every other bit 0.
     - major
     - The TAP reads ``bist_result``, clk registers loaded only while
       ``bist_done`` and ``bist_ack`` (the TAP's synchronized done returned
       through ``u_bist_ack_sync``) are both low. ``bist_done`` rises only
       while ``bist_ack`` is low and falls only while it is high, a core
       reset included. A capture reads the old results with done, or zeros.
     - bench run ``bist_fault`` (a capture in each of TCK cycles 0 to 5
       around the reset, each after its own run)
   * - F4
     - In zero-delay simulation ``lite_clk`` rises after the divider flop has
       taken its value, so ``lite_clk`` registers took ``STATUS``, the
       directory's answer and the core reset as the core changed them at
       the same edge. A directed bench of ``csr_regs`` showed 40 of 40
       ``STATUS`` reads and 20 ``DIR_READ_COUNT`` answers taken at the edge
       that made them, and ``dir_tgl`` cleared at the edge of the reset, in
       Verilator and in Icarus.
     - minor
     - ``csr_regs`` copies every core value that the lite side reads at the
       clk edges between ``lite_clk`` edges (every edge, and the reset
       direct, under SCAN_MODE), so none changes at a ``lite_clk`` edge. The
       clock cells are unchanged. The two clocks cannot act in one delta in
       RTL: the divider flop's model changes with a nonblocking assignment,
       and RTL may not branch on the tool.
     - ``make -f tb/bench.mk race`` (Verilator and Icarus); bench runs
       ``csr`` and ``resets``
   * - F6
     - The partition's surviving mutant ``u_filter.held_empty`` inverted,
       which also feeds its own hold path.
     - minor
     - No port can show it. The mutated flag toggles while it holds, so it
       is right at even distances from its load. It loads at ``end_p1`` and
       is read only at ``end_p5`` (``entry_done``), four cycles later
       through an unconditional shift, and the next load is nine or more
       cycles later, so every output is unchanged in every cycle.
     - README's weakness list
   * - F2
     - The top's clock gates were removed after its first tree runs with no
       review. Synthesis of the current RTL gives 62,388 cells with gates
       and 74,557 without; the plan carried neither the cost nor the cause.
     - minor
     - A review of the change against the requirements and the plan found
       no requirement that forbids or demands gating at the top, an
       estimated 6 to 13 mW of clock power at TT that gating would save,
       and the cause: x1 gates of 55 flops each, with about 500 ps of slew,
       which the tree builder padded around. The top stays ungated and the
       plan (Clock trees) records the cost, the cause and the structure a
       gated top would need.
     - synthesis of the current RTL with and without gates; the plan's
       Clock trees section
   * - F3
     - The flow gives every scan input six core cycles of setup and bounds
       ``scan_en`` to 5 ns, with ``scan_en`` and ``test_mode`` free, but
       nothing required the tester to keep to that. A shift at 1.2 GHz, or
       ``scan_en`` falling half a shift cycle before a capture pulse, would
       use paths that were repaired for 5 ns only.
     - minor
     - The interface note gives the tester's two rules for ``scan_en``
       (Scan test). The exceptions are kept, and each names the assertion
       behind it in the constraints and the plan (Timing exceptions).
     - ``scan_en_check`` in ``make scan-shift`` on the final netlists of
       ``part-route-1`` and ``top-route-3``, seen to fail on a shift at
       1.2 GHz and on a ``scan_en`` change at a falling edge; the engine
       testbench's check that ``scan_en`` is low at every core edge, in all
       12 runs, seen to fail with ``scan_en`` raised for one cycle
   * - F5
     - The units' reset registers are scan flops, so in capture each unit
       takes a shifted reset, while the plan held every reset inactive in
       the scan modes.
     - minor
     - The port resets are held inactive by the tester and the
       synchronizers' bypass. The reset registers of the units and
       partitions stay ordinary scan registers, which is sound because every
       reset that they drive is synchronous. The constraints and the scan
       insertion settings already agreed and are unchanged.
     - reading of the RTL (only the TAP's registers reset asynchronously);
       ``make scan-shift`` on the final netlists of ``part-route-1`` and
       ``top-route-3``, whose chains pass through the reset registers with
       the port resets high. Capture with a unit reset set by the pattern is
       not simulated.

The second full pass on the current RTL added three findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F7
     - In ``capture`` the AXI4-Lite side runs on ``clk`` with 40% of the
       core period outside, and a write was performed at the edge that took
       its last channel, so ``csr_awaddr`` reached ``DIR_INDEX`` and the
       other registers through the address decode: -353.1 ps on 264
       endpoints at SS (``top-signoff-2``).
     - major
     - A write is performed one ``lite_clk`` edge later from the registered
       channel copies, and a read taken at the same edge as a write's last
       channel waits for it, so the ordering rule of the interface note
       holds. Writes take one more edge (interface, AXI4-Lite registers).
     - bench run ``csr`` with a ``DIR_INDEX`` write and a directory read at
       one edge, seen to fail with the read first; capture timing of
       ``top-signoff-3``
   * - F8
     - Gate simulation from a random start failed in the first core reset
       with the AXI4-Lite ports answering. The bench's clock starts high, so
       its AXI4-Lite master counted the falling edge at time 0 with
       ``csr_phase`` still at its random value and checked the ports one
       ``lite_clk`` edge early. The design cleared them in time.
     - minor
     - The master reads ``csr_phase`` from the first rising ``clk`` edge,
       and the interface note says that ``csr_phase`` is valid from there.
     - ``make -f tb/bench.mk bench-start`` (``csr`` from all ones and 40
       seeds), 2 of 41 failing before the fix; gate runs of sign-off
   * - F9
     - The flow repaired hold with both corners loaded, where the divided
       and muxed clocks take the slow corner's latency at the fast corner
       too. It put 20 buffers on ``scan_in[1]``, where sign-off read 143 to
       164 ps of spare hold at FF and a setup miss of 94.6 ps in ``func``.
     - minor
     - The flow's stages repair setup only. Hold is repaired after global
       routing with the fast corner alone, and a step with the slow corner
       alone takes out the hold buffers that cost setup at SS. The routed
       ECO repairs hold with the fast corner alone in each sign-off mode.
     - run records "Top clock through the channel, and hold with the fast
       corner alone" and "Timing ECO on the routed top"

The timing ECO of the routed top added one finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F10
     - The job parser decoded ``qry_tvalid`` and ``qry_tlast`` straight from
       the ports into the query store's row and state registers. Behind the
       port budget of 458 ps those paths had no hold window at the top.
       With derates, their registers' clock came 44 ps before the port
       reference at SS and 64 ps after it at FF, so the hold buffers that
       FF asked for broke setup at SS. After one ECO round the worst
       setup was ``qry_tlast`` into ``u_qry/row_addr[5]`` (-59.4 ps at SS,
       four hold buffers on the path, ``top-signoff-9``).
     - major
     - The ports feed only registers (``beat_data``, the taken flag and the
       last flag), and a beat is parsed in the cycle after it is taken.
       ``qry_tready`` is low in that cycle, so each beat takes at least two
       cycles. The NoC rules of the interface note are unchanged.
     - the 12 bench runs and sign-off's mutants (``rtl-qry-1``); the top on
       the new RTL to the hold trim (``top-qry-1``), with no setup miss
       behind the NoC ports; routed and signed off in ``release-2``
       (``top-signoff-14``), with no setup or hold miss at a NoC job port
