# Kolding-IVFscan

Kolding-IVFscan is the filtered IVF scan engine of one HBM3E channel of a
vector search accelerator, in ASAP7 at 1.2 GHz. It takes a query pair from
the NoC, ranks the index's centroids for both queries, fetches the nearest
lists by descriptor, scores every entry against both queries in four
identical hardened partitions and returns each query's k nearest entries that
pass its attribute terms. It has full scan, an IEEE 1149.1 TAP and at-speed
March C- BIST over its 13 SRAMs.

![Routed partition: the query store on the west edge, the candidate SRAM on the east edge, lanes and adder trees between](runs/ivf_part_route.png)

The engine is **not signed off**. The partition `ivf_part` is routed to GDS
and gives SIGNOFF PASS (run `part-signoff-2`). The top `ivf_engine` has its
clock tree and global routing; its detailed routing and sign-off are the next
work.
Its misses stand in `signoff/pending` with their figures. The RTL is frozen
(plan, RTL freeze).

## Targets and results

Figures come from the runs named in `runs/runs.rst`: the partition's from
the sign-off command on the RTL of commit fdbddd9 (its RTL has not changed
since f91bfef), the top's from the flow and our own OpenSTA sessions, which
the cells name. The partition's setup is at SS 0.63 V 100 C and its hold at
FF, with 5% derate, 25 ps setup and 8 ps hold uncertainty and extracted
parasitics; the top's figures use the same corners and derates with
placement or global-route parasitics. Paths through the
SRAMs rest on their typical-only Liberty (10% derate) and are estimates, as
is the 1.5 mW counted for each SRAM.

| target | specification | partition (`part-signoff-2`) | top |
|---|---|---|---|
| core clock, setup | 833.3 ps at SS, every mode | +18.3 ps | -143.2 ps placed, ideal clocks (`heap-place-2`); -365 ps at global routing (`top-route-1`) |
| hold | at FF, every mode | +7.4 ps | -38.6 ps after the tree, placement parasitics (`top-cts-3`) |
| insertion delay | 595 ps core, 714 ps `lite_clk` | 240 ps inside the partition | register mean 476 ps, partitions' pins 268.6 ps (their registers about 492 ps), `lite_clk` mean 447 ps, at SS with placement parasitics (`top-cts-3`); not measured flat |
| skew | 100 ps | 35 ps | about 90 ps over the top's registers (453 to 543 ps) in a probe session of the same tree; not measured flat |
| IR drop | 1.8% top, 0.6% partition (3% a rail in all) | 0.28% | not run |
| SLVT share | at most 35% | 0.2% | not counted on a final database |
| throughput | at most 2250 cycles per 1000 entry slots | 2250.0, no stall (workload and all-pass runs) | same bench |
| scan | 32 chains within 2%, lockup latches between trees | 8 chains of 388 or 389 | 32 chains of 723 or 724 (spread 0.14%) with 88 lockup latches (`top-place-6`); every chain shifted in simulation of the placed netlists of `top-place-4` |
| BIST | all 13 pass, first failing address | pass and fault runs pass in gate simulation | pass in RTL simulation with the partitions' netlists; the top's final netlist does not exist |
| partition utilization | 54% at RTL freeze | 53.4% at synthesis, 59.6% routed | |
| outline | 2:1, partitions along the north edge, channels at most 12 um | 122.6 x 87.5 um | 524.9 x 262.4 um, channels 10 um |
| cells | 26,000 and 17,000 planned | 25,868 synthesized | 64,010 synthesized (57,710 logic) |
| power | workload | 17.4 mW | not run |

## Status

Closed:

- specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design
  review table (`doc/design_review.rst`), reference model (`model/`);
- every RTL unit at full size, `TERMS` = 8, frozen;
- the self-checking testbench, 12 runs, passing on the RTL and in gate-level
  simulation of the partition's netlists, with coverage (100% of the
  partition's lines and branches) and mutants at both levels;
- the partition through GDS with SIGNOFF PASS;
- CI (`.ci/run`): model, four-state check, design, bench, coverage and
  mutants at both levels, the partition through placement with its stage
  and floorplan checks, and the early runs at both levels.

Open, each listed in `signoff/pending` with its figure:

- the top's detailed routing, GDS and full sign-off, with flat timing,
  insertion delay and skew, IR drop with the bumps, and the scan shift and
  BIST runs on its final netlist;
- the top's setup: the rankers' candidate decision, and the heaps'
  SRAM-to-compare paths and walk writes (-143.2 ps placed at best, the heaps
  at -57.9 ps; -365 ps at global routing before the heap change), and a hold
  miss at global routing on scan paths from `lite_clk` lockup latches into
  the partitions, which the flow's constraints time on `lite_clk` where
  shift uses `clk`;
- the top's size: 57,710 logic cells against the 51,000 that the `size`
  check allows, since the top has no clock gates;
- the top's planned 17,000 cells and the locked `cells` figures, which are
  twice the specification's estimates.

Known weaknesses, found by probes and by reading the design:

- The top has no clock gates, because the tree builder balanced a tree of
  gates against the free registers with delay buffers that the insertion
  budget cannot afford (run record "Top clock tree"). That costs about 9,000
  cells and takes the top past the `size` limit. This change to the plan's
  clocking has not had a design review.
- In zero-delay simulation `lite_clk` rises a few deltas after `clk`, so a
  `lite_clk` register sees a core value that changed at the same edge one edge
  early. The event crossing is written to be immune; status bits and the
  directory answer are not, which gate-level timing resolves but RTL
  simulation does not show.
- Five mutants survive because no port can show them: a BIST sequencer's
  reset value (only visible before every macro is done), the query store's
  load-slot enable (the slot is already stable), a filter flag inverted in
  its hold path, a ranker's pending-write reset that only touches SRAM rows
  that are never read, and a channel-quarter valid stuck high at one
  partition's beat register, which only loads data that nothing reads.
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
Icarus Verilog 13, OpenSTA and Python 3.

    bash .ci/run            # the test command: model, benches, coverage, mutants, flow through placement, early checks
    make -f tb/bench.mk bench
    make -f tb/bench.mk xcheck
    make part-final top-final   # both levels to GDS
    make views                  # hand-off views in build/views
    make signoff                # both levels, the sign-off command and the own checks
    make flat-timing            # flat timing, insertion delay and skew, every mode at SS and FF

Build products go to `build/`, which may be a link to a cache folder.
