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
W = 3: the tile of `final-tile-5` (built from commit 93bbd9b) and the engine
of `final-engine-7` (e717ca1, then the legalization stage of 33e2418), their
sign-off runs, and flat run `flat-2` at 33e2418. Slack is at SS with 5% OCV
and 30 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
views are estimates. The design is not signed off: `signoff run` gives
SIGNOFF OPEN on the tile, on its drop, and on the engine the whole run gave
SIGNOFF FAIL on three pending rows that its figures no longer needed (slack
and electrical now pass) and on a drop read with the tiles counted at no
power (see below); its open items are the drop, one port register's clock
skew, 11 gate-level runs and the tile's own drop.

| target | limit | measured | run |
|---|---|---|---|
| input rate, workload | at least 950 beats per 1,000 cycles | 1,000 | `bench` |
| products, workload | at least 80% of 8 W a cycle | 21,416 per 1,000 cycles (89%) | `bench` |
| bench runs | all pass | 15 of 15 on the RTL | engine sign-off |
| mutants, engine and tile | 26 of 30, 14 of 20 in control | pass both bars | engine and tile sign-off |
| coverage, both levels | 90% of lines and branches | pass | engine and tile sign-off |
| tile cells | planned 26,000 | 35,791 synthesized, 44,858 routed | `final-tile-5` |
| tile outline | 52% starting utilization | 161.1 x 149.0 um (24,008 um2), 51.7% at start, 56.8% routed | `final-tile-5` |
| tile setup and hold, both modes | no violation | +16.4 ps at SS, +7.4 ps at FF | `final-tile-5` sign-off |
| tile DRC, LVS, equivalence, gate-level runs | clean | pass | `final-tile-5` sign-off |
| tile clock pin slew, TT | at most 60 ps | 49.6 ps at SS, passes | `final-tile-5` sign-off |
| tile static IR drop | at most 0.75% | 1.17% VDD, 1.15% VSS, open | `final-tile-5` sign-off |
| SLVT share, tile | at most 28% of cells | 6.7% of 44,858 cells | `final-tile-5` floorplan check |
| engine outline | 2:1, channels at most 12 um | 687.6 x 343.8 um (236,384 um2), channels 11.72 um, band 37.26 um | `final-engine-7` |
| engine routing | no overflow, no DRC | 0 overflow (11.8%), 0 router markers, DRC and LVS pass | `final-engine-7` sign-off |
| engine setup, SS | no violation | +3.9 ps | `final-engine-7` sign-off |
| engine hold | no violation | +15.6 ps | `final-engine-7` sign-off |
| engine slew and load limits | no violation | pass | `final-engine-7` sign-off |
| engine clock pin slew, TT | at most 60 ps | passes | `final-engine-7` sign-off |
| engine port register skew | at most 50 ps | 51.0 ps on the registered `tready`, open | `final-engine-7` sign-off |
| engine static IR drop | at most 2.25% | 3.97% VDD, 4.15% VSS (604.5 mW), open | `final-engine-7` sign-off, second run |
| engine gate-level runs | all pass | 11 of 88 fail (synthesized netlist, random start seed 1), open | `final-engine-7` sign-off |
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
detailed routing, and both levels routed to GDS with a whole `signoff run`
each. The tile passes every check but its static drop; the engine passes
setup, hold, slew and load limits, DRC and LVS. Flat timing, the clock
report and both port budget records (before and after the one revision) are
scripted and their results are in runs/flat/. `make signoff` chains all of
it.

Open, each with its figure in signoff/pending: the tile's drop (1.17%); the
engine's drop (3.97% and 4.15%), the registered `tready`'s clock skew
(51.0 ps against 50), 11 gate-level runs of the synthesized engine netlist
that stop in a tile assertion armed before the real reset; the skew over
both levels (113.4 ps); flat setup at SS on 267 input paths, where flat
timing counts port delays from the mean over every register of both levels
and the engine's sign-off from its own port registers; `fib_close` 36 ps
over its revised budget, and three inputs early against theirs. The
engine's recorded whole run read its drop with the tiles at no power, since
the tile's GDS had been streamed again before the tile's own run had judged
it; a second run of the engine's power, drop and timing checks (same
database, after the tile's run) gives the figures above, and the engine's
row in runs/signoff.csv is not committed for that reason. The flow's input
paths carry more hold delay cells than the routed wires need (five where two
would do), which the ECO stage's Vt swaps made up for; its cause is open.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, KLayout
and Python 3.11. No other package is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases up to date, bench, coverage and mutants of both levels through `signoff`, four-state simulation, tile through global placement with its gates and floorplan check, early sign-off of both levels |
| `make place-tile`, `make place-engine` | the flow of each level through global placement |
| `make final-tile`, `make final-engine` | each level to GDS (the engine builds the tile and its views first); the finish step runs only when the routed database is newer than the GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks: floorplan and Vt targets, scan shift through every chain, four-state simulation of the netlists, flat timing in both modes at both corners, clock latency and skew per tile, and the tile port budget record |
| `python3 model/generate_cases.py` | writes the bench's cases in tests/cases from the reference model |

Build output goes to `build/`. `make signoff` takes several hours and runs
outside CI.
