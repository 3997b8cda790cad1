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

![placed tile](runs/spgemm_tile_placed.png)

## Targets and results

Figures come from commit 27cb879 and the runs in [runs/README.rst](runs/README.rst),
with W = 3. Slack is setup at SS with 5% OCV and 30 ps uncertainty, on ideal
clocks at placement.

| target | limit | measured | run |
|---|---|---|---|
| input rate, workload | at least 950 beats per 1,000 cycles | 1,000 | `bench` |
| products, workload | at least 80% of 8 W a cycle (19,200 per 1,000 cycles) | 21,416 (89%) | `bench` |
| bench runs | all pass | 11 of 11 | `bench` |
| mutants, all modules (engine) | 26 of 30 | 24 of 30, open | `ci` |
| mutants, control (engine) | 14 of 20 | passed | `ci` |
| mutants (tile) | 26 of 30 and 14 of 20 | passed | `ci` |
| tile cells | planned 26,000, at most 78,000 synthesized | 35,823 | `ci` |
| tile outline | 52% starting utilization | 161.1 x 149.0 um die, 51.7% | `ci` |
| tile placed WNS, `func` | at least -50 ps | +19.3 ps, 0 failing | `ci` |
| engine placed WNS, `func` | at least -50 ps | -47.0 ps, 1 failing endpoint | `place-engine-2` |
| engine outline | 2:1, channels at most 12 um | 699.2 x 349.6 um, 11.99 um channels, with W = 4 tile views | `place-engine` |
| early sign-off, both levels | SIGNOFF PARTIAL | PARTIAL on both | `ci` |
| clock insertion delay | at most 595 ps, skew 100 ps | not built yet | |
| static IR drop | 0.75% tile, 2.25% top | not run yet | |
| SLVT share | at most 28% of cells | not measured yet | |
| flat timing, both modes and corners | no violation | not run yet | |

## Status

Closed: the specification and interface, the review table, the reference
model and its cases, the full-size RTL of both levels, the engine testbench
with its eleven runs and the four-state simulation, constraints by mode for
both levels, and the flow of both levels through placement at 1.0 GHz.

Open, and listed in signoff/pending where signoff judges them: the engine's
mutant score (24 of 30 against 26), the engine placement that CI does not
repeat and that still uses the tile views of a W = 4 placement, and
everything from the clock tree on: routing, GDS, the clock budgets, the
power grid and IR drop, flat timing, the port budget record, `make signoff` and
the whole sign-off. The design is not signed off.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.
No other package is installed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases up to date, bench and mutants through `signoff`, four-state simulation, tile through global placement with its gates and floorplan check, early sign-off of both levels |
| `make place-tile`, `make place-engine` | the flow of each level through global placement |
| `python3 model/generate_cases.py` | writes the bench's cases in tests/cases from the reference model |

Build output goes to `build/`.
