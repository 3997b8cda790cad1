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
W = 3. The tile's figures are from `final-tile-7` (commit 0edea40) and its
whole `signoff run`. The engine's are from `final-engine-10` (the ECO stage of
commit 1f6dd19 on `final-engine-9`'s routed database, whose tree comes from
the flow of 22f6314 and its global routing from 51f5b17) and its whole
`signoff run --record` (runs/signoff.csv). Flat timing, the clock report
over both levels and the port budget record are from `flat-3` (c4c0fb3, on
`final-engine-10` and `final-tile-7`). Slack is at SS with 5%
OCV and 30 ps of setup uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates. The design is not signed off: the tile's
`signoff run` gives SIGNOFF OPEN on its drop, and the engine's SIGNOFF FAIL.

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
| engine outline | 2:1, channels at most 12 um | 687.6 x 343.8 um (236,384 um2), channels 11.72 um, band 37.26 um | `final-engine-10` sign-off |
| engine routing | no overflow, no DRC | 0 overflow (12.1%, global routing of `final-engine-9`), 0 router markers in the flow; sign-off: 17,033 Min_Area markers on M2 and more on M3 to M6, 17,259 DRC markers in 483 windows and 6 wires missing from the GDS, open | `final-engine-10` sign-off |
| engine setup, SS | no violation | +4.8 ps | `final-engine-10` sign-off |
| engine hold | no violation | -57.4 ps at FF on 284 fiber input paths, -17.5 ps at SS, open | `final-engine-10` sign-off |
| engine slew and load limits | no violation | 7 pins over 0.32 ns at SS (scan enable of two clock gates, 0.460 ns), open | `final-engine-10` sign-off |
| engine port register skew | at most 50 ps | 78.6 ps at SS, 99.0 ps at FF, on the fiber input registers, open; clock slew 158.9 ps at TT on `in_last`, open | `final-engine-10` sign-off |
| engine RTL against the final netlist | equal | 2,657 of 3,678 registers differ, 71 without a partner, open | `final-engine-10` sign-off |
| engine static IR drop | at most 2.25% | 1.73% VDD, 1.83% VSS at 604.2 mW | `final-engine-10` sign-off |
| drop over both levels | at most 3% a rail | 0.79% + 1.73% = 2.52% VDD, 0.51% + 1.83% = 2.34% VSS | `final-tile-7`, `final-engine-10` sign-offs |
| engine gate-level runs | all pass | pass | `final-engine-10` sign-off |
| SLVT share, engine | at most 28% of cells | 6.4% of 25,214 cells | `final-engine-7` floorplan check |
| flat timing, both modes and corners | no violation | func SS setup -99.5 ps (`fib_data` into tiles 3 and 7), hold -30.8 ps at SS and -49.2 ps at FF on fiber inputs, open | `flat-3` |
| clock latency, engine pin to any sink | at most 595 ps | 585.8 ps | `flat-3` |
| clock skew over both levels | at most 100 ps | 115.5 ps (470.3 to 585.8 ps), open | `flat-3` |
| eight tile clock pins | within 15 ps | 8.3 ps | `flat-3` |
| tile port budget record | every port within budget | `fib_data` 114.5 ps late, four more up to 21.2 ps late, `res_request` 13.4 ps early at FF, open; `fib_close` now within | `flat-3` |
| scan shift, every chain | all pass | tile 4 of 4 (`shift-7`), engine 36 of 36 chains, 65,930 scan flops (`shift-8`) | `shift-7` (`final-tile-5`), `shift-8` (`final-engine-10`, `final-tile-7`) |
| four-state simulation, final netlists | no control output unknown after reset | pass | `four-state-8` (`final-engine-10`, `final-tile-7`) |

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

- the tile's drop (0.79% against 0.75%), after three grids; the sum over
  both levels meets 3% on each rail;
- on the engine (`final-engine-10`): hold at the fiber inputs (-57.4 ps at
  FF), the fiber input registers' port skew (99.0 ps at FF) and one clock
  pin's slew, the scan enable slew at two clock gates, the routing and DRC
  markers that followed from the ECO extracting before it wrote its
  database (the stage writes first since), 254 M7 width markers in the
  band not yet read, 6 wires missing from the GDS, and the RTL check against the final netlist (2,657 registers differ, 71
  without a partner), whose cause is not yet read;
- flat timing (`flat-3`): setup -99.5 ps from the band's `fib_data[162]`
  into tiles 3 and 7 through long placement buffers, the fiber input hold,
  the skew over both levels (115.5 ps) and five tile input budgets late;
- the ECO's second round on extracted wires, then the whole sign-off, flat
  timing, the clock report, the port budget record, the hand-off views and
  release 1.0 on its result;
- hold repair on the engine's input paths: the ECO now takes out balancing
  delay that the routed clock made too long (51 buffers, the fiber input
  registers about 107 ps earlier in its trial), but its repair timed the
  merged clock nets on global routing's estimate and left -57.4 ps;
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
| `make eco-engine` | the route stage's ECO again, from the database the stage kept from before it; `make final-engine` goes on from its result |
| `make final-tile`, `make final-engine` | each level to GDS; the engine builds the tile first, and takes views of the globally routed tile up to its tree and the final views from its global routing on, so `make -j2 final-engine` runs the engine's first stages beside the tile's detailed routing; the finish step runs only when the routed database is newer than the GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks: floorplan and Vt targets, scan shift through every chain, four-state simulation of the netlists, flat timing in both modes at both corners, clock latency and skew per tile, and the tile port budget record |
| `python3 model/generate_cases.py` | writes the bench's cases in tests/cases from the reference model |

Build output goes to `build/`. `make signoff` takes several hours and runs
outside CI.
