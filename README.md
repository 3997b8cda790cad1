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

FIGURES_TABLE

## Status

STATUS_TEXT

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
| `make signoff` | every level from a clean checkout to GDS and the whole sign-off |
| `python3 model/generate_cases.py` | writes the bench's cases in tests/cases from the reference model |

Build output goes to `build/`.
