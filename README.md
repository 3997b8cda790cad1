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

![routed engine (final-engine-21): eight tile abstracts, the band of top logic between the rows, routing shown](runs/spgemm_engine_routed.png)

## Targets and results

Figures come from the runs named in [runs/README.rst](runs/README.rst), with
W = 3. The tile's figures are from `final-tile-11`, built from an empty
build folder in a clean checkout of 2439b33; `final-tile-12` (733feb9, from
an empty build folder) equals it, and its whole `signoff run --record`,
made again on c2aa13d's checkout, gives SIGNOFF PASS with the same figures.
The engine's figures are from `final-engine-21`: HEAD's RTL (unchanged
since c2aa13d), views of `final-tile-12`, the route stage's ECO with the
guard of 4160470 and the detour stage, SLVT swap and hold stage of
286b428's `make final-engine` (`final-engine-20`), then the slew stage and
the hold stage again that 9ac816c's `make final-engine` adds, and its
whole `signoff run --record`, whose engine rows are in runs/signoff.csv.
The engine's floorplan check, scan shift, the four-state run of the final
netlists and the hand-off come from the project's checks run on the same
layouts, and flat timing, the clock report over both levels and the port
budget record from `flat-10` on `final-engine-21` and `final-tile-12`.
runs/README.rst lists what each stage of those runs read. Slack is at SS
with 5% OCV and 30 ps of setup uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates. Both levels are signed off: the whole
`signoff run` gives SIGNOFF PASS for the tile (`final-tile-12`) and for the
engine (`final-engine-21`, 29 checks). The project's own flat checks still
miss: flat timing misses the slew limit at 19 tile pins and the
neighbours' setup on the fiber input paths, and one tile input misses its
budget by 3.9 ps.

| target | limit | measured | run |
|---|---|---|---|
| input rate, workload | at least 950 beats per 1,000 cycles | 1,000 | `bench` |
| products, workload | at least 80% of 8 W a cycle | 21,416 per 1,000 cycles (89%) | `bench` |
| bench runs | all pass | 15 of 15 on the RTL | `final-engine-21` sign-off |
| mutants, engine and tile | 26 of 30, 14 of 20 in control | pass at both levels | `final-engine-21` and `final-tile-11` sign-offs |
| coverage, both levels | 90% of lines and branches | pass at both levels | same runs |
| tile cells | planned 26,000 | 35,791 synthesized, 44,877 placed | `final-tile-11` |
| tile outline | 52% starting utilization | 161.1 x 149.0 um (24,008 um2), 51.7% at start, 56.8% routed | `final-tile-11` |
| tile setup and hold, both modes | no violation | +7.0 ps at SS, +4.7 ps at FF (after the SLVT swap of 132 cells; -12.9 ps at SS before it) | `final-tile-11` sign-off |
| tile DRC, LVS, equivalence, RTL, gate-level runs, slew | clean | pass | `final-tile-11` sign-off |
| tile clock | slew at most 60 ps | latency 269.0 ps, skew 49.5 ps, port skew 12.4 ps, slew 38.9 ps at most (65.8 ps in `final-tile-10`, before sinks over 50 ps at SS got a stronger leaf) | `final-tile-11` sign-off |
| tile power | (estimate) | 74.7 mW at the workload | `final-tile-11` sign-off |
| tile static IR drop | at most 0.75% | 0.561% VDD, 0.514% VSS (0.791% in `final-tile-8`, before the row-end straps) | `final-tile-11` sign-off |
| SLVT share, tile | at most 28% of cells | 6.8% of 44,877 cells, every flop on its chain | `final-tile-11` floorplan check |
| engine outline | 2:1, channels at most 12 um | 687.6 x 343.8 um (236,384 um2), channels 11.72 um, band 37.26 um | `final-engine-21` sign-off |
| engine routing | no overflow, no DRC | 0 overflow, 0 router markers; routing, DRC and LVS pass | `final-engine-21` sign-off |
| engine setup and hold, both modes | no violation | +9.3 ps at SS, +5.4 ps at FF (after the SLVT swap of 31 cells, the hold stage's 3 delay cells, the slew stage's 17 repeaters and the second hold stage's 2 delay cells; -1.6 ps and -8.8 ps before the swap) | `final-engine-21` sign-off |
| engine slew and load limits | no violation | no pin over 0.32 ns at any corner, worst 0.280 ns at SS (6 pins over, worst 0.520 ns, in `final-engine-20`, before the slew stage); no load over its limit | `final-engine-21` sign-off |
| engine clock, port register skew | at most 50 ps, slew 60 ps | 42.5 ps at SS, 37.5 ps at TT, 35.0 ps at FF (the registered `tready`), slew 38.6 ps at most | `final-engine-21` sign-off |
| engine RTL against the final netlist | equal | pass | `final-engine-21` sign-off |
| engine static IR drop | at most 2.25% | 2.213% VDD, 2.242% VSS at 605.2 mW | `final-engine-21` sign-off |
| drop over both levels | at most 3% a rail | 0.561% + 2.213% = 2.774% VDD, 0.514% + 2.242% = 2.756% VSS | `final-tile-11`, `final-engine-21` sign-offs |
| engine gate-level runs | all pass | pass | `final-engine-21` sign-off |
| SLVT share, engine | at most 28% of cells | 5.3% of 22,850 cells, 3,787 flops on the four top chains | `final-engine-21` floorplan check |
| flat timing, both modes and corners | no violation | setup and hold met in both modes at both corners (func setup +9.3 ps and hold +6.6 ps at SS, +243.1 and +4.7 ps at FF); slew over the limit on 19 pins at SS and 2 at FF, all tile hold cells right behind tile inputs (worst 367.5 ps at `g_tile[7].u_tile/hold5200/A`, behind `fib_data[19]`), none of them the engine's; against the neighbours' registers setup -66.9 ps at SS (`s_axis_fiber_tdest[1]` to the registered `tready`; -42.8 ps in `flat-8`), hold +50.3 ps at SS and +18.1 ps at FF; open | `flat-10` |
| clock latency, engine pin to any sink | at most 595 ps | 534.9 ps (an `s_axil_aclk` register) | `flat-10` |
| clock skew over both levels | at most 100 ps | 77.8 ps at SS, 61.6 ps at FF | `flat-10` |
| eight tile clock pins | within 15 ps | 11.9 ps at SS, 10.6 ps at FF | `flat-10` |
| clock inside a tile, the specification's split | 280 ps from the tile pin, 50 ps of skew; trunk 315 ps | 275.7 ps, 49.5 ps, trunk 243.1 ps at SS | `flat-10` |
| tile port budget record | every port within budget | every early edge met at FF; late at SS every input within budget but `fib_k_dim`, 453.9 ps against 450 (453.2 ps in `flat-8`); `res_data` 234.0 ps against 250; open | `flat-10` |
| scan shift, every chain | all pass | tile 4 of 4 on `final-tile-11` (`shift-11`, with both failing cases failing); engine 36 of 36 (65,963 scan flops) on `final-engine-21` | `shift-11`, project check on `final-engine-21` |
| four-state simulation, final netlists | no control output unknown after reset | pass | project check on `final-engine-21` (`final-tile-11`) |
| hand-off views | Liberty arcs and LEF pins as the layout | 40 views; the engine Liberty's arcs equal flat timing within 0.0 ps at SS and FF, 614 LEF pins at their places; both failing cases fail | `make handoff RUN_NAME=final-engine-21`, `make -k check-handoff` |
| hand-off constraints | the same port figures in any timing session as the flow's reading | the tile's six files (two modes, three corners) equal the flow's reading within 0.01 ps on its final database (1,419 figures in `func`, 1,407 in `shift`), and the engine's six on `final-engine-21`'s (2,297 in `func`, 2,054 in `shift`); the four files that earlier hand-offs copied fail | `check-sdc` on `final-tile-12` and `final-engine-21` |
| register port across `rst_n` | a transaction not answered by R0 completed after the reset against the reset register file | 189 of 189 cases on HEAD's RTL, 165 of 189 before the mend | `make reset-sweep` |
| `STATUS` over a short load | each tile's open-load bit rises once and falls once, five cycles after the last beat leaves | 8 of 8 sweeps on HEAD's RTL, 2 of 8 before the mend | `make status-sweep` |

## Status

Closed: the specification, interface and review table, the reference model
and its cases, the full-size RTL of both levels, the engine testbench,
mutants and coverage, constraints by mode, the flow of both levels with
floorplans, power grids, scan chains, clock trees, an ECO stage after
detailed routing and an in-place SLVT swap stage at both levels, the tile
routed to GDS and signed off (`final-tile-11`, SIGNOFF PASS), the engine on
HEAD's RTL routed to GDS and signed off (`final-engine-21`, SIGNOFF PASS in
29 checks), flat setup and hold in both modes at both corners and the clock
report over both levels (`flat-10`), and the scripts
for flat timing, the clock report, the port budget records, the drop split
by layer and the hand-off views with their checks. `make signoff` chains
all of it.

Closed since `final-engine-16`:

- a register access in flight at `rst_n`: a transaction whose response is
  not presented by R0 is now performed after the reset against the reset
  register file (`make reset-sweep` in `make ci`: 189 of 189 cases pass,
  165 on the RTL before the mend). HEAD's register file holds the
  accesses off through its registered ready level and the AXI4-Lite
  interface takes an acknowledgement only while the register file is ready;
- hand-off constraints that mean the same in any timing session: each
  level's constraints are written per mode and corner with the reference
  register's clock arrival in every port delay, and `check-sdc` reads each
  in a session without sign-off's helper and compares every port with the
  flow's reading; the four files that earlier hand-offs copied unchanged
  fail it;
- the open-load bit of `STATUS` holds the distributor's open flag three
  cycles longer, so that it no longer falls for three cycles inside a load
  whose last beat leaves within three cycles of its first (`make
  status-sweep` in `make ci`: 8 of 8 sweeps pass, 2 on the RTL before the
  mend);
- the engine laid out on HEAD's RTL and signed off (`final-engine-21`,
  SIGNOFF PASS): setup +9.3 ps, hold +5.4 ps, no pin over the slew limit,
  port register skew 42.5, 37.5 and 35.0 ps at SS, TT and FF, `levels`
  passing on the tile's sign-off made again on c2aa13d's checkout;
- the engine's slew: the slew stage (`make eco-slew-engine`, now part of
  `make final-engine`) put 17 repeaters along the routed wires of the six
  nets that `final-engine-20` had over the limit (worst 0.520 ns), and its
  detailed routing went to 0 markers in four passes with the clock tree's
  non-default rules off the routed clock nets (on `final-engine-16`, with
  them on, it stood at 619 and 539 markers); the hold stage then mended
  the two register port paths that it had left at -5.3 ps at SS;
- flow stages for the last misses of the routed engine: in the route
  stage's ECO, guides over the pins' box for a net whose incremental global
  route runs over 3 times its pins' half perimeter plus 20 um (129 nets on
  `final-engine-20`; `make net-detours-engine` lists routed nets over that
  measure, and fails on `final-engine-17`'s 21 nets); the detour stage
  (`make eco-detours-engine`), which routes such nets again over their
  pins' box after the route stage; the SLVT swap in rounds, on the data
  path of each failing path and on the drivers of pins over the slew
  limit, tile inputs included; and the hold stage (`make
  eco-hold-engine`: delay cells off a failing setup path, then before the
  load pins of each hold path nearest its endpoint, where setup keeps
  5 ps). These stages read a path's data path from the endpoint back to the
  launching register or port (flow/common/eco_paths.tcl), and take the
  clock tree's non-default rules off the routed clock nets before they
  route, which the router otherwise read as hundreds of spacing markers
  that it could not clear;
- the engine's port register skew at every corner: the fiber input
  registers' clock gate is fed from the trunk's west column tap through
  delay buffers, and the input registers take no extra step of lateness;
- four corrections of the interface and the specification: a tile's loads
  against its result banks, the fiber memory timing of a cutting beat, the
  tile's `sts_loading` and `sts_result_held` timing at its ports, and the
  write-before-read rule stated once;
- thirteen corrections of the interface and the specification (one false
  timing rule, two contradictions and ten figures or rules a testbench
  needs), with the design's figures from RTL simulation.

Open, each with its figure in signoff/pending where sign-off judges it:

- flat timing (`flat-10`): slew over the limit on 19 pins at SS, all tile
  hold cells right behind tile inputs (worst 367.5 ps), since the tile was
  signed off with a driving cell on its inputs and sign-off does not judge
  the engine's slew at the tile's pins; the SLVT swap takes the drivers of
  such pins, and 19 stayed over the limit; and setup against the
  neighbours' registers -66.9 ps on
  `s_axis_fiber_tdest[1]` to the registered `tready` (-56.5 ps on a keep
  input), since the port registers capture before the neighbours' 595 ps
  (the registered `tready` at 521.7 ps, the keep check's register at
  436.9 ps behind three hold cells of 265 ps); `flat-9` read 25 pins and
  -67.1 ps, `flat-8` 31 pins and -42.8 ps;
- the tile input budgets: `fib_k_dim` 3.9 ps late at SS (`flat-10`, as in
  `flat-9`; 3.2 ps in `flat-8`, 67.6 ps in `flat-6`), after three attempts;
- release 1.0, which needs nothing open;
- the status sweep's limits: since the interface does not fix the edge at
  which a read samples its register, an open-load fall one edge late on
  every tile at once would pass; it covers one load shape (one row, one
  column, one beat per operand) with the result stream never stalled, so
  the free-set bit never reads 0; the computing bit has no span that a read
  must see high;
- the hand-off scripts load a level as the view and flat scripts do
  (flow/handoff/sdc_load.tcl repeats lines of flow/handoff/views.tcl and
  scripts/flat_load.tcl); the two sweep benches share their clocks and
  register write (tb/spgemm_sweep_bench.svh), but the four-state bench
  still repeats that clock set-up;
- folding the repeated assertion guards of the tile's RTL into one module,
  which waits for the next tile build (`final-tile-11` was built on the RTL
  as it stood). The bench's AXI4-Lite write and read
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
| `make ci` | the test command: model self-test, cases up to date, bench, coverage and mutants of both levels through `signoff`, four-state simulation, the register port swept across `rst_n` (`make reset-sweep`), `STATUS` swept over a short load (`make status-sweep`), tile through global placement with its gates and floorplan check, early sign-off of both levels |
| `make place-tile`, `make place-engine` | the flow of each level through global placement |
| `make eco-engine` | the route stage's ECO again, from the database the stage kept from before it; `make final-engine` goes on from its result |
| `make eco-slew-engine SIGNOFF_ENGINE_OUT=dir` | the slew stage on the routed engine: repeaters along the routed wire of each pin that the sign-off in `dir` reads over the slew limit; `make final-engine` runs it after the hold stage's swap |
| `make final-tile`, `make final-engine` | each level to GDS; the engine builds the tile first, and takes views of the globally routed tile up to its tree and the final views from its global routing on, so `make -j2 final-engine` runs the engine's first stages beside the tile's detailed routing; the finish step runs only when the routed database is newer than the GDS; after the engine's finish, sign-off's slack and slew of the finished engine (`signoff run --only slack,electrical`, about 2 minutes) feed the in-place SLVT swap (`make eco-vt-engine`) and then the hold stage (`make eco-hold-engine`: delay cells off a failing setup path, and before the own load pins of each hold path, with the split nets routed again), and the finish runs again if a cell changed; then sign-off's timing again, the swap again, the slew stage (`make eco-slew-engine`) on the pins still over the slew limit, and where it changed the engine the finish, sign-off's timing and the hold stage once more |
| `make eco-detours-engine` | the detour stage on the routed engine: routed nets over 3 times their pins' half perimeter plus 20 um lose their wires and are routed again over their pins' box; `make final-engine` runs it before the finish |
| `make net-detours-engine` | lists the finished engine's routed signal nets that run over 3 times their pins' half perimeter plus 20 um, the measure by which the route stage's ECO replaces a global route's guides; fails if any |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks: floorplan and Vt targets, scan shift through every chain, four-state simulation of the netlists, the routed nets' detours, flat timing in both modes at both corners (slack, slew and load over both levels, and the ports against the neighbours' registers), clock latency and skew per tile, and the tile port budget record; `SIGNOFF_ARGS` is passed to each `signoff run` (for instance `--record -j 14`) |
| `make signoff-tile`, then `make signoff SIGNOFF_LEVELS=engine` | the same in two parts, so that the tile's sign-off runs beside the engine's route stage |
| `make handoff RUN_NAME=run`, `make -k check-handoff check-sdc-fails` | the hand-off views of both levels into build/handoff with a manifest, and the checks of the engine's Liberty arcs against flat timing, of its LEF pins against the floorplan, and of each hand-off SDC, read in a session without sign-off's helper, against the flow's own constraints at every port; `check-sdc-fails` must fail on the constraints/ files as earlier hand-offs copied them |
| `python3 model/generate_cases.py` | writes the bench's cases in tests/cases from the reference model |

Build output goes to `build/`. `make signoff` takes several hours and runs
outside CI.
