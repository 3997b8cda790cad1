# Mersing-SpGEMM

Mersing-SpGEMM is the sparse inner-product matrix engine of a training
accelerator's compute core, in ASAP7 at 1.0 GHz. It multiplies a sparse A by
a sparse B one 16 x 16 output tile at a time: compressed fibers of
(16-bit coordinate, BF16 value) pairs arrive on a 256-bit AXI4-Stream, eight
hardened tiles intersect every A fiber with every B fiber, multiply the
matches in BF16 and accumulate in FP32, and the output tiles leave on a
128-bit AXI4-Stream. A 32-bit AXI4-Lite port sets the dimensions and reads
the status. The specification is in [doc/specification.rst](doc/specification.rst)
and the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed engine: eight tile abstracts, the band of top logic between the rows, routing shown](runs/spgemm_engine_routed.png)

## Targets and results

Figures come from the runs named in [runs/README.rst](runs/README.rst), with
W = 3. The tile's figures are from `final-tile-7` (commit 0edea40, the same
inputs and the same figures as `final-tile-6` at 2a620da) and its whole
`signoff run`. The engine's signed-off figures are still those of
`final-engine-7` (e717ca1, then the legalization stage of 33e2418) and flat
run `flat-2` (33e2418), on the tile of `final-tile-5`. The engine has since
been rebuilt with a new clock tree (a fixed balancing target, see the
specification's clock section), new power grids and the registered `tready`
logic, as `final-engine-9` (its tree from the flow of commit 22f6314, global
routing on from 51f5b17; routed to 0 violations, its ECO stage open with 2,245
hold endpoints at -171 ps); that run had not
reached sign-off when these figures were written, so no engine row below
comes from it. Slack is at SS with 5% OCV and 30 ps of setup uncertainty.
Figures that rest on the SRAMs' typical-only views are estimates. The design
is not signed off: the tile's `signoff run` gives SIGNOFF OPEN on its drop.

| target | limit | measured | run |
|---|---|---|---|
| input rate, workload | at least 950 beats per 1,000 cycles | 1,000 | `bench` |
| products, workload | at least 80% of 8 W a cycle | 21,416 per 1,000 cycles (89%) | `bench` |
| bench runs | all pass | 15 of 15 on the RTL | engine sign-off, bench only (commit 2c31e7c) |
| mutants, engine and tile | 26 of 30, 14 of 20 in control | engine 29 of 30 and 15 of 20; tile 96.7% and 80% | engine sign-off, bench only; `final-tile-7` sign-off |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels | same runs |
| tile cells | planned 26,000 | 35,791 synthesized, 44,821 placed | `final-tile-7` |
| tile outline | 52% starting utilization | 161.1 x 149.0 um (24,008 um2), 51.7% at start, 56.8% routed | `final-tile-7` |
| tile setup and hold, both modes | no violation | +14.8 ps at SS, +5.4 ps at FF | `final-tile-7` sign-off |
| tile DRC, LVS, equivalence, gate-level runs | clean | pass | `final-tile-7` sign-off |
| tile clock | slew at most 60 ps | latency 268.0 ps, skew 39.4 ps, slew 54.7 ps, port skew 17.9 ps | `final-tile-7` sign-off |
| tile power | (estimate) | 74.7 mW at the workload | `final-tile-7` sign-off |
| tile static IR drop | at most 0.75% | 0.79% VDD, 0.51% VSS, open | `final-tile-7` sign-off |
| SLVT share, tile | at most 28% of cells | 6.7% of 44,821 cells, every flop on its chain | `final-tile-7` floorplan check |
| engine outline | 2:1, channels at most 12 um | 687.6 x 343.8 um (236,384 um2), channels 11.72 um, band 37.26 um | `final-engine-7` |
| engine routing | no overflow, no DRC | 0 overflow (11.8%), 0 router markers, DRC and LVS pass | `final-engine-7` sign-off |
| engine setup, SS | no violation | +3.9 ps | `final-engine-7` sign-off |
| engine hold | no violation | +15.6 ps | `final-engine-7` sign-off |
| engine slew and load limits | no violation | pass | `final-engine-7` sign-off |
| engine port register skew | at most 50 ps | 51.0 ps on the registered `tready`, open | `final-engine-7` sign-off |
| engine static IR drop | at most 2.25% | 3.97% VDD, 4.15% VSS (604.5 mW), open; the grid built since reads 1.74% and 1.83% in a trial on that layout | `final-engine-7` sign-off, grid trial |
| drop over both levels | at most 3% a rail | 0.79% + 1.74% = 2.53% VDD, 0.51% + 1.83% = 2.34% VSS, from the tile's sign-off and the engine's grid trial | `final-tile-7`, grid trial |
| engine gate-level runs | all pass | 11 of 88 failed on `final-engine-7`'s netlists; 88 of 88 pass on them since the tiles' assertions arm after the reset | `final-engine-7` sign-off, rerun at 89a0a0b |
| SLVT share, engine | at most 28% of cells | 6.4% of 25,214 cells | `final-engine-7` floorplan check |
| flat timing, both modes and corners | no violation | func SS setup -38.3 ps (267 input endpoints), the rest pass | `flat-2` |
| clock latency, engine pin to any sink | at most 595 ps | 571.8 ps | `flat-2` |
| clock skew over both levels | at most 100 ps | 113.4 ps, open | `flat-2` |
| eight tile clock pins | within 15 ps | 13.9 ps | `flat-2` |
| tile port budget record | every port within budget | after the revision: `fib_close` 36.0 ps late, 3 inputs up to 15.0 ps early, open | `flat-1`, `flat-2` |
| scan shift, every chain | all pass | tile 4 of 4, engine 36 of 36 chains | `shift-7` (netlists of `final-tile-5` and `final-engine-7`) |
| four-state simulation, final netlists | no control output unknown after reset | pass | `four-state-7` |

## Status

Closed: the specification, interface and review table, the reference model
and its cases, the full-size RTL of both levels, the engine testbench,
mutants and coverage, constraints by mode, the flow of both levels with
floorplans, power grids, scan chains, clock trees and an ECO stage after
detailed routing, the tile routed to GDS with a whole `signoff run` that
passes every check but its static drop, and the scripts for flat timing, the
clock report, the port budget records, the drop split by layer and the
hand-off views with their checks. `make signoff` chains all of it.

Open, each with its figure in signoff/pending:

- the tile's drop (0.79% against 0.75%), after three grids;
- the engine's rebuild on the new clock tree and grids (`final-engine-9`),
  then its whole `signoff run`, flat timing, the clock report and the port
  budget record on it, the hand-off views and release 1.0;
- on the last signed-off engine (`final-engine-7`, `flat-2`): the engine's
  drop, the registered `tready`'s port skew, the skew over both levels, flat
  setup at SS on 267 input paths, `fib_close` over its budget and three
  inputs early against theirs; the new tree, the grids and the `tready`
  logic address each of them, and none of them is yet measured on the new
  layout;
- hold repair on the engine's input paths, which took more delay cells than
  the routed wires need in `final-engine-7`; its cause is still open (the
  new flow repairs hold from global routing on and reads the port budgets
  after balancing);
- folding the repeated assertion guards of the tile's RTL into one module,
  which waits for the next tile build.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, KLayout
and Python 3.11 with NumPy and pandas (the drop split by layer). No other
package is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases up to date, bench, coverage and mutants of both levels through `signoff`, four-state simulation, tile through global placement with its gates and floorplan check, early sign-off of both levels |
| `make place-tile`, `make place-engine` | the flow of each level through global placement |
| `make final-tile`, `make final-engine` | each level to GDS; the engine builds the tile first, and takes views of the globally routed tile up to its tree and the final views from its global routing on, so `make -j2 final-engine` runs the engine's first stages beside the tile's detailed routing; the finish step runs only when the routed database is newer than the GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks: floorplan and Vt targets, scan shift through every chain, four-state simulation of the netlists, flat timing in both modes at both corners, clock latency and skew per tile, and the tile port budget record |
| `python3 model/generate_cases.py` | writes the bench's cases in tests/cases from the reference model |

Build output goes to `build/`. `make signoff` takes several hours and runs
outside CI.
