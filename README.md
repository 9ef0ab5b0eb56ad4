# Kolding-IVFscan

Kolding-IVFscan is the filtered IVF scan engine of one HBM3E channel of a
vector search accelerator, in ASAP7 at 1.2 GHz. It takes a query pair from
the NoC, ranks the index's centroids for both queries, fetches the nearest
lists by descriptor, scores every entry against both queries in four
identical hardened partitions and returns each query's k nearest entries that
pass its attribute terms. It has full scan, an IEEE 1149.1 TAP and at-speed
March C- BIST over its 13 SRAMs.

![Routed engine on the current RTL (`top-final-9`): the four partitions along the north edge, the heaps and rankers at the centre, the list directory on the south edge east of centre; cells are coloured by threshold voltage](runs/ivf_engine_route.png)

The engine is **not signed off**. The partition `ivf_part` is routed to GDS
and gives SIGNOFF PASS, also with the release bars (`part-signoff-3`,
`part-release-3`). The top `ivf_engine` is routed to GDS on the current RTL
(`top-final-9`), with a clock trunk that keeps clear of the macros and hold
repaired one corner at a time. Its last sign-off run (`top-signoff-4`, on
commit cc1f86a, on the layout that the flow of commit d4d17d0 built) gives
SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical stay open,
each listed in `signoff/pending`. The run before it (`top-signoff-3`) gave
the same figures, but failed on the stale pending rows of gatesim, ir and
drc, and read an older partition report. Flat timing meets the insertion delay limit but misses skew. The misses stand in
`signoff/pending` with their figures and causes. No single `make signoff`
from a clean checkout has been run on this RTL, so no release has been cut.

## Targets and results

Figures come from the runs named in `runs/runs.rst`: the partition's from
the sign-off command (`part-signoff-3`, `part-release-2`), the top's from the
sign-off command (`top-signoff-3`, on the layout of `top-final-9`) and from
`make flat-timing` on that run's netlists and parasitics (`top-flat-3`).
Setup is at SS 0.63 V 100 C and hold at FF, with 5% derate, 25 ps setup and
8 ps hold uncertainty and extracted parasitics. Paths through the SRAMs rest
on their typical-only Liberty (10% derate) and are estimates, as is the
1.5 mW counted for each SRAM.

| target | specification | partition (`part-signoff-3`) | top (`top-signoff-3`, `top-flat-3`) |
|---|---|---|---|
| core clock, setup | 833.3 ps at SS, every mode | +18.3 ps | -106.0 ps in func, bist and capture (246 endpoints, 241 in query A's heap); flat -170.2 ps on partition 3's scan registers |
| hold | at FF, every mode | +7.4 ps | -79.0 ps in func and bist (171 endpoints), -41.0 ps in shift and capture |
| insertion delay | 595 ps core, 714 ps `lite_clk` | 191 to 257 ps inside the partition | 563.0 ps latest core sink, flat (passes); `lite_clk` 471.7 ps |
| skew | 100 ps | 35 ps | 130.9 ps flat in func, 146.6 ps in shift and capture; `lite_clk` 56.4 ps; port registers within 41.7 ps in func, up to 51.8 ps in capture |
| IR drop | 1.8% top, 0.6% partition (3% a rail in all) | 0.28% | 1.28% VDD, 1.58% VSS (passes) |
| slew | 320 ps data, 60 ps clock | passes | 58 pins over at SS, worst 586 ps; clock 141.4 ps at TT on 25 pins |
| SLVT share | at most 35% | 0.2% | not measured on this layout |
| throughput | at most 2250 cycles per 1000 entry slots | 2250.0, no stall | same bench: 2250.0 in the workload and all-pass runs, no stall |
| scan | 32 chains within 2%, lockup latches between trees | 8 chains of 388 or 389 | 32 chains of 741 or 742 (0.13%), shift simulated through every chain of both final netlists (`top-scan-3`) |
| BIST | all 13 pass, first failing address | pass and fault runs pass in gate simulation | all 13 pass, and faults in three macro types are reported at their addresses, in gate simulation of the final netlist (`top-signoff-3`) |
| outline | 2:1, partitions along the north edge, channels at most 12 um | 122.6 x 87.5 um | 524.9 x 262.4 um, channels 10 um |
| cells | 26,000 and 75,000 planned | 25,868 synthesized | 75,316 synthesized, `size` passes |
| power | workload | 17.4 mW | 133.7 mW with each partition's own 17.45 mW, so about 64 mW the top's own (estimate) |
| DRC, LVS | no class beyond a stock block's | pass | pass |

## Status

Closed:

- specification (`doc/plan.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and design review table
  (`doc/design_review.rst`), reference model (`model/`);
- every RTL unit at full size, `TERMS` = 8;
- the self-checking testbench, 12 runs, with coverage and mutants at both
  levels, the four-state check, the `lite_clk` race bench and the
  random-start AXI4-Lite runs (`make -f tb/bench.mk bench-start`);
- the partition through GDS with SIGNOFF PASS, also with the release bars
  (`signoff run --release`, `part-release-3` on the current files);
- the top through GDS on the current RTL (run records "Top clock structure
  on the final RTL" and "Top clock through the channel, and hold with the
  fast corner alone"): the tree builder clocks the top's registers alone,
  the trunk runs in the rows between the macros and the partition row with
  repeaters and a spacing-only rule, and every delay chain is sized on
  placement and corrected on global routes; flat, the latest core sink is
  563.0 ps against 595 ps (663.8 ps before) and skew 130.9 ps (230.4 ps
  before);
- hold repaired after global routing with the fast corner alone, and the
  hold buffers that cost setup at SS taken out with the slow corner alone;
  detailed routing ends with no violation (49 minutes, 21 left before);
- the top's grid with M7 straps every 5.4 um and M5 pairs at the SRAMs' rail
  ends (run record "Top static IR drop"): 1.28% and 1.58% against 1.8%;
- the top's checks `equiv`, `size`, `placement`, `grid`, `structure`,
  `power`, `parasitics`, `corners`, `sdc`, `constrained`, `exceptions`,
  `crossings`, `routing`, `lvs`, `rtl`, `macros`, `design`, `bench`,
  `coverage`, `mutants`, `goals`, `gatesim`, `ir`, `drc` and `levels` pass
  in `top-signoff-4` (SIGNOFF OPEN);
- the findings F1 to F9 (`doc/design_review.rst`), among them the
  registered AXI4-Lite writes that take the register decode off the capture
  port budget (F7) and the bench's start-up fault behind the gate-simulation
  miss (F8);
- `make views` and `make model-check` on the final databases (`views-2`,
  `model-check-2`), scan shift through every chain of both final netlists;
- CI (`.ci/run`): model, four-state check, race bench, design, bench,
  coverage and mutants at both levels, the partition through placement with
  its stage and floorplan checks, and the early runs at both levels.

Open (the misses stand in `signoff/pending` with their figures):

- setup at SS: 241 of the 246 failing endpoints are registers of query A's
  heap, where the clock tree's late tail west of the directory meets early
  capture registers, and 3 are partition 3's scan inputs from lockup
  latches; flat timing adds partition 3's scan registers;
- hold at FF (-79.0 ps, mostly scan paths from lockup latches and port
  registers): the resizer's repair after the bulk step ran on placement
  parasitics, which left -56.1 ps on global routes;
- skew: the top's own registers spread from 432.1 to 563.0 ps; the tree
  builder clusters across the directory, and splitting those nets moved the
  long wire one level up;
- 58 slew pins and 25 clock pins over their limits, and port-register skew
  in capture (the AXI4-Lite registers on the test branch, 52 ps early);
- the routed ECO (`make top-eco`, run record "Timing ECO on the routed
  top"): it repairs with one corner and one sign-off mode at a time, but the
  installed detailed router then reroutes every net, which takes hours at
  three threads, so no ECO result has been routed or signed off;
- the engine's timing model (`top_model`): 391 of 2010 arcs beyond 10 ps at
  SS and no arcs for the `lite_clk` ports (`model-check-2`);
- a `make signoff` from a clean checkout, and with it the 1.0 release.

Known weaknesses, found by probes and by reading the design:

- The top has no clock gates. The review of that change (plan, Clock trees)
  estimates 6 to 13 mW of clock power at TT that gating would save.
- The two clocks still take effect in different delta cycles in RTL
  simulation. The AXI4-Lite side is written so that this cannot change what
  it reads (finding F4), and the race bench shows it, but the clocks
  themselves were not brought into one delta.
- The hold step times setup at FF only, and the trim step hold at SS only,
  so each can leave a miss at the other corner that only sign-off shows.
- The flow's own reports carry a phantom of about -15.7 ns on TAP data
  registers (`u_tap/dr`), which the sign-off SDCs do not show; the flow's
  setup repair spends passes on it.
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
- The SDC sets no clock-path slew limit, so the project has no clock-slew
  script of its own; sign-off's clocks check reads clock-pin slew.
- ASAP7 has no metal fill rules in the flow, so no density fill is inserted.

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

Build products go to `build/`, which may be a link to a cache folder.
