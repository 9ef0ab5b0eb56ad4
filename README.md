# Kolding-IVFscan

Kolding-IVFscan is the filtered IVF scan engine of one HBM3E channel of a
vector search accelerator, in ASAP7 at 1.2 GHz. It takes a query pair from
the NoC, ranks the index's centroids for both queries, fetches the nearest
lists by descriptor, scores every entry against both queries in four
identical hardened partitions and returns each query's k nearest entries that
pass its attribute terms. It has full scan, an IEEE 1149.1 TAP and at-speed
March C- BIST over its 13 SRAMs.

![Placed engine: four partitions along the north edge, the list directory on the south edge, heaps and rankers at the centre](runs/ivf_engine_place.png)

The design is **not signed off**. This release is the trial netlist: RTL,
testbench, reference model, constraints by mode and the flow through
placement at both levels. Routing, clock trees, the power analysis and the
full sign-off run are the next work.

## Targets and results

Figures come from the runs named in `runs/runs.rst`, on the RTL of commit
43998b4 (the partition's RTL has been the same since f91bfef, which set
`TERMS`). Timing is placement
only: ideal clocks, no timing repair, 5% derate, 25 ps uncertainty, SS
corner. Paths through the SRAMs rest on their typical-only Liberty and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 833.3 ps at SS | WNS +30.8 ps, TNS 0 after placement | `part-place-2` |
| core clock, top | 833.3 ps at SS | WNS -89.6 ps, TNS -36.4 ns after placement (scan outputs, heap rows) | `top-place-4` |
| throughput | at most 2250 cycles per 1000 entry slots | 2250.0 (workload and all-pass runs, no stall) | bench |
| partition cells | 26,000 planned | 25,870 at `TERMS` = 8 | `first-synthesis` |
| top cells | 17,000 planned | 53,855 (48,732 logic cells) | `first-synthesis`, signoff `size` |
| partition utilization | 54% | 53.4% of the core at synthesis, 55% placed | `part-place-2` |
| outline | 2:1, partitions along the north edge | 524.9 x 262.4 um, channels 10 um | `top-place-4` |
| SLVT share | at most 35% | 0% (synthesis maps LVT and RVT) | `check_floorplan` |
| scan | 32 chains within 2%, lockup latches | 32 chains of 723 or 724 (spread 0.14%), 79 lockup latches; every chain shifts in simulation of the placed netlists | `top-place-4` |
| BIST | all 13 pass, first failing address | pass in RTL simulation; stuck-at found at its address | bench |
| insertion delay, skew | 595 ps, 100 ps | not measured, no clock tree yet | |
| IR drop | 1.8% top, 0.6% partition | not run | |
| modes | func, shift, capture, bist closed | constraints written and read by `signoff --early` only | |

## Status

Closed in this release:

- specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design
  review table (`doc/design_review.rst`);
- reference model (`model/`) with its self-test;
- every RTL unit at full size, `TERMS` = 8;
- the self-checking testbench, 12 runs in about 7 s, passing on the RTL, with
  mutants (engine 30 of 30 and 19 of 20 caught, partition 29 of 30 and 18 of
  20) and coverage (99.6% of lines, 98.4% of branches);
- the four-state Icarus check and the scan shift simulation;
- the flow through placement at both levels, with scan swap, stitching and
  the floorplan, scan and stage checks.

Open, each listed in `signoff/pending`:

- placed setup of the top misses the 5% target (-89.6 ps, run `top-place-4`);
- clock trees, routing, GDS, views of the routed partition, gate-level
  simulation, power, IR drop, DRC and LVS;
- the top has 3.2 times the planned cells (see the plan, Budgets);
- the locked `cells` figures are twice the specification's estimates.

Known weaknesses, found by probes and by reading the design:

- In zero-delay simulation `lite_clk` rises a few deltas after `clk`, so a
  `lite_clk` register sees a core value that changed at the same edge one edge
  early. The event crossing is written to be immune; status bits and the
  directory answer are not, which gate-level timing resolves but RTL
  simulation does not show.
- Four mutants survive because no engine port can show them: a BIST
  sequencer's reset value (only visible before every macro is done), the
  query store's load-slot enable (the slot is already stable), a filter flag
  inverted in its hold path, and a ranker's pending-write reset that only
  touches SRAM rows that are never read.
- A decision of the expansion rule takes about 180 cycles with the ranker's
  search, so back-to-back lists shorter than about 60 entries leave gaps in
  the stream. Ranker inserts take about 23 cycles, so a 2048-centroid table
  takes about 9,800 cycles; both lie outside the throughput window.
- The partition's timing views come from its placed database with an ideal
  clock, so the top's boundary timing is an estimate until the partition is
  routed.
- Paths through the SRAMs rest on their typical-only Liberty (10% derate) and
  are estimates.

## Use

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13 and Python 3.

    bash .ci/run            # the test command: model, benches, mutants, flow through placement, early checks
    make -f tb/bench.mk bench
    make -f tb/bench.mk xcheck
    make part-place top-place
    signoff run signoff/ivf_engine.toml --only lock,design,bench

Build products go to `build/`, which may be a link to a cache folder.
