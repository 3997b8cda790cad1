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
W = 3. The tile's figures are from `final-tile-8` (commit a5cf139, the
inputs of `final-tile-7`, with the same figures) and its whole `signoff run
--record`. The engine's are from `final-engine-12` (the flow of 6ba2eb7 to
its routed database, `final-engine-11`, then the in-place SLVT swap of
de81d10) and its whole `signoff run --record` (runs/signoff.csv). Flat
timing, the clock report over both levels and the port budget record are
from `flat-5` (de81d10, on `final-engine-12` and `final-tile-8`). Slack is
at SS with 5% OCV and 30 ps of setup uncertainty. Figures that rest on the
SRAMs' typical-only views are estimates. The design is not signed off: the
tile's `signoff run` gives SIGNOFF OPEN on its drop, and the engine's gives
SIGNOFF OPEN on one pin's slew and on the tile's open run (`levels`).

| target | limit | measured | run |
|---|---|---|---|
| input rate, workload | at least 950 beats per 1,000 cycles | 1,000 | `bench` |
| products, workload | at least 80% of 8 W a cycle | 21,416 per 1,000 cycles (89%) | `bench` |
| bench runs | all pass | 15 of 15 on the RTL | `final-engine-12` sign-off |
| mutants, engine and tile | 26 of 30, 14 of 20 in control | pass at both levels | `final-engine-12` and `final-tile-8` sign-offs |
| coverage, both levels | 90% of lines and branches | pass at both levels | same runs |
| tile cells | planned 26,000 | 35,801 synthesized, 44,821 placed | `final-tile-8` |
| tile outline | 52% starting utilization | 161.1 x 149.0 um (24,008 um2), 51.7% at start, 56.8% routed | `final-tile-8` |
| tile setup and hold, both modes | no violation | +14.8 ps at SS, +5.4 ps at FF | `final-tile-8` sign-off |
| tile DRC, LVS, equivalence, RTL, gate-level runs | clean | pass | `final-tile-8` sign-off |
| tile clock | slew at most 60 ps | latency 268.0 ps, skew 39.4 ps, slew 54.7 ps, port skew 17.9 ps | `final-tile-8` sign-off |
| tile power | (estimate) | 74.7 mW at the workload | `final-tile-8` sign-off |
| tile static IR drop | at most 0.75% | 0.79% VDD, 0.51% VSS, open | `final-tile-8` sign-off |
| SLVT share, tile | at most 28% of cells | 6.7% of 44,821 cells, every flop on its chain | `final-tile-8` floorplan check |
| engine outline | 2:1, channels at most 12 um | 687.6 x 343.8 um (236,384 um2), channels 11.72 um, band 37.26 um | `final-engine-12` sign-off |
| engine routing | no overflow, no DRC | 0 overflow (13.6%), 0 router markers; routing, DRC (483 of 2,415 windows) and LVS pass | `final-engine-12` sign-off |
| engine setup and hold, both modes | no violation | pass at every corner (hold +13.8 ps at FF) | `final-engine-12` sign-off |
| engine slew and load limits | no violation | 1 pin over 0.32 ns (0.358 ns at a south-edge port buffer), open | `final-engine-12` sign-off |
| engine clock, port register skew | at most 50 ps, slew 60 ps | pass | `final-engine-12` sign-off |
| engine RTL against the final netlist | equal | pass | `final-engine-12` sign-off |
| engine static IR drop | at most 2.25% | 2.21% VDD, 2.24% VSS | `final-engine-12` sign-off |
| drop over both levels | at most 3% a rail | 0.791% + 2.212% = 3.003% VDD (just over), 0.51% + 2.24% = 2.75% VSS | `final-tile-8`, `final-engine-12` sign-offs |
| engine gate-level runs | all pass | pass | `final-engine-12` sign-off |
| SLVT share, engine | at most 28% of cells | 5.9% of 20,304 cells | `final-engine-12` floorplan check |
| flat timing, both modes and corners | no violation | pass (func setup +9.0 ps at SS, hold +2.4 ps at SS, +10.2 ps at FF); against the neighbours' registers setup -70.3 ps (`m_axis_result_tready`), hold -56.4 ps at SS and -77.8 ps at FF (`s_axil_rdata`), open | `flat-5` |
| clock latency, engine pin to any sink | at most 595 ps | 522.9 ps | `flat-5` |
| clock skew over both levels | at most 100 ps | 72.0 ps at SS, 82.8 ps at FF | `flat-5` |
| eight tile clock pins | within 15 ps | 19.6 ps, open (the trunk's centre buffer legalized 12 um east) | `flat-5` |
| tile port budget record | every port within budget | `fib_data` 558.7 ps against 700 (814.5 in `flat-3`); `fib_k_dim` 20.7 ps and `res_data` 3.0 ps late, `rst_n` 1.4 ps early at FF, open | `flat-5` |
| scan shift, every chain | all pass | tile 4 of 4, engine 36 of 36 | `shift-9` (`final-engine-12`, `final-tile-8`) |
| four-state simulation, final netlists | no control output unknown after reset | pass | `four-state-9` (`final-engine-12`, `final-tile-8`) |

## Status

Closed: the specification, interface and review table, the reference model
and its cases, the full-size RTL of both levels, the engine testbench,
mutants and coverage, constraints by mode, the flow of both levels with
floorplans, power grids, scan chains, clock trees, an ECO stage after
detailed routing and an in-place SLVT swap stage, the tile routed to GDS
with a whole `signoff run` that passes every check but its static drop, the
engine routed to GDS with setup, hold, clocks, RTL, routing, DRC, LVS and
drop passing at sign-off, and the scripts for flat timing, the clock report, the
port budget records, the drop split by layer and the hand-off views with
their checks. `make signoff` chains all of it.

Open, each with its figure in signoff/pending:

- the tile's drop (0.79% against 0.75%), after three grids; with the
  engine's 2.212% the sum over both levels is 3.003% on VDD, just over 3%,
  since the engine's M7 straps were narrowed to the kit's maximum width
  (0.62 um, from 1.0 um, which broke M7.W.2) and its drop rose from 1.73%;
- on the engine (`final-engine-12`): one pin over the slew limit (a port
  buffer's weak driver, which needs a larger cell and a new route), and
  `levels`, which stays open while the tile's run is;
- flat timing against the neighbours' registers (setup -70.3 ps on
  `m_axis_result_tready`, hold -56.4 ps and -77.8 ps on `s_axil_rdata`),
  the spread of the eight tile clock pins (19.6 ps against 15), and the
  tile input budgets still missed in `flat-5`;
- the hand-off views and release 1.0 on a signed-off result;
- folding the repeated assertion guards of the tile's RTL into one module,
  which waits for the next tile build. The bench's AXI4-Lite write and read
  response tasks repeat each other's shape on different channels and were
  left as two tasks.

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
