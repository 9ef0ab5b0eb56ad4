# Kolding-IVFscan

Kolding-IVFscan is the filtered IVF scan engine of one HBM3E channel of a
vector search accelerator, in ASAP7 at 1.2 GHz. It takes a query pair from
the NoC, ranks the index's centroids for both queries, fetches the nearest
lists by descriptor, scores every entry against both queries in four
identical hardened partitions and returns each query's k nearest entries that
pass its attribute terms. It has full scan, an IEEE 1149.1 TAP and at-speed
March C- BIST over its 13 SRAMs.

![Routed engine of release 1.2 (`release-3`): the four partitions along the north edge, the heaps and rankers at the centre, the list directory on the south edge east of centre; cells are coloured by threshold voltage](runs/ivf_engine_release3.png)

The engine is **not signed off**. Since release 1.2 (commit b9641cf, run
`release-3`) the TAP's instruction and modes change at the falling TCK
edge, as IEEE 1149.1 asks, a drop after a missing `chn_tlast` ends once
`chn_idle` shows that nothing is owed, and the `shift` constraints hold SE
on the scan flops rather than on `scan_en`, so that the registers behind
the partition's clock gates are timed in the hand-off views (run record
"TAP mode edge, channel drop bound and shift checks behind the clock
gates"). The partition's RTL is unchanged, and with the new constraints it
gives SIGNOFF PASS on the layout of `rebuild-1` (`part-signoff-9`, and
`part-signoff-10` in `rebuild-2`). The top's layout of the new RTL is run
`rebuild-2` (`make signoff` from commit 57f554b, run record "TAP mode edge,
channel drop bound and shift checks behind the clock gates"). Its sign-off
(`top-signoff-20`) gives SIGNOFF FAIL: `levels` fails because the top's
sign-off was started by hand before the partition's own run on that GDS had
finished, and slack (setup -42.9 ps at SS on 43 `qry_tdata` port paths,
hold -51.2 ps at FF behind one ECO clock group), clocks (port-register skew
45.0 ps at SS in capture), electrical (62 slew pins at SS, worst 351.6 ps)
and the `exceptions` tool row stay open. The top's figures in the table
below are still those of release 1.2.

## Targets and results

Figures come from `release-3`, on the RTL and constraints of b9641cf: the
sign-off command at both levels
(`part-signoff-7`, `top-signoff-19`), `make flat-timing` (`top-flat-10`),
the floorplan and scan checks (`top-scan-6`), `make cut-check`
(`top-cut-4`) and `make model-check` (`model-check-6`). Setup is at SS
0.63 V 100 C and hold at FF, with 5% derate, 25 ps setup and 8 ps hold
uncertainty and extracted parasitics. Paths through the SRAMs rest on their
typical-only Liberty (10% derate) and are estimates, as is the 1.5 mW
counted for each SRAM.

| target | specification | partition (`part-signoff-6`) | top (`top-signoff-14`, `top-flat-7`) |
|---|---|---|---|
| core clock, setup | 833.3 ps at SS, every mode | +27.5 ps | -53.1 ps in func, bist and capture (30 endpoints, all in the heaps), TNS -0.33 ns; flat -53.1 ps (42 endpoints, 12 of them partition scan inputs) |
| hold | at FF, every mode | +8.6 ps | -0.5 ps at FF on one port path in shift and capture, +0.4 ps in func and bist; TT +10.1 ps, SS +21.5 ps; flat passes |
| insertion delay | 595 ps core, 714 ps `lite_clk` | mean 243 ps inside the partition | 535.6 ps latest core sink, flat (passes); `lite_clk` 468.0 ps (passes) |
| skew | 100 ps | 30 ps | flat at SS passes in every mode (79.4 ps at most), at FF 107.0 ps in shift and capture; port registers pass in func, shift and bist, 50.6 ps in capture at FF against 41.7 ps |
| IR drop | 1.8% top, 0.6% partition (3% a rail in all) | 0.28% | 1.28% VDD, 1.59% VSS (passes) |
| slew | 320 ps data, 60 ps clock | passes | 17 pins over at SS, worst 446.4 ps; clock pins pass (40.5 ps at TT) |
| SLVT share | at most 35% | 0.2% | 2.2% |
| throughput | at most 2250 cycles per 1000 entry slots | 2250.0, no stall | same bench: 2250.0 in the workload and all-pass runs, no stall |
| scan | 32 chains within 2%, lockup latches between trees | 8 chains of 388 or 389 | 32 chains of 741 or 742 (0.13%), shift simulated through every chain of both final netlists |
| BIST | all 13 pass, first failing address | pass and fault runs pass in gate simulation | all 13 pass, and faults in three macro types are reported at their addresses, in gate simulation of the final netlist |
| outline | 2:1, partitions along the north edge, channels at most 12 um | 122.6 x 87.5 um | 524.9 x 262.4 um, channels 10 um |
| cells | 26,000 and 75,000 planned | 25,868 synthesized | 75,778 synthesized, `size` passes |
| power | workload | 17.4 mW | 134.4 mW with each partition's own 17.45 mW, so about 65 mW the top's own (estimate) |
| timing model | arcs within 10 ps of flat timing (integration notes) | the flow's abstract | 7 of 2208 arcs beyond 10 ps at SS (2 at TT, none at FF), worst 13.3 ps on an input hold (`model-check-6`) |
| DRC, LVS | no class beyond a stock block's | pass | pass |

## After release 1.2

The machine that built release 1.2 was replaced, and `build/` started
empty. `make signoff SIGNOFF_THREADS=12` from the empty folder (run
`rebuild-1`, run record "Rebuild with the slew split and the test-branch
trim") ran each stage 1.6 times as long as before, about 9 h for the whole
run, so it reached the top's final stage and not the views or the sign-off
in the session that started it. Its stages up to the first detailed route
repeat release 1.2 figure for figure (the global route's retune and the
hold trim read the same), and its ECO is that of commit 5c2e88e:

- **Slew split, sized for setup.** A net that repair leaves over its slew
  target is split at half its span, and then the split's buffers alone are
  sized for setup, every other cell held (`eco_slow.tcl`).
- **Test-branch trim.** The test branch aims the AXI4-Lite registers 7 ps
  after the top registers' mean at SS and makes up the rest of a buffer by
  threshold swaps of the chain's buffers (`eco_clock.tcl`).
- **No far-group repeater.** A far group of the ECO's clock split gets a
  BUFx16f buffer in place of a repeater a stage later (`leaf_split.tcl`).
- **Hold margin** 8 ps in place of 5.
- **Result:** the ECO route ended with 0 violations. On our own OpenSTA reading of
  the final database (`top-read-20`, the flow's extraction, not sign-off),
  hold passes at FF in every mode and 6 pins are over the slew limit
  (17 in release 1.2), but setup at SS is -93.7 ps on 99 endpoints
  (-53.1 ps on 30 in release 1.2): the split's buffers on the heap paths
  were sized on estimates and routed into long wires. The AXI4-Lite
  registers still spread over about 50 ps, so port-register skew in
  capture is likely to miss at FF by about 3 ps.

Later commits change the tree stage, which `rebuild-1` did not run with.
The tree builder's clone of the `lite_clk` mux for the 25 AXI4-Lite
registers beside the `csr_*` ports left them on a 249 um wire from the mux,
59 ps after the other AXI4-Lite registers in test mode at SS, which is what
set port-register skew in capture. `lite_feed.tcl` puts repeaters on that
feed and the rest of the `lite_clk` tree behind a matching chain, and the
spread fell from 62.5 ps (the tree stage of `rebuild-1`) to 9.6 ps at SS
and from 66.5 to 12.6 ps at FF on placement estimates after the global
route (`top-grt-20`). The ECO's test-branch aim
is 23 ps for it. The scan stitch also stands a chain's entry lockup
latch by the partition's scan input, so the long wire lies ahead of the
latch: in a placement with it (`top-place-20`) no partition scan input
missed setup at SS and the worst slew there was 66.9 ps, against 522.9 ps.
The ECO's split now leaves alone a net whose driver has less than 50 ps
of setup slack at SS (`ECO_SPLIT_GUARD`), after `rebuild-1`'s heap paths.
None of these has a routed result yet.

## Release 1.2

- Commit b9641cf, run `release-3` (`make signoff SIGNOFF_THREADS=12` from
  an empty `build/`, at the Makefile's twelve flow threads). The machine
  ran a trial beside it, and the build was paused for 32 min during its
  first global route; the final netlist and DEF are byte for byte those of
  the trial `top-final-14` of the same ECO.
- The partition is signed off: SIGNOFF PASS in `part-signoff-7`.
- The top is not signed off: SIGNOFF OPEN in `top-signoff-19`, 25 pass,
  with slack, clocks, electrical and the `exceptions` tool row open.
  `signoff run --release` was not run on this build; with open items the
  release bars fail it, as in `top-release-2`.
- Against release 1.1, setup at SS went from -89.5 ps on 42 endpoints to
  -53.1 ps on 30, hold at FF from -29.4 ps on 35 to -0.5 ps on one port
  path, flat skew at SS now passes in every mode and flat skew at FF in
  shift and capture went from 139.2 to 107.0 ps. Slew went from 10 pins to
  17, and port-register skew in capture at FF stays near 51 ps.
- The hand-off views are those that `make views` wrote in `release-3`, and
  `runs/signoff.csv` holds that run's figures (`--record`).

## Release 1.1

- Commit 61572c8, run `release-2` (`make signoff SIGNOFF_THREADS=12` from
  an empty `build/`, at the Makefile's twelve flow threads).
- The partition is signed off: SIGNOFF PASS in `part-signoff-6`, and with
  the release bars in `part-release-5`. Its figures are those of release
  1.0.
- The top is not signed off. `signoff run --release` gives SIGNOFF FAIL
  on it (`top-release-2`, 26 pass, the record among them), because slack,
  clocks, electrical and the `exceptions` tool row are open and the release
  bars take no open item. Those rows stay in `signoff/pending`.
- Against release 1.0, the setup misses fell from 199 endpoints to 42 (the
  NoC port paths are gone), hold at FF from -70.5 ps on 192 to -29.4 ps on
  35, and slew from 110 pins to 10. The worst setup figure stays near
  -90 ps, in the heaps, and flat core skew misses at SS in every mode
  (by 6.8 to 8.1 ps, and by 39.2 ps at FF in shift and capture), where
  release 1.0 missed in shift and capture only.
  The causes are in the run record: a heap select wire that crosses
  the heap twice, and a clock net that carries three of the ECO's group
  buffers.
- The hand-off views are those that `make views` wrote in `release-2`, and
  `runs/signoff.csv` holds that run's figures (`--record`).

## After release 1.1

These runs start from release-2's routed database (`5_3_fillcell.odb` of
61572c8) and run the changed ECO and the final stage, then sign off the top
alone with release-2's partition; run record "ECO trials on the release 1.1
route". They are not a `make signoff` from an empty build. Each gives
SIGNOFF FAIL: `levels` and `record` fail, since the partition's own run is
not in the trial's folder and the trials took no `--record`, and slack,
clocks, electrical and the `exceptions` tool row stay open.

- **Clock split in the box.** A group buffer of the ECO's far-sink split
  now stays inside its feed net's pin box, so it no longer lengthens the
  tree net above it, and a group more than 25 um beyond the box gets a
  repeater at its middle (`flow/ivf_engine/leaf_split.tcl`).
- **Sizing on the extraction.** The ECO sizes for setup with no estimates
  in the session, so a resized cell's nets keep their extracted parasitics,
  and a threshold swap, which keeps the cell's layout, keeps its nets'
  guides in the ECO's route (`eco_slow.tcl`, `eco_route.tcl`).
- **Result, commit ab8ccca (`top-eco-17`, `top-signoff-17`, `top-flat-9`).**

  | figure | release 1.1 (`top-signoff-14`, `top-flat-7`) | ab8ccca's ECO on the same route |
  |---|---|---|
  | setup at SS | -89.5 ps, 42 endpoints, TNS -0.68 ns | -53.1 ps, 30, TNS -0.33 ns (the worst in `u_heap_a`) |
  | hold at FF | -29.4 ps, 35, every mode | -0.5 ps on one port path in shift and capture; func and bist pass |
  | flat hold, flat skew at SS | -29.4 ps; 106.8 to 108.1 ps | pass; 77.6 to 79.4 ps |
  | flat skew at FF in capture and shift | 139.2 ps | 107.0 ps |
  | data slew pins at SS | 10, worst 578.8 ps | 17, worst 446.4 ps |
  | clocks | port-register skew 50.9 ps in capture at FF; clock pin slew passes | port-register skew 50.6 ps in capture at FF; clock pin slew passes |
  | DRC, LVS, equivalence, gate simulation | pass | pass |

  The trial without the repeaters and with sizing on estimates
  (`top-signoff-15`) met flat skew in every mode but left two clock pins at
  67.3 ps of slew at TT; the trial with sizing on the extraction but the
  swapped nets still on new guides (`top-signoff-16`) read the best setup
  figure, -47.1 ps on 10, and hold -21.2 ps at FF on 19 behind a tree net
  that routed to 36.4 fF of wire where the first trial had 21.6 fF.
- **Slew split, test-branch aim, not carried on (`top-eco-18`).** Nets
  that repair left over its slew target, split at half their span, took
  slew from 17 pins to 2, and one more test-branch buffer passed
  port-register skew in capture at FF (36.6 ps), but setup went to -89.5
  ps on 37 behind the split's small buffers, port-register skew failed at
  SS instead (43.6 ps), and hold missed by 19.1 ps at FF behind
  `clknet_6_57__leaf_clk`, which routed long again with the same pins
  (`top-signoff-18`, slack, clocks and electrical only). The scripts stay
  on the branch `eco-slew-split` (commit 8701118). A second round's
  detailed route on it was stopped by the kernel for memory
  (`top-eco-19`).
- **Heap region, not carried on.** An inclusive placement region for query
  A's heap west of its SRAM failed detailed placement on 1,314 instances
  (`top-place-17`).

## Release 1.0

- Commit 0b8dbb5, run `release-1` (`make signoff SIGNOFF_THREADS=10` from an
  empty `build/`, run record "Release 1.0 build"): the partition at SIGNOFF
  PASS, the top at SIGNOFF OPEN with setup -90.1 ps on 199 endpoints, hold
  -70.5 ps at FF on 192 and 110 slew pins (`top-signoff-5`);
  `signoff run --release` gave SIGNOFF FAIL on the top (`top-release-1`).
- Its engine timing model was written again at commit aeb6f76
  (`model-check-4`), since the writer at 0b8dbb5 had no `lite_clk` arcs.

## Between release 1.0 and 1.1

These runs start from the release 1.0 databases and are not a `make signoff`
from an empty build; run record "Timing ECO on the routed top".

- **Constraints.** In `func` and `bist` the hold check is taken off the
  scan paths that a lockup latch on `lite_clk` launches into `clk`. The
  chains shift only in `shift`, where `lite_clk` does not exist, and the
  kit's scan flop checks `SI` whatever `SE` is. Setup on those paths stays
  timed (plan, Timing exceptions). `make cut-check` shows what the cut
  names and that nothing else goes with it (`top-cut-1`).
- **Routed ECO.** `make top-eco` corrects the clock on the extraction
  (test branch, far clock sinks), takes hold buffers off failing setup
  paths, repairs slew and setup on the capture mode's constraints, puts hold
  chains along the hold path where an endpoint has no setup slack of its
  own, trims them at SS, and routes the die again, with every wire taken
  off and the nets that the ECO did not touch on their old guides. The
  database is written before the extraction, since extraction drops the
  router's patch rectangles (`top-eco-rcx-1`). One round (`top-eco-9`, sign-off
  `top-signoff-9`) passes DRC and reads -59.4 ps of setup at SS on 39
  endpoints, -30.8 ps of hold at FF on 125 and 7 slew pins, against
  -90.1 ps on 199, -19.1 ps on 187 and 110 pins for the release layout
  under the same constraints (`top-signoff-8`). Flat insertion delay and
  skew are then met in every mode (`top-flat-6`).
- **Clock split.** A second round made every class worse (`top-signoff-11`,
  setup -114.7 ps on 303 endpoints, hold -62.7 ps at FF on 777). Its split
  of far clock sinks hung new group buffers on a net near the root of the
  tree, and the first round had done the same on the net in front of
  `u_heap_a`'s SRAM clock stage, which is why that SRAM's hold got worse.
  On the routed database the split now takes only nets that drive no clock
  buffer, and `TOP_ECO_ROUNDS` stays 1. One round that way (`top-eco-12`,
  `top-signoff-12`) reads hold -4.9 ps at FF on one endpoint and none at
  TT or SS, but setup -83.3 ps at SS on 113 endpoints, and the 7 clock pins
  over 60 ps of slew are back, because the rule took the tree builder's
  dummy loads for clock buffers. The rule now counts a buffer only when it
  drives something. One round with it (`top-eco-13`, `top-signoff-13`)
  reads setup -47.6 ps at SS on 65 endpoints, 41 of them behind the NoC
  ports, hold -6.0 ps at FF on 3 and none at TT or SS, and 11 slew pins.
- **NoC job port (finding F10).** The job parser decoded `qry_tvalid` and
  `qry_tlast` straight from the ports, and those paths had no hold window
  behind the port budget. The ports now feed only registers, and a beat is
  parsed in the cycle after it is taken. The bench, coverage and mutants
  pass on the new RTL (`rtl-qry-1`). On the new RTL the top, after global
  route and the hold and trim steps, misses setup at SS on 10 endpoints by
  up to 37.0 ps in `func` with placement parasitics, against 153 by up to
  82.4 ps for the release at the same stage (`top-qry-1`, not routed).
  Release 1.1 is the first routed layout of it, with no miss at a NoC job
  port (`top-signoff-14`).

## Status

Closed:

- specification (`doc/plan.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and design review table
  (`doc/design_review.rst`), reference model (`model/`);
- every RTL unit at full size, `TERMS` = 8;
- the self-checking testbench, 12 runs, with coverage and mutants at both
  levels, the TAP's modes with TCK parked and a missing `chn_tlast` before
  the next transfer among them, the four-state check, the `lite_clk` race bench and the
  random-start AXI4-Lite runs (`make -f tb/bench.mk bench-start`);
- the partition through GDS with SIGNOFF PASS, also with the release bars,
  from a clean build (`part-signoff-4` and `part-release-4` in release 1.0,
  `part-signoff-6` and `part-release-5` in release 1.1, `part-signoff-7` in
  release 1.2);
- the top through GDS from a clean build (`release-1`, `release-2` with
  the registered NoC job ports and the routed ECO, and `release-3` with the
  ECO of the trials after release 1.1), with a designed
  clock trunk in the channel rows, delay chains corrected on global routes,
  hold repaired with the fast corner alone and trimmed with the slow corner
  alone, one ECO round on the routed database, and detailed routing with no
  violation;
- flat insertion delay in every mode (535.6 ps against 595 ps, `lite_clk`
  468.0 ps against 714 ps, `top-flat-10`);
- the top's grid (1.28% and 1.59% against 1.8%), DRC, LVS, routing,
  equivalence, gate simulation with BIST pass and fault runs, clock pin
  slew, output setup and the other checks that pass in `top-signoff-19`;
- the findings F1 to F10 (`doc/design_review.rst`), F10 routed and signed
  off for the first time in `release-2`;
- `make views`, the chain maps, the TAP table, and the timing model with
  late and early views and AXI4-Lite arcs on `clk`;
- scan shift through every chain of both final netlists, and the floorplan
  checks at both levels;
- CI (`.ci/run`): model, four-state check, race bench, design, bench,
  coverage and mutants at both levels, the partition through placement with
  its stage and floorplan checks, and the early runs at both levels,
  passing on fresh clones of 4f6eb13 (the F10 RTL), of 06572a7 (the
  release 1.1 records, 11 min), of ab8ccca (the ECO after release 1.1,
  12 min), of 171417c (the changes after release 1.2, 19 min on the
  slower machine) and of c066a21 (the TAP edge, the channel bound and the
  shift constraints, 16 min) with an empty HOME.

Open (the misses stand in `signoff/pending` with their figures). These are
the figures of `release-3` (`top-signoff-19`, `top-flat-10`), with the
trials that bear on them.

- setup at SS: -53.1 ps on 30 endpoints, all in the heaps (-89.5 ps on 42
  in `release-2`, best -47.1 ps on 10 in `top-signoff-16`). The heap paths
  cross the SRAM pair, and query A's heap has about 2,200 cells on the far
  side of it, toward the link registers; the wires routed round the SRAMs
  read 36 to 41 fF for about 100 um;
- hold at FF: -0.5 ps on one port path in shift and capture, func and bist
  passing. The ECO's new clock nets route differently from run to run:
  with the same pins, `clknet_6_57__leaf_clk` in front of the `u_heap_b`
  registers routed to 58.5 fF at its driver here and to 81.8 fF in
  `top-eco-18`, which missed hold by 19.1 ps at FF on 18 endpoints;
- flat core skew: met at SS in every mode and at FF in func and bist, and
  107.0 ps at FF in capture and shift, between a lockup latch and the
  AXI4-Lite registers on the test branch and `u_link2` registers behind a
  far-sink repeater (95.4 ps, met, without the repeaters in `top-flat-8`);
- clocks: port-register skew in `capture` at FF, 50.6 ps against 41.7 ps
  on 73 registers, where the AXI4-Lite registers on the test branch come
  early; one buffer more passes FF and fails SS (`top-signoff-18`), since
  a buffer of the chain is 27.6 ps at SS and about 15 ps at FF;
- slew: 17 pins over at SS, worst 446.4 ps (2 pins with the split of
  `top-eco-18`, which cost setup);
- flat setup: -53.1 ps, the heap paths and 12 partition scan inputs behind
  lockup latches, whose wire into the partition reaches the pin with up to
  238 ps of slew, where sign-off times the partition's view;
- sign-off's `exceptions` check counts the functional modes' hold cut of
  the scan crossings as covering no endpoint (`top-signoff-10`,
  `top-exceptions-1`, and again in `top-signoff-14`), while our own check,
  `make cut-check` (`flow/check_cut.tcl`), times the final netlists flat at
  FF with extracted parasitics. In `release-2` it finds that the cut names
  hold paths on 20 endpoints down to -88.0 ps, all launched by lockup
  latches, that no crossing from `lite_clk` to `clk` through a scan input
  is left, and that seven AXI4-Lite registers keep their hold check from
  `scan_in` ports (`top-cut-2`). That item stands in `signoff/pending` as
  a `tool:` row,
  with `make cut-check` in its place. `make cut-check-bad` runs the check
  on two wrong forms of the cut and fails each one on the item that it
  breaks;
- the clock tree's estimate and its extraction disagree on some branches
  by more than the 20 ps that the plan allows, which the ECO's clock
  session corrects only in part;
- the engine's timing model: 7 input hold arcs beyond 10 ps at SS and 2
  at TT, worst 13.3 ps optimistic at `csr_wdata[0]`, on pins with long
  wires behind them, which a Liberty pin cannot describe; FF passes
  (`model-check-6`, against 7 and 2 in `model-check-5`).

Known weaknesses, found by probes and by reading the design:

- On the machine of `rebuild-1` every stage took about 1.6 times as long
  as before, so one `make signoff` from an empty `build/` takes about 9 h
  there. The release run has to outlast a working session, or resume in a
  later one from the same `build/`.

- The top has no clock gates. The review of that change (plan, Clock trees)
  estimates 6 to 13 mW of clock power at TT that gating would save.
- The two clocks still take effect in different delta cycles in RTL
  simulation. The AXI4-Lite side is written so that this cannot change what
  it reads (finding F4), and the race bench shows it, but the clocks
  themselves were not brought into one delta.
- The hold step times setup at FF only, and the trim step hold at SS only,
  so each can leave a miss at the other corner that only sign-off shows.
  The trim step takes out only single-load buffers in front of a failing
  endpoint.
- The flow's own reports carry a phantom of about -15.8 ns on TAP data
  registers (`u_tap/dr`, `u_tap/ir_shift`), which the sign-off SDCs do not
  show; the flow's setup repair spends passes on it.
- The divider register's synchronous clear comes from the core reset through
  220 ps of long-wire buffers while the divider is clocked 370 ps early, so
  the flow's repair stops there (-47 ps on global routes in the T1 trial).
- Five mutants survive because no port can show them: a BIST sequencer's
  reset value (only visible before every macro is done), the query store's
  load-slot enable (the slot is already stable), a filter flag inverted in
  its hold path (it toggles while it holds, is read only four cycles after
  its load through an unconditional shift, and the next load is nine or more
  cycles later), a ranker's pending-write reset that only touches SRAM rows
  that are never read, and a channel-quarter valid stuck high at one
  partition's beat register, which only loads data that nothing reads.
- The scan assertions show only that the project's own benches keep to the
  `scan_en` rules; a tester is bound by the rule in the interface note.
  Capture with a unit reset set by the pattern is not simulated.
- A decision of the expansion rule takes about 180 cycles with the ranker's
  search, so back-to-back lists shorter than about 60 entries leave gaps in
  the stream. Ranker inserts take about 23 cycles, so a 2048-centroid table
  takes about 9,800 cycles; both lie outside the throughput window.
- The timing model's integration rules (both views, the derate override,
  the two-cycle AXI4-Lite exceptions) were tried in OpenSTA on a netlist of
  one model instance only.
- The SDC sets no clock-path slew limit, so the project has no clock-slew
  script of its own; sign-off's clocks check reads clock-pin slew.
- In one OpenSTA session, a path query with `-through` after an unfiltered
  search found fewer paths than on fresh arrivals (run record "Timing ECO
  on the routed top", The hold cut's own check). `make cut-check` clears
  the arrivals before each query. The flow's own steps in
  `flow/ivf_engine` make no `-through` query (read with grep); whether
  other filtered queries share the trap was not tried.
- ASAP7 has no metal fill rules in the flow, so no density fill is inserted.
- After a missing `chn_tlast`, which later lists a job scores depends on
  the controller's timing (at a latency of 120 cycles the bench's job
  scores five of six). The reference model does not follow that timing, so
  the `tlast` run's case lets only the first list reach the results, and
  the bench does not check which later lists were scored.
- The drop's bound relies on the controller lowering `chn_idle` by the
  first `clk` edge after the one that takes a descriptor. A controller that
  lowers it later can have a transfer closed as empty, with `TLAST` set.

## Use

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, OpenSTA, KLayout and Python 3.

    bash .ci/run            # the test command: model, benches, coverage, mutants, flow through placement, early checks
    make -f tb/bench.mk bench
    make -f tb/bench.mk xcheck race
    make part-final top-final   # both levels to GDS
    make views                  # hand-off views in build/views
    make model-check            # the engine's timing model against flat timing
    make signoff                # both levels, the sign-off command and the own checks
    make flat-timing            # flat timing, insertion delay and skew, every mode at SS and FF
    make cut-check              # the functional modes' hold cut of the scan crossings, flat at FF
    make cut-check-bad          # the same check on two wrong forms of the cut, which must fail
    make gated-timing           # shift checks of every register behind the partition's clock gates, at FF
    make gated-timing-bad       # the same check on the earlier shift constraints, which must fail

Build products go to `build/`, which may be a link to a cache folder.
