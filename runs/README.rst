Runs
====

Each run below decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% on-chip variation and 30 ps of setup uncertainty, in ``func``.
Placement runs use ideal clocks, since no tree is built before the clock tree
stage. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth-w4``
     - 9a2a56a (tile RTL of that time, W = 4)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,463 cells, 11,802 um2 with macros
   * - ``synth-w3``
     - same RTL, W = 3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,897 cells, 11,266 um2 with macros
   * - ``place-tile-w4``
     - 9a2a56a, W = 4
     - detailed placement
     - +38.5
     - 0
     - not run
     - not run
     - not run
     - core 161.6 x 149.6 um, 51.9% at start
   * - ``place-engine``
     - 9432945, tile views of ``place-tile-w4``
     - detailed placement
     - -315.6 (scan ports), +6.2 (function)
     - -1,297.2
     - not run
     - 37% of tiles in the placer's estimate
     - not run
     - die 699.2 x 349.6 um
   * - ``place-engine-2``
     - 27cb879, tile views of ``place-tile-w4``, scan port setup not timed in
       ``func``
     - detailed placement
     - -47.0
     - -47.0
     - not run
     - not read
     - not run
     - die 699.2 x 349.6 um
   * - ``ci``
     - 27cb879, W = 3, from a clean clone
     - detailed placement of the tile
     - +19.3
     - 0
     - not run
     - not run
     - not run
     - 35,823 cells; die 161.1 x 149.0 um, 51.7% at start
   * - ``bench``
     - 9432945
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 runs pass
   * - ``mutants``
     - 9432945
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23 of 30 caught (26 needed), 15 of 20 in control (14 needed)
   * - ``ci`` mutants
     - 27cb879
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - engine 24 of 30 (open), control passed; tile both passed
   * - ``mutants-2``
     - f86ee5f
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - engine 29 of 30 and 15 of 20; tile 29 of 30 and 16 of 20; coverage 100% of lines and branches on both
   * - ``bench-2``
     - 4096845
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 runs pass (15 of 15 items); figures as ``bench``
   * - ``place-engine-3``
     - 2b6ff04, views of the placed W = 3 tile
     - detailed placement
     - -24.9
     - -24.9
     - not run
     - not read
     - not run
     - die 687.6 x 343.8 um, channels 11.72 um, band 37.26 um
   * - ``route-tile-1``
     - 2b6ff04 with the clock hooks
     - detailed routing, stopped in its first pass (DRT-0255)
     - 0 at global routing
     - 0
     - 0 at global routing (6,780 hold buffers)
     - 0
     - not reached
     - 40,530 cells after the tree
   * - ``route-tile-2``
     - same, HB cells for hold
     - detailed routing, stopped again (DRT-0255)
     - 0 at global routing
     - 0
     - 0 at global routing (3,064 hold buffers)
     - 0
     - not reached
     - n/a
   * - ``final-tile``
     - e572134, SRAMs on the M4 track grid
     - GDS
     - +21.5 (flow), setup passes at sign-off
     - 0
     - 12 endpoints at -6.6 ps (flow); 4 endpoints, -2.3 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass at sign-off
     - 44,093 cells, 12,804 um2, 54.9% of the core
   * - ``cts-engine-3``
     - 1791853, views of the tile at global routing
     - clock tree
     - n/a
     - n/a
     - 1,577 hold buffers
     - n/a
     - n/a
     - sinks 583 to 624 ps at SS
   * - ``route-engine``
     - 1791853, from ``cts-engine-3``
     - detailed routing, not finished when the session ended
     - n/a
     - n/a
     - n/a
     - 0 at global routing (11.3% of resources)
     - 8,820 markers after the first pass, 5 after the fifth
     - 21,226 cells at global routing
   * - ``final-tile-2``
     - 90af9d1's flow (straps over the small SRAMs, scan output buffers,
       ICGx4, centred leaves, 20 ps hold margin); RTL unchanged since 9432945
     - GDS
     - +13.4 at sign-off
     - 0
     - +5.0 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass at sign-off
     - 44,904 cells, 6,601 um2 of cells, 56.9% of the core
   * - ``gatesim-guard``
     - 990fa9f, tile of ``final-tile``
     - gate-level simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run passes on both netlists from all four starts
   * - ``place-engine-4``
     - 990fa9f, placement density 0.35
     - detailed placement
     - -32.8
     - -32.8
     - not run
     - not read
     - not run
     - densest 10 um bin 33% (70% at 0.60)
   * - ``cts-engine-4``
     - 990fa9f
     - global routing
     - -117.7 (input gate copy's enable)
     - n/a
     - 0 after 251 buffers
     - 0
     - not run
     - sinks 538.7 to 573.1 ps in the balancing estimate
   * - ``cts-engine-5``
     - cd5d8d5, enable copies
     - global routing
     - -42.1 (1 endpoint)
     - -42.1
     - 0 after 308 buffers
     - 0 (11.7% of resources)
     - not run
     - as ``cts-engine-4``
   * - ``final-tile-3``
     - 17e65f5, the files of ``final-tile-2`` built again from an empty
       build folder at 8 threads
     - GDS
     - +13.4 at sign-off
     - 0
     - +5.0 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass at sign-off
     - as ``final-tile-2``; whole ``signoff run``: 27 checks pass, ``ir``
       open
   * - ``final-engine-6``
     - e6e786c, tile views of ``final-tile-3``, 12 threads
     - GDS
     - -52.5 in the flow's report, -20.7 at sign-off (1 endpoint)
     - -20.7 at sign-off
     - -20.3 ps at FF on 265 endpoints (sign-off)
     - 0 (11.7% of resources)
     - 0 router markers; DRC passes at sign-off on 483 of 2,415 windows
     - die 687.6 x 343.8 um, 36,508 top cells (3,666 um2, 8.7% of the
       free area)
   * - ``final-tile-5``
     - 93bbd9b, from an empty build folder at 8 threads, with the revised
       port budgets (``fib_data`` 700, ``fib_pair_valid`` 600, ``fib_close``
       540 ps)
     - GDS
     - +4.6 in the flow's report, +16.4 at sign-off
     - 0
     - +7.4 ps at FF (sign-off)
     - 0 (18.8% of resources)
     - 0 router markers; DRC and LVS pass at sign-off
     - die 161.1 x 149.0 um, 44,858 placed cells, 56.8% of the core;
       whole ``signoff run``: 26 checks pass, ``ir`` open
   * - ``final-engine-7``
     - e717ca1, tile views of ``final-tile-5``, 12 threads; then the
       legalization stage of 33e2418
     - GDS
     - -14.4 in the flow's report, +3.9 at sign-off
     - 0 at sign-off
     - +15.6 ps (sign-off)
     - 0 (11.8% of resources)
     - 0 router markers; DRC passes at sign-off on 483 of 2,415 windows
     - die 687.6 x 343.8 um, 25,214 top cells after the ECO
   * - ``flat-2``
     - 33e2418, layouts of ``final-engine-7`` and ``final-tile-5``
     - flat timing, clock report, revised port budget record
     - -38.3 (func, SS; 267 input endpoints)
     - -6,512.2
     - +9.1 ps at FF
     - n/a
     - n/a
     - n/a

Width
-----

The first synthesis of the complete tile gave 40,463 cells at W = 4 and
35,897 at W = 3 (``synth_stat.txt`` of the flow's synthesis)::

    W = 4:  40463 1.18E+04 cells   Chip area for module '\spgemm_tile': 11802.378300
    W = 3:  35897 1.13E+04 cells   Chip area for module '\spgemm_tile': 11265.717660

W = 3 lies nearer the planned 26,000 cells, so the design uses it. Both are
far above the plan. The multiply-accumulate unit (six three-stage FP32
adders and the multipliers) and the compute core (two streamers with their
prefetch buffers) each take about 12,000 cells, so the plan's estimate is
corrected in the specification rather than the design cut.

Placed tile
-----------

The tile at W = 4 was placed with every flop swapped to a scan flop and the
RTL's clock gates in. The worst paths are the advance loop, from a window
register through the comparators and the count back to the window select::

    worst setup slack 38.5 ps, total negative slack 0.0 ps
    violating endpoints 0
     38.5  18  u_compute.u_a_streamer.window_coordinate[48]  u_compute.u_a_streamer.view_select[9]

The loop takes 18 levels, as the timing plan allows, with no cut needed. The
placement at W = 3, which the design now uses, is the one that CI makes.

Placed engine
-------------

The engine was placed with the eight tile views. Its functional paths meet
timing, the worst with 6.2 ps, on a register-file counter written from the
AXI4-Lite side. Thirteen endpoints fail, all of them scan ports timed in
``func``::

    -315.6   1  u_axil_interface.request_data[13]  scan_out[35]
    -168.1   7  scan_in[15]                         g_tile[3].u_tile/scan_in[3]

These paths carry no data while ``scan_en`` is held low, and the shift mode
times them at 100 MHz. The engine's ``func`` constraints now leave their
setup untimed, with that reason, and keep their hold. Timed again on the
later engine placement (``place-engine-2``), one endpoint fails::

    worst setup slack -47.0 ps, total negative slack -47.0 ps
    violating endpoints 1
     -47.0  12  s_axis_fiber_tuser[0]  u_distributor.s_axis_fiber_tready

That is the registered ``tready`` computed from the accepted beat's
``tuser`` and ``tdest``, with the port's 450 ps input delay, within the
50 ps that placement allows. The early sign-off of the engine passes with
the new exceptions. This placement still used the tile views of the W = 4
tile; the engine has not been placed with the W = 3 tile yet.

Tile at W = 3
-------------

CI's clean run synthesized the tile with W = 3 (35,823 cells), sized the core
at 158.9 x 146.9 um for 51.7% starting utilization, and placed it::

    worst setup slack 19.3 ps, total negative slack 0.0 ps
    violating endpoints 0
     19.3  16  u_compute.u_match_buffer.back_valid  u_compute.u_sequencer.col[1]

The placement, macro and supply checks and the floorplan check passed on
it, and the floorplan check failed, as it must, on a copy of the settings
with the wrong top layer and on a database with one pin moved off the north
edge. On the W = 4 placement the same supply check had found 3,390 supply
pins of placement buffers on no net::

    fail pins: 3390 supply pins are on no net of their kind

so the flow now reconnects supplies after detailed placement. The first CI
run failed the engine's early sign-off because the tile had no typical
view, which the flow now writes in a session of its own.
The case check also failed once, on a file in tests/cases that the
generator does not write, before it was told to leave such files out.

Global placement of the engine took 20 minutes, most of it in 21
routability iterations that never brought the estimated overflow under 37%
of the routing tiles. The tiles' abstracts block M1 to M6 over 85% of the
die. This is the first thing to read at the engine's global route.

Mutants
-------

The first mutant draw caught 23 of 30 mutants over all modules and 15 of 20
in control logic. The survivors that were read are listed below. Each needs
a better test, and none is removed by changing the design.

* ``spgemm_fp32_add`` round overflow stuck at 0: caught once the ``arith``
  case gained overflowing sums.
* ``spgemm_axil_interface`` request data bit 8 inverted: the ``registers``
  run writes values whose bit 8 decides the range check, so how the mutant
  is applied still needs reading.
* The clock of one fence memory stuck at 0: caught from a zero start, not
  from the all-ones start.
* Several clock gate enables stuck at 1, which cost only power.

Engine placed with the W = 3 tile
---------------------------------

The engine was synthesized and placed again with the views of the placed
W = 3 tile (``place-engine-3``), and timed with the sign-off constraints of
``func`` at SS::

    worst setup slack -24.9 ps, total negative slack -24.9 ps
    violating endpoints 1
     -24.9  10  s_axis_fiber_tuser[0]  u_distributor.s_axis_fiber_tready

The one path is the registered ``tready`` of the fiber input, as before.
The picture (``spgemm_engine_placed.png``) shows the tiles in two rows of
four, the upper row mirrored about X (the corner marks), at 900 pixels,
where the band's cells are too small to show.
With global placement's routability mode switched off, the whole placement
took 21 minutes, where global placement alone had taken 20 minutes of
routability iterations before. The engine now places without that mode,
and routability is judged at global routing.

Tile clock tree
---------------

The tree builder's first tree (``cts-tile-1``) put the 82 clock gates on a
macro tree of their own and balanced it against the 864 free-running
registers with 34 delay buffers. The sinks came out far apart::

    138.14  380.90 latency       (clock pin to sink, fast to slow)
            242.76 skew

A path to ``u_compute.u_match_buffer.back[4]`` passed three delay buffers
and a clock gate, while one to ``u_compute.u_b_streamer.window_last[2]``
passed none. The flow now takes the builder's delay buffers out and delays
each branch by the least that all of its sinks lack against the latest sink,
in steps of one BUFx2 (``clock_balance.tcl``). SRAM clock pins are taken off
the clock before the tree and joined to the nearest leaf of the free-running
tree after it. At SS, late arrivals from the clock pin:

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest sink (ps)
     - Latest sink (ps)
     - Delay buffers
   * - builder's delay buffers removed
     - 197.2
     - 342.6
     - 0
   * - after one pass
     - 291.7
     - 337.3
     - 390
   * - after two passes and legalization (``cts-tile-2``)
     - 297.0
     - 337.3
     - 775

The latest sink stays at 337 ps, 67 ps over the tile's budget of 270 ps in
the plan. What remains above the budget is the depth of the gated branches
(clock gate plus two or three buffer levels after the builder's own three).
The requirement's limit of 595 ps from the engine's pin still leaves about
250 ps for the engine's trunk.

Hold repair after the tree then needed 6,780 BUFx2 cells, most of them five
or so in front of each SRAM input, since the platform bars the HB delay
cells. Global routing had no overflow, but detailed routing stopped in its
first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bank_a1.macro_read_data\[107\] ...
    Failed to find a path between pin u_bank_a1.u_macro/wd_in[91] and source aps:

With the HB cells allowed for that one repair, hold took 3,064 buffers, and
detailed routing stopped again at the same pins. Every pin that failed
belonged to a bank or fence memory whose pins face west. The SRAM pins lie
12 nm above a multiple of the M4 pitch (48 nm) from the macro's origin, as
the M4 tracks do from the die's, but the macros stood at y = 1.08 um, half a
pitch off, so every pin lay between two tracks. The macro script now puts
each SRAM on a row that is also a multiple of the M4 pitch, and the engine
puts each tile on a multiple of the M5 pitch and the site width (0.432 um),
for the same reason at the tile's pins.

Engine clock tree
-----------------

With the tree builder alone (``cts-engine-1``), the eight tile clock pins
were reached between 343 and 557 ps at SS, some through long wires with
256 ps of slew at the pin, so the balancing pass had to hold every other
sink back to the latest tile and the latest sink stood at 842 ps. The tile
pins now hang on an H-tree of their own (``clock_trunk.tcl``): a trunk from
``clk`` up the centre channel to the middle of the band, branches west and
east and again to the four columns, each with a BUFx16f repeater at its
middle, and a tap per column for the tile below and the tile above. The
four corner tiles, the ones read, then arrived within 2.2 ps of each other
(``cts-engine-2``)::

    tile 0 clk arrival 327.1
    tile 3 clk arrival 325.3
    tile 4 clk arrival 327.0
    tile 7 clk arrival 324.9

The top's own latest sink was then a register behind the distributor's
input gate at the west end of the band, which an ICGx1 drove with 170 ps of
slew. With the clock gates swapped for ICGx4 before balancing
(``cts-engine-3``), the balanced sinks, the tiles counted with their mean
sink latency of 315.4 ps, span:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` sinks (ps)
     - ``s_axil_aclk`` sinks (ps)
     - Delay buffers
   * - ``cts-engine-1``, builder's tree
     - 794.4 to 841.9
     - 811.0 to 833.7
     - 819 and 59
   * - ``cts-engine-2``, trunk
     - 616.0 to 653.3
     - 618.2 to 644.9
     - 196 and 33
   * - ``cts-engine-3``, trunk and ICGx4
     - 583.1 to 623.5
     - 587.3 to 600.8
     - 742 and 24

The spread over both clocks is 40 ps, inside the 100 ps limit, but the
latest sink is 29 ps over the 595 ps limit. The tile's own mean latency
(315 ps against the plan's 270) and the trunk's 270 ps (six stages over
about 450 um) make up the sum. These figures are at placement, with the
tile's views from global routing.

Routed tile and its first sign-off
----------------------------------

With the SRAMs on the M4 track grid (``final-tile``), the detailed router
passed the pin faces that had stopped it, and converged in five passes::

    [INFO DRT-0199]   Number of violations = 13057.
    [INFO DRT-0199]   Number of violations = 1685.
    [INFO DRT-0199]   Number of violations = 1043.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 0.

The whole ``signoff run`` of the tile on that GDS passed placement, grid,
routing, DRC, LVS, equivalence, crossings, parasitics, SDC, exceptions,
constrained, corners, power, coverage and the bench, and failed five checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``slack``
     - hold at FF -2.3 ps, 4 of 16,377 endpoints (both modes)
     - SRAM write data inputs; the flow repaired hold on estimates only
   * - ``clocks``
     - clock pin slew at TT 76.7 ps against 60, 22 of 7,772 pins
     - five leaves of the match buffer's and the group packer's gated
       branches drive their flops over long wires (slowest at SS 79.8 ps)
   * - ``electrical``
     - ``scan_out[0]`` to ``[3]`` driven straight by a flop
     - the chains are stitched after the flow buffered the ports
   * - ``ir``
     - 1.78% on VDD and 2.05% on VSS against 0.75%
     - the four fence memories: each is fed only through the few M5 straps
       that cross its 5.5 um width; cells alone stay near 0.57%
   * - ``gatesim``
     - every run failed from the all-ones start
     - the bench's next_ values drove ``rst_n`` high at the first edge,
       before any test process; fixed in the bench (4096845). Run again
       (``gatesim-check``, 90af9d1): all 66 runs from random starts pass,
       and the 22 from all ones fail in the collector's word-count
       assertion at the second edge, because the reset stretcher's
       registers start at ones, which reads as released

A scripted pass on the routed database (buffers on the scan outputs, hold
repair with extracted parasitics, clock leaves moved to their sinks) was
tried. Its incremental detailed routing reported 468,350 markers a third of
the way through its first pass, so it was stopped and is not part of the
flow yet.

Checks of the project's own on the routed tile
----------------------------------------------

The scan shift simulation on the routed tile's netlist (``shift-routed``,
from ``final-tile``) traced and flushed every chain::

    chain 0: PASS  1943 flops, 1943 cycles, inverting, 64 bits compared
    chain 3: PASS  1943 flops, 1943 cycles, inverting, 64 bits compared
    spgemm_tile: 4 chains, 7772 of 7772 scan flops on them, 2007 shift cycles in icarus
    SCAN SHIFT PASS

The floorplan check on the routed tile passed every item, among them the
four chains of 1,943 flops, every flop a scan flop, and an SLVT share of
7.5% of 40,283 cells.

The first four-state run on the engine's netlist after its clock tree
failed to compile: the flow had swapped the clock gates for ICGx4, which had
no simulation model. The model (``sim/ICGx4_ASAP7_75t_L.v``) now stands
beside the ICGx1 one for every simulation of the project's own.

After the reset stretcher was changed to hold the reset as a one, the
gate-level runs of the tile (``gatesim-check`` at eeb550e) passed from all
ones and from two of the three random starts, and the 22 runs from the first
random start failed in the same two assertions of the top's RTL at the
second edge. A start can leave the stretcher released in either polarity, so
those assertions need a guard of their own; that is open. The engine's
mutants passed both bars again (``mutants-check``: 2 of 2 items,
survivors 5, 96, 102, 104, 107 and 108 as before) and coverage stayed at
100%.

The four-state simulation then ran on the engine's netlist after its clock
tree and global routing (``cts-engine-3``, with the reset stretcher as it was
before eeb550e) together with the routed tile's (``four-state-routed``)::

    FOUR-STATE PASS
    1 passed, 0 failed

The scan shift simulation of the engine's netlist after its clock tree and
global routing, with the routed tile's netlist in its eight instances
(``shift-engine-routed``), flushed all 36 chains::

    chain 0: PASS  1943 flops, 1943 cycles, inverting, 64 bits compared
    chain 32: PASS  1215 flops, 1215 cycles, inverting, 792 bits compared
    chain 35: PASS  109 flops, 109 cycles, inverting, 1898 bits compared
    spgemm_engine: 36 chains, 65930 of 65930 scan flops on them, 2007 shift cycles in icarus
    36 passed, 0 failed

Gate-level runs with guarded assertions
---------------------------------------

The two assertions of the top's RTL that fired from some gate-level starts
(the collector's word count and the distributor's credits) now start once
their unit's reset has acted, through a simulation-only flag that the reset
sets. The distributor's latency assertion reads every held count again. The
tile's gate-level runs (``gatesim-guard``, 990fa9f's RTL with the routed
tile of ``final-tile``) then passed on the synthesised and the routed netlist
from all four starts; the only failed item was the pending row, which said
they failed::

    FAIL  gatesim      22 of 23 items passed, 554 s
            fail pending/*: nothing fails under the pending row spgemm_tile:gatesim: remove the row

The row is removed.

Engine placed, tree and global routing again
--------------------------------------------

The engine was synthesised again with the reset stretcher of eeb550e and
placed at a target density of 0.35 (``place-engine-4``, 990fa9f, tile views
from ``final-tile``). The densest 10 um bin of the band holds 33% cells,
where the run at 0.60 (``place-engine-3``) packed the cells near the east
edge to 70%. Placed timing at SS with ideal clocks::

    worst setup slack -32.8 ps, total negative slack -32.8 ps
    violating endpoints 1
     -32.8  11  s_axis_fiber_tuser[0]  u_distributor.s_axis_fiber_tready

After the tree (``cts-engine-4``), global routing had no overflow, but
timing repair ended at -117.7 ps on the enable of a copy of the
distributor's input clock gate. The tree builder had copied that gate, whose
282 input registers lie at the west edge and 36 in the middle of the band,
and placed the copy at the west edge, while the enable
(``s_axis_fiber_tvalid`` and the registered ``tready``) was formed 236 um
away beside the first gate. Read with global-routing parasitics::

    clone_1_u_distributor.u_input_gate.u_cell/ENA   -175.4 ps
    u_distributor.s_axis_fiber_tready/D              -54.8 ps

Each gate whose enable is formed more than 50 um away now gets a copy of
that logic beside it (``gate_enable.tcl``): seven gates, among them both
copies of the distributor's gates. With that (``cts-engine-5``, cd5d8d5),
global routing has no overflow (11.7% of resources), and one endpoint fails
setup, the registered ``tready`` from ``s_axis_fiber_tdest``, by 42.1 ps;
hold repair with a 20 ps margin left no violation (308 buffers).

The balancing pass, which reads clock wires as M5, put the sinks of ``clk``
between 538.7 and 573.1 ps and those of ``s_axil_aclk`` between 542.8 and
566.3 ps (tiles counted with their mean of 261.0 ps). Read again with
global-routing parasitics on ``cts-engine-4`` (tiles again with 261.0 ps)::

    tiles              8   579.8   583.6
    u_axil_interface 109   559.6   584.4
    u_collector     2585   553.0   590.9
    u_distributor    737   557.5   612.8
    u_register_file  314   557.1   580.1
    u_reset_control    7   561.2   568.9

so the sinks span 60 ps, and the distributor's registers at the west edge,
the farthest from the clock pin, stand 18 ps over the 595 ps limit in that
estimate.

Second tile run and its sign-off
--------------------------------

The tile was run again with the fixes for its open checks (``final-tile-2``:
five M5 strap pairs over each small SRAM, a buffer on each scan output,
ICGx4 gates, clock leaves at the centre of their sinks and a 20 ps hold
margin). Its tree spanned 277 to 322 ps at the tree stage, global routing
had no overflow and a setup slack of +4.2 ps, and detailed routing converged
in five passes, as before::

    [INFO DRT-0199]   Number of violations = 12820.
    [INFO DRT-0199]   Number of violations = 1537.
    [INFO DRT-0199]   Number of violations = 975.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 0.

The views were written from its GDS database, one corner a session; its mean
sink latency is 249.6 ps at SS (261.0 ps for ``final-tile``). Its abstract
differs from the first run's only in two threshold-voltage marker layers.
The whole ``signoff run`` of the tile with ``--record`` (at cd5d8d5,
this run's GDS) passed 23 checks, among them slack, clocks, electrical,
gatesim, DRC, LVS, equivalence, mutants and coverage; the three checks whose
pending rows no longer applied failed only on those rows, which are
removed, and the record check wrote the first row of runs/signoff.csv::

    setup slack  +13.4 ps (SS)     hold slack  +5.0 ps (FF)
    clock latency 258.8 ps, skew 57.6 ps, port skew 15.3 ps, clock slew 47.9 ps (SS)
    power 74.5 mW, 44,904 placed cells, 56.9% of the core, 0 DRC violations

The static drop stays open, lower than before::

    fail drop/VDD: 1.1731 % (at most 0.75), 8.21 mV at u_fence_a1.u_macro (44.713, 78.864)
    fail drop/VSS: 1.1491 % (at most 0.75), 8.04 mV at u_fence_b1.u_macro (116.317, 78.864)

The floorplan check on this GDS database passed every item: the four
chains of 1,943 flops, and an SLVT share of 6.7% of 44,904 cells.

The tile built again
--------------------

The build folder of the runs above was lost with its machine, so the tile
was built again from 17e65f5 at the same 8 threads (``final-tile-3``). Every
stage repeated ``final-tile-2`` exactly: the detailed router's passes left
12,820, 1,537, 975, 38 and 0 violations, and the flow's final worst setup
slack is 13.43 ps. The flow took 50 minutes from synthesis to GDS, 33 of
them in detailed routing. The whole ``signoff run`` of the tile on this GDS
(31 minutes at ``-j 3``) ended::

    SIGNOFF OPEN spgemm_tile (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as the recorded run (setup +13.4 ps at SS, hold
+5.0 ps at FF, 74.5 mW). Its DRC ran, as the sign-off does on a die of this
size, on 51 of the die's 255 windows of 10 um.

Engine to GDS and its whole sign-off
------------------------------------

The engine was built from e6e786c with the views of ``final-tile-3``, at
12 threads (``final-engine-6``): 26 minutes from synthesis to global routing
(global placement 1.3 minutes), 37 minutes of detailed routing, 3 minutes
of reports. The balancing pass put the sinks of ``clk`` between 551.7 and
591.7 ps and those of ``s_axil_aclk`` between 557.8 and 580.9 ps, reading
clock wires as M5. Global routing had no overflow (11.7% of resources) and
repair added 119 hold buffers; its worst setup slack was -76.6 ps, on the
registered ``tready``. Detailed routing converged in nine passes::

    7805, 1254, 765, 136, 63, 22, 8, 8, 0 violations

The flow's final report read a worst setup slack of -52.5 ps on one
endpoint, from ``s_axis_fiber_tuser[0]`` to the registered
``s_axis_fiber_tready``. That register hangs on the top's ungated branch
and its clock arrives about 100 ps before the mean arrival at the port
registers, which the port budget counts from; the distributor's input
registers sit behind its input gate and later delay cells.

The whole ``signoff run`` of the engine (30 minutes at ``-j 11``) passed
lock, size, placement, equivalence, design, parasitics, corners, grid,
macros, coverage, bench, exceptions, constrained, power, SDC, routing, LVS,
RTL, mutants, DRC and goals. DRC ran on 483 of the die's 2,415 windows of
10 um; 225,040 markers in rules that stock blocks break too were not
judged. It failed::

    slack       setup -20.7 ps at SS, 1 endpoint (s_axis_fiber_tuser[0] to the registered tready)
                hold -20.3 ps at FF, 265 endpoints (mostly s_axis_fiber_tdata into the input registers),
                -11.5 ps at TT on rst_n into the reset sampler
    clocks      clock pin slew 124.1 ps at TT on 2 of 3,754 pins (u_distributor.fib_close)
    electrical  slew over 0.32 ns on 18 to 34 pins a corner, worst 0.353 ns at SS
    ir          6.02% on VDD and 6.35% on VSS against 2.25%, inside tiles 4 and 1, 98 bump points a rail
    gatesim     every run stops at the first edge in assertions of the tiles' RTL
    structure   constant s_axil_bresp[0] and s_axil_rresp[0], unread address bits 1 and 0
    crossings   scan_in into the tiles' chains, taken as asynchronous in func
    record      no row for the engine yet
    levels      open, since the tile's own run is open on its drop

The structure and crossing items are what the interface specifies
(responses are OKAY or SLVERR, address bits 1 and 0 are ignored) and scan
data that ``func`` never captures; they are now listed in the engine's
configuration with those reasons. The others are in signoff/pending with
these figures. The gate-level runs simulate the tiles as their RTL, and the
tiles' assertions read state at the first edge, before the reset has acted,
as the top's did before they got their guard; the tiles' assertions have no
such guard yet.

The project's own checks on this engine's netlist both passed: the scan
shift simulation through all 36 chains with the routed tile in each
instance (``shift-engine-final``)::

    36 passed, 0 failed
    SCAN SHIFT PASS

and the four-state simulation of the engine's and the tile's final
netlists (``four-state-final``)::

    1 passed, 0 failed

A second whole run of the engine on the same database (with ``--record``,
at 3d35bb7, 36 minutes at ``-j 10``) passed structure and crossings with
the entries above, and again every other check but the open ones. Its power
was 6.9 mW and its drop 0.64% and 0.60%, because the tile's GDS had been
streamed again by the flow after the tile's own sign-off, so ``levels``
found no run that had judged that GDS and the tiles counted with no power::

    fail spgemm_tile: no run of its own has judged this GDS

Those figures are not used, and the row it wrote to runs/signoff.csv is not
committed; the drop stays open with the first run's 6.02% and 6.35%.

Flat timing, clock tree and port budget
---------------------------------------

Flat timing of both levels (``flat-1``: the engine's and the tile's final
netlists from their sign-off runs, each tile instance with the tile's SPEF
by its path) ran in both modes at both corners, about 6 minutes each. Func
at FF and shift at both corners pass; func at SS fails::

    setup -51.7 ps, 3 endpoints: the registered s_axis_fiber_tready (-51.7),
      u_distributor.fib_data[79] into tile 7 (-9.4) and tile 3 (-6.5)
    hold +3.6 ps
    ports against the neighbours' registers at 595 ps: setup -88.1 ps (tready),
      hold -38.5 ps on m_axis_result_tdata outputs

The clock report (``make flat-clocks``) gives, at SS::

    instance                    pin  flops min    max   mean   pin to last sink   skew
    g_tile[1].u_tile          296.9   511.0  568.6  529.9    271.7               57.6
    top, clk                          466.2  525.5  493.8                        59.3
    top, s_axil_aclk                  501.4  523.2  514.2                        21.8
    PASS latency, clock pin to every sink       568.6 ps, limit 595 ps, 66010 sinks
    FAIL skew over all sinks of both levels     102.4 ps, limit 100 ps
    PASS spread of the eight tile clock pins     10.7 ps, limit 15 ps

so the latency limit that was open at the tree stage is met once routed,
and the spread over both levels is 2.4 ps over its limit. The first port
budget record (``make port-budget``) finds three tile inputs over their
450 ps budget at SS: ``fib_data`` at 670.0 ps, ``fib_pair_valid`` at
563.1 ps and ``fib_close`` at 502.1 ps; every output and the other inputs
are within budget. The reports and both records are in runs/flat/.


Both levels with the revised port budget
----------------------------------------

The one revision of the tile's port budget that the requirements allow was
made from the first record of ``flat-1``: ``fib_data`` 700 ps,
``fib_pair_valid`` 600 ps and ``fib_close`` 540 ps (the other inputs stay
at 450 ps, the outputs at 750 ps of output delay), with the engine's
matching entries in the tile's sign-off configuration. Both levels were
then built again from an empty build folder on a new machine (a run
``final-tile-4`` had been started on the previous machine, which was
replaced before it ended).

The tile (``final-tile-5``, 93bbd9b, 8 threads) took 56 minutes from
synthesis to GDS, 37 of them in detailed routing (the tree and global
routing steps ran a second time, since the balancing script was edited
during the run for the engine only; the second tree's database has the same
checksum as the first). Its tree spans 282.0 to
322.7 ps at the tree stage, as in ``final-tile-3``; global routing had no
overflow (18.8% of resources), a worst setup slack of +0.2 ps (the revised
``fib_data`` budget now binds, at ``beat_data``) and 118 hold buffers.
Detailed routing converged in eight passes::

    12873, 1482, 1049, 19, 3, 2, 2, 0 violations

The flow's final report reads +4.6 ps of setup slack. The whole
``signoff run`` of the tile on this GDS (32 minutes at ``-j 3``, with
``--record``) ended::

    SIGNOFF OPEN spgemm_tile (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    setup slack  +16.4 ps (SS, fib_data[187] to beat_data[187])    hold slack  +7.4 ps (FF)
    clock latency 265.7 ps, skew 44.4 ps, port skew 12.2 ps, clock slew 49.6 ps (SS)
    power 74.7 mW, 44,858 placed cells, 56.8% of the core, 0 DRC violations
    fail drop/VDD: 1.1733 % (at most 0.75), 8.21 mV at u_fence_a1.u_macro (44.713, 78.864)
    fail drop/VSS: 1.1493 % (at most 0.75), 8.04 mV at u_fence_b1.u_macro (116.317, 78.864)

Its row in runs/signoff.csv replaces that of ``final-tile-3``.

The engine (``final-engine-7``, e717ca1 with the views of ``final-tile-5``,
12 threads) carries the changes that the first engine sign-off asked for: an
M8/M9 mesh of 1.8 um straps every 10 um per rail against the 6% drop, the
clock target half a step higher against the 102.4 ps skew, the registered
``tready`` clocked two steps later, a hold margin of 40 ps, a 20% slew
margin in repair, a stronger driver for any clock sink over 60 ps of slew
at SS, and an ECO stage after detailed routing. Synthesis to global routing
took 16 minutes. The balancing put the sinks of ``clk`` between 558.0 and
605.5 ps and those of ``s_axil_aclk`` between 570.6 and 592.0 ps, reading
clock wires as M5; no clock sink exceeded 60 ps of slew in that estimate.
Global routing had no overflow (11.8% of resources) and repair added 570
hold buffers; its worst setup slack was -34.8 ps (TNS -89.2 ps), on the
registered ``tready``. Detailed routing converged in eight passes::

    7871, 1079, 774, 88, 16, 4, 4, 0 violations

The ECO stage (``flow/common/eco_route.tcl``) extracted the routed wires and
timed both corners::

    [INFO FLW-0961] ECO before: setup -58.0 ps (slow) 159.1 ps (fast), hold 43.3 ps (slow) 10.8 ps (fast).
    [INFO FLW-0963] ECO: 357 cells added or resized; wires of 24267 nets removed, to be routed again.
    [INFO FLW-0961] ECO after: setup -2.6 ps (slow) 159.3 ps (fast), hold 41.1 ps (slow) 16.8 ps (fast).

With extracted wires, 217 input paths from ``s_axis_fiber_tdata`` into the
distributor's ``in_data`` registers missed setup by up to 58.0 ps, which the
global-routing estimate had not shown. Each of them carries five HB4 delay
cells from the hold repair, about 80 ps each at SS, and its hold slack at FF
with extracted wires is +129.9 ps, so two would have done: the repair at the
tree and at global routing read these paths' hold well below what the
routed wires give. The cause of that gap is not settled. The ECO's repair
resized 425 cells (346 of them to a faster threshold voltage, 79 up in
size) and added 2 buffers and 4 hold buffers, and every signal net was
routed again along the updated global routes, in nine passes::

    7925, 1157, 892, 102, 41, 14, 2, 2, 0 violations

The stage had locked the cells it resized, and 7 of them overlapped their
neighbours, so the filler step's placement check stopped. The ECO stage now
lets resized cells move too. For this run, a scripted legalization
(``make legalize-engine``, ``flow/common/eco_legalize.tcl``) moved 56 cells
by at most 2.2 um. Routing only their 113 nets again crashed the router
after reporting broken connections on nets it had not touched (as routing
only the changed nets had on a routed tile), so every signal net was routed
again, globally and then in detail, in eight passes::

    7744, 1129, 810, 77, 17, 4, 4, 0 violations

The flow's final report then read a worst setup slack of -14.4 ps (TNS
-713.5 ps) and a drop of 2.05% in its own analysis. The route stage took 84
minutes with the ECO, the legalization 37.

The whole ``signoff run`` of the engine on this GDS (``--record``, 38
minutes at ``-j 10``; DRC on 483 of the die's 2,415 windows of 10 um)
passed lock, size, placement, structure, design, equivalence, parasitics,
corners, grid, crossings, exceptions, constrained, bench, coverage, SDC,
power, macros, routing, RTL, LVS, mutants, DRC and goals; ``slack`` and
``electrical`` passed their every item, setup +3.9 ps at SS and hold
+15.6 ps, and failed only on their pending rows, which are removed. It
ended::

    SIGNOFF FAIL spgemm_engine (not signed off): 23 passed; failed: ir, slack, electrical; open: gatesim, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its drop check read 0.51% and 0.46% at 7.0 mW, with the tiles at no power:
the engine's flow had passed through the tile's finish step, which streamed
the tile's GDS again, and the tile's second sign-off run on that GDS
(``--record -j 4``, the same 26 checks passing, the same figures) ended
during the engine's run. The finish step of either level now runs only when
its routed database is newer than its GDS. A second run of the engine's
levels, power, drop, timing, slew, clock and gate-level checks on the same
database, after the tile's run (``--only`` into a folder of its own), read::

    pass  slack, electrical (every item)
    open  clocks   port_skew/func/SS/clk: 51.0 ps (at most 50), the registered s_axis_fiber_tready
    open  ir       drop/VDD 3.9659 % (at most 2.25), 27.8 mV at g_tile[3].u_tile
                   drop/VSS 4.146 % (at most 2.25), 29 mV at g_tile[6].u_tile, 604.5 mW
    open  gatesim  11 of 22 items
    open  levels   the tile's run is OPEN

The mesh took the drop from 6.02% and 6.35% to 3.97% and 4.15%; the hot
spots are inside tiles, with 78 VSS and 98 VDD bump points. The clock slew
of ``final-engine-6`` is met; the registered ``tready`` now has its setup
(it passes) but lies 51.0 ps from the port registers' mean clock, 1.0 ps
over the port skew limit, since its clock is set 48 ps after the others.
The gate-level runs of the final netlist all pass (44 of 44); those of the
synthesized netlist from random start seed 1 (11 runs) stop at 3 ns::

    [3000] %Error: spgemm_output_writer.sv:166: Assertion failed in spgemm_engine_tb.dut.u_g_tile[5].u_tile.u_output_writer: output writer: request with no full result bank

The tiles' assertion guard arms on any low reset seen at an edge; a random
start of the top's reset registers may give one before the real reset
arrives. That cause is not yet confirmed in the waveform. The engine's row
that ``--record`` wrote to runs/signoff.csv carries the 7.0 mW of the first
drop check and is not committed.

The project's own checks on these netlists (``shift-7``, ``four-state-7``)
passed: the scan shift through the tile's 4 chains and the engine's 36
(``SCAN SHIFT PASS``), the shift check's two broken netlists failing as they
must, the four-state simulation of both final netlists (``1 passed, 0
failed``), and the floorplan checks of both routed databases (SLVT 6.7% of
44,858 tile cells and 6.4% of 25,214 engine cells, every flop on its chain).

Flat timing (``flat-2``) ran in both modes at both corners. Func at FF and
shift at both corners pass; func at SS reads::

    setup -38.3 ps, 267 endpoints: the registered s_axis_fiber_tready (-38.3) and
      the distributor's in_data registers from s_axis_fiber_tdata (-37.8 and less)
    hold +33.0 ps
    ports against the neighbours' registers at 595 ps: setup -54.6 ps (tready), hold -27.9 ps
      on m_axis_result_tdata outputs

Flat timing counts the port delays from the mean clock arrival of all
65,901 register pins of both levels (539.6 ps at SS), while the engine's
own sign-off counts them from its 3,645 registers (502.4 ps), where the same
paths pass with +3.9 ps; the 37 ps between the two references is the flat
miss on the input paths. The clock report gives, at SS::

    PASS latency, clock pin to every sink                571.8 ps, limit 595 ps, 66010 sinks
    FAIL skew over all sinks of both levels              113.4 ps, limit 100 ps, 458.4 to 571.8
    FAIL engine clock pin to each tile clock pin         307.6 ps, limit 270 ps, g_tile[3].u_tile
    PASS spread of the eight tile clock pins              13.9 ps, limit 15 ps
    PASS tile clock pin to every sink of that tile       264.2 ps, limit 270 ps, g_tile[3].u_tile
    FAIL skew inside each tile                            44.4 ps, limit 40 ps, g_tile[4].u_tile

The top's own registers now start at 458.4 ps (466.2 in ``flat-1``), so the
half-step offset did not close the skew over both levels; it grew from
102.4 to 113.4 ps. The last three lines are the plan's budgets.

The port budget record after the one revision (``make port-budget
PORT_BUDGET_RECORD=revised``) finds, against the revised budgets::

    fib_close       late 576.0 ps at SS against 540   (36.0 over; 502.1 against 450 in flat-1)
    fib_data        late 670.9 ps against 700 (met; 670.0 against 450 in flat-1), early -5.9 ps at SS against 0
    fib_pair_valid  late 588.3 ps against 600 (met; 563.1 against 450 in flat-1)
    fib_valid       early -15.0 ps at FF against 0
    fib_rows        early -3.9 ps at FF against 0

and every output and the other inputs within budget. Both records are in
runs/flat/.

Where the ECO's legalization needed a second full detailed route, the route
stage of the next engine run needs none: the ECO stage now lets the cells it
resizes move. The over-repair of hold on the input paths, the tready
register's clock offset (48 ps; a smaller one is to be tried against both
its setup and the port skew limit), the drop inside the tiles and the assertion guard
under a random start are the next items.

Drop, clock estimate and tready
-------------------------------

The decomposition of the drop (``make ir-layers``, scripts/ir_layers.py)
rebuilds sign-off's worst drop from its currents and the layout's widths
within 0.1%, and splits it along the path to the feed point. On
``final-tile-5`` the fence memories' 8.21 mV read 5.28 mV of M6 between a
landing and the macro, 1.00 mV of M5 and 1.24 mV of the macro's M4 pins; on
``final-engine-7`` the engine's 27.8 mV read 15.2 mV of M8, 2.5 mV of M7
and 8.9 mV of the tiles' M6 pins, where the solver draws each tile's
current at its centre line.

Both grids were first tried on those routed databases, with the power grid
built again by the flow's own pdngen script and solved with sign-off's
resistances, sources and power (a trial outside the flow, at 4 threads, 30
seconds a rail for the tile and 90 for the engine)::

    tile, landings every 10.8 um                 1.17% / 1.15%  (reproduces sign-off)
    tile, landings every 5.4 um                  0.79% / 0.63%  (a row end beside a bank now worst)
    tile, and M5 straps every 3.6 um             0.56% / 0.54%
    engine, as built                             3.97% / 4.15%  (reproduces sign-off)
    engine, M7 every 5.4 um                      3.19% / 3.34%
    engine, and M8/M9 of 1.8 um every 5 um       2.17% / 2.17%  (breaks the kit's 1 um wide-metal spacing)
    engine, M7 pair 0.3 um apart at the centre   1.83% / 1.82%
    engine, M8/M9 of 1.5 um every 5 um, M7 1 um  1.74% / 1.83%  (built)

The tile (``final-tile-6``, 2a620da, 8 threads) was built again with its M5
straps every 3.6 um and the engine's landings every 5.4 um: 66 minutes to
GDS, 35 of them in detailed routing, in eight passes::

    13941, 1794, 1223, 46, 9, 6, 6, 0 violations

Global routing used 19.1% of resources with no overflow, the tree spans
285.0 to 324.0 ps in the balancing's estimate, and repair added 268 hold
buffers. The flow's final report reads +1.2 ps of setup slack. The
sign-off run on it read setup +14.8 ps at SS, hold +5.4 ps at FF, clock
latency 268.0 ps, skew 39.4 ps, clock slew 54.7 ps, 74.7 mW and every check
passing but the drop::

    fail drop/VDD: 0.79 % (at most 0.75), 5.53 mV at clkbuf_0_u_compute.u_b_streamer.u_window_gate.gated_clk
    pass drop/VSS: 0.51 %

Its split::

    VDD  M6 0.13, V5 0.05, M5 0.33, V4 0.29, V3 0.43, V2 0.28, M2/M1 rail 3.95, V1 0.08 mV
    VSS  M6 0.33, V5 0.38, M5 1.27, V4 0.38, M4 pin 1.24 mV (u_fence_a0)

The fence memories are no longer worst. The VDD miss is a clock root
buffer at the west end of a row that starts at a fiber bank's halo, 2.7 um
from the first M5 strap, with a second clock buffer beside it; the trial had
placed no such pair at a row end. This is the third grid of the tile that
misses its 0.75% (1.78%, 1.17%, 0.79%), so the row stays in
signoff/pending. An M5 strap at every row end beside a macro is the fix
that the split points to.

The balancing estimates clock wires with M5's resistance. On the routed
``final-engine-7`` the same tree timed with M5 at placement read the top's
registers 48 ps later on average than the extracted wires, the
distributor's input registers at the band's west end up to 97 ps later;
timed with M7's resistance, every unit's mean stood within 10 ps of the
extracted one (standard deviation 8.9 ps over 3,762 sinks). This gap is also
the likely cause of the hold over-repair on the input paths: at the tree and
at global routing those registers seemed later than they are, so their hold
looked harder. Two engine runs on the new grids used the M7 estimate, and
both were stopped after the tree stage:

- ``engine-8-m7`` (0ab85c4) centred the target 19 ps below the latest
  sink. Under the M7 estimate the latest sink was a top register at
  612.2 ps, not a tile, so the top's registers landed between 575.2 and
  614.2 ps, and hold repair after the tree added 5,187 buffers.
- ``engine-8-blocks`` (e0733f1) took the target from the tiles' sinks
  alone, but read their clock pins before the balancing delays the trunk:
  a target of 483.1 ps from the latest tile at 502.1 ps, sinks left from
  500.9 to 624.9 ps, and 5,550 hold buffers.

``final-engine-8`` (01da147) therefore keeps ``final-engine-7``'s balancing
(M5 estimate, half a step above the latest sink) with the new grids, the
new ``tready`` logic and no clock offset for its register. The tile budget
hook (``flow/engine/tile_budget.tcl``, a maximum delay on each fiber input
of the tiles) was not used in it either, since it came with the 5,000 hold
buffers of both stopped runs and its part in them was not separated.
