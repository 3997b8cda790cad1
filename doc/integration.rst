Integration notes
=================

The engine ``spgemm_engine`` is delivered as one hardened block. It holds
eight instances of the hardened tile ``spgemm_tile`` in two rows of four and
a band of top logic between the rows, as planned in :doc:`specification`.
Its ports, their protocols and its registers are defined in
:doc:`interface`, including the producer's rule that keeps a third load to
one tile from blocking the fiber input (Interface, Flow control and
latency).

Outline and pins
----------------

The outline is a rectangle of 687.582 x 343.791 um (236,384.5 um2) with its
origin at the lower left corner. Tiles 0 to 3 form the lower row from west
to east, with their origins at x = 4.050 + 172.8k um and y = 4.226 um.
Tiles 4 to 7 stand above them, mirrored about X, from y = 190.526 um. The
band of top logic spans y = 153.266 to 190.526 um, and the channels between
the columns are 11.718 um wide.

Tile signals use M1 to M6 and the top's signals M1 to M7. M8 and M9 carry
only power. The abstract blocks M1 to M9 across the engine, so no signal of
the core may cross it.

The fiber input stream enters on the west edge and the result stream leaves
on the east edge, both within the band. Every other pin is on the south
edge. The register port, the clocks, the resets and the top's scan chains
lie around its middle, with ``clk`` at the centre, and the scan chains of
each column of tiles lie in the edge gap or channel beside that column. The
north edge has no pins.

West and east pins are 0.032 um wide along the edge and reach 0.192 um into
the outline, on M4 and M6 in turn, so that the band holds 296 pins on the
west edge (a pitch of about 0.126 um) and 135 on the east edge (about
0.276 um). South pins are on M5, 0.024 um wide and 0.192 um deep, and stand
0.192 um apart within a group. The bits of a bus rise along the edge,
northwards on the west and east edges and eastwards on the south edge. In
the register port the single-bit pins lie among the bits of the buses, so
their ranges overlap. Positions are pin centres in the engine's placed
database (run ``final-engine-21``), against which ``check-lef-pins`` holds
the LEF abstract (see `Views`_).

.. csv-table::
   :header: Pin, Bits, Dir, Side, Layer, Position (um)

   ``s_axis_fiber_tvalid``, 1, in, west, M4, y 153.324
   ``s_axis_fiber_tready``, 1, out, west, M6, y 153.424
   ``s_axis_fiber_tlast``, 1, in, west, M4, y 153.564
   ``s_axis_fiber_tdest[2:0]``, 3, in, west, M4 and M6 (even bits on M6), y 153.680 to 153.936
   ``s_axis_fiber_tuser[1:0]``, 2, in, west, M4 and M6 (even bits on M4), y 154.092 to 154.192
   ``s_axis_fiber_tkeep[31:0]``, 32, in, west, M4 and M6 (even bits on M4), y 154.332 to 158.224
   ``s_axis_fiber_tdata[255:0]``, 256, in, west, M4 and M6 (even bits on M4), y 158.364 to 190.480
   ``scan_in[3:0]``, 4, in, south, M5, x 0.588 to 1.740
   ``scan_out[3:0]``, 4, out, south, M5, x 0.780 to 1.932
   ``scan_in[19:16]``, 4, in, south, M5, x 2.124 to 3.276
   ``scan_out[19:16]``, 4, out, south, M5, x 2.316 to 3.468
   ``scan_in[7:4]``, 4, in, south, M5, x 169.356 to 170.508
   ``scan_out[7:4]``, 4, out, south, M5, x 169.548 to 170.700
   ``scan_in[23:20]``, 4, in, south, M5, x 170.892 to 172.044
   ``scan_out[23:20]``, 4, out, south, M5, x 171.084 to 172.236
   ``scan_in[32]``, 1, in, south, M5, x 172.428
   ``scan_out[32]``, 1, out, south, M5, x 172.620
   ``s_axil_aresetn``, 1, in, south, M5, x 320.940
   ``s_axil_awaddr[11:0]``, 12, in, south, M5, x 321.132 to 323.628
   ``s_axil_awready``, 1, out, south, M5, x 321.324
   ``s_axil_awvalid``, 1, in, south, M5, x 321.516
   ``s_axil_wdata[31:0]``, 32, in, south, M5, x 323.820 to 330.924
   ``s_axil_wready``, 1, out, south, M5, x 324.012
   ``s_axil_wstrb[3:0]``, 4, in, south, M5, x 324.204 to 325.548
   ``s_axil_wvalid``, 1, in, south, M5, x 324.396
   ``s_axil_bready``, 1, in, south, M5, x 331.116
   ``s_axil_bresp[1:0]``, 2, out, south, M5, x 331.308 to 331.692
   ``s_axil_bvalid``, 1, out, south, M5, x 331.500
   ``s_axil_arvalid``, 1, in, south, M5, x 331.884
   ``s_axil_arready``, 1, out, south, M5, x 332.076
   ``s_axil_araddr[11:0]``, 12, in, south, M5, x 332.268 to 334.380
   ``s_axil_rdata[31:0]``, 32, out, south, M5, x 334.572 to 341.292
   ``s_axil_rready``, 1, in, south, M5, x 334.764
   ``s_axil_rresp[1:0]``, 2, out, south, M5, x 334.956 to 335.532
   ``s_axil_rvalid``, 1, out, south, M5, x 335.148
   ``scan_in[35]``, 1, in, south, M5, x 341.484
   ``scan_out[35]``, 1, out, south, M5, x 341.676
   ``s_axil_aclk``, 1, in, south, M5, x 342.780
   ``clk``, 1, in, south, M5, x 343.788
   ``rst_n``, 1, in, south, M5, x 344.892
   ``scan_en``, 1, in, south, M5, x 345.084
   ``scan_in[33]``, 1, in, south, M5, x 345.276
   ``scan_out[33]``, 1, out, south, M5, x 345.468
   ``scan_in[11:8]``, 4, in, south, M5, x 514.956 to 516.108
   ``scan_out[11:8]``, 4, out, south, M5, x 515.148 to 516.300
   ``scan_in[27:24]``, 4, in, south, M5, x 516.492 to 517.644
   ``scan_out[27:24]``, 4, out, south, M5, x 516.684 to 517.836
   ``scan_in[34]``, 1, in, south, M5, x 518.028
   ``scan_out[34]``, 1, out, south, M5, x 518.220
   ``scan_in[15:12]``, 4, in, south, M5, x 684.108 to 685.260
   ``scan_out[15:12]``, 4, out, south, M5, x 684.300 to 685.452
   ``scan_in[31:28]``, 4, in, south, M5, x 685.644 to 686.796
   ``scan_out[31:28]``, 4, out, south, M5, x 685.836 to 686.988
   ``m_axis_result_tvalid``, 1, out, east, M4, y 153.420
   ``m_axis_result_tready``, 1, in, east, M6, y 153.680
   ``m_axis_result_tlast``, 1, out, east, M4, y 153.948
   ``m_axis_result_tid[2:0]``, 3, out, east, M4 and M6 (even bits on M6), y 154.256 to 154.768
   ``m_axis_result_tuser``, 1, out, east, M4, y 155.052
   ``m_axis_result_tdata[127:0]``, 128, out, east, M4 and M6 (even bits on M6), y 155.344 to 190.380

Clocks
------

``clk`` runs at 1.0 GHz in ``func`` and at 100 MHz in ``shift``.
``s_axil_aclk`` is ``clk`` divided by 2 in the neighbour. Its rising edges
must coincide at the engine's pins with every other rising edge of ``clk``,
and it falls on the rising edge of ``clk`` in between. The engine's
constraints declare it as a clock generated from the ``clk`` pin with no
delay between the two pins, and every path between the two clocks is timed,
with no synchronizer. An offset between the two pins therefore takes the
same amount from the margin of those paths. In ``shift`` the tester drives
both pins with the same 100 MHz waveform.

The requirement allows at most 595 ps at SS from the ``clk`` pin to every
flop and SRAM clock pin, and 100 ps of skew over the sinks of both levels,
``s_axil_aclk`` included. The figures below come from flat timing of both
levels with sign-off's extracted parasitics, run ``flat-10`` (the layouts of
``final-engine-21`` and ``final-tile-12``). A latency is taken midway
between early and late arrival, from the clock's own pin. The SRAM clock
pins among the sinks load the tree with the capacitance of the SRAMs'
typical-only views at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Earliest and latest sink of both levels, and their spread
     - 457.1 to 534.9 ps, 77.8 ps
     - 284.2 to 345.8 ps, 61.6 ps
   * - The eight tile clock pins, earliest to latest
     - 231.2 to 243.1 ps
     - 159.5 to 170.0 ps
   * - Mean of the top's ``clk`` registers
     - 479.0 ps
     - 298.7 ps
   * - Mean of the ``s_axil_aclk`` registers
     - 521.7 ps
     - 295.5 ps
   * - Neighbours' registers, in the integration constraints
     - 595 ps
     - 371.0 ps (595 ps x 298.8 / 479.2)

The integration constraints take the two means of the top's ``clk``
registers from the hand-off's own sessions on the engine's final database
with the tile's views and sign-off's parasitics (479.2 ps at SS and
298.8 ps at FF for ``final-engine-21``), within 0.2 ps of the flat figures
above.

Every figure of the requirement's clock section is met on these layouts:
the latest sink at 534.9 ps (an ``s_axil_aclk`` register), the spread of
both levels 77.8 ps at SS and 61.6 ps at FF, the tile clock pins within
11.9 ps of each other, the trunk
at most 243.1 ps and each tile's own tree at most 275.7 ps with 49.5 ps of
skew inside a tile.

The neighbours clock their registers 595 ps after the clock pin at SS, the
requirement's insertion delay, so the core delivers each edge to the
engine's ``clk`` pin at the same time as to the roots of the neighbours'
trees. No figure is given for the other corners. The integration
constraints for FF scale 595 ps by the top's mean ``clk`` register latency
at FF over that at SS, on the assumption that the neighbours' trees scale
between corners as the engine's does. Nothing is given or derived for TT,
and no integration constraints are written for it.

Every sink must lie within 595 ps. The top's registers are balanced to
524 ps and the output port registers to 548 ps at SS on the estimate of the tree
(Specification, Clock tree); routed, the top's ``clk`` registers average
479.0 ps, 116 ps before the neighbours' registers. Input setup and output
hold are therefore the close checks at the boundary (see `Port timing`_).

Resets
------

Both resets are active low and synchronous, and neither passes a
synchronizer in the engine. ``rst_n`` is sampled by one register on
``clk``, and ``s_axil_aresetn`` goes straight to the register port's flops
on ``s_axil_aclk``. Each must come from a register of the neighbour on the
same clock and meet the port timing below. A reset that is asserted
asynchronously, at power-on for example, is synchronized by the neighbour
first. At power-on both are asserted, each for at least one edge of its
running clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Resets
     - Neighbour
   * - ``rst_n``
     - ``clk``
     - The tiles, the distributor, the collector and the register file
     - Any pulse counts, one cycle included, and the engine stretches it.
       ``clk`` runs while it is low and for 16 cycles after its release.
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - The AXI4-Lite interface logic only
     - Asserted together with the reset of the AXI4-Lite master, since
       transactions in flight are dropped without a response.

No port accepts a transfer while the logic behind it is in reset, so the
neighbour needs no timer of its own and waits for the ready signals. After
``rst_n`` the producer starts every load again with ``tuser[1]`` set on its
first beat. A result packet that the reset cut short has no ``tlast``, and
the consumer recognises it by the next beat 0 on the same ``tid``. The
sequence of each reset, cycle by cycle, is defined in Interface, Clocks and
resets.

Port timing
-----------

The engine's own constraints count every port delay from the mean clock
arrival at the top's registers on the port's clock, at each corner. The
integration constraints count the same delays from the neighbours'
registers at 595 ps at SS and the scaled latency at FF. Both drive every
input with a BUFx4_ASAP7_75t_R, load every output with 3 fF, and apply
30 ps of setup and 10 ps of hold uncertainty and 5% on-chip variation on
cells and nets.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Inputs, max / min (ps)
     - Outputs, max / min (ps)
   * - Fiber input stream (``s_axis_fiber_*``, west)
     - ``clk``
     - 450 / 0
     - 450 / 0 (``tready``)
   * - Result output stream (``m_axis_result_*``, east)
     - ``clk``
     - 400 / 0 (``tready``)
     - 400 / 0
   * - Register port (``s_axil_*`` and ``s_axil_aresetn``, south)
     - ``s_axil_aclk``
     - 1,000 / 0
     - 1,000 / 0
   * - ``rst_n`` and ``scan_en``
     - ``clk``
     - 500 / 0
     -
   * - Scan chains 0 to 34
     - ``clk``
     - 500 / 0, hold only
     - 500 / 0, hold only
   * - Scan chain 35
     - ``s_axil_aclk``
     - 500 / 0, hold only
     - 500 / 0, hold only

A maximum input delay d means that the input is stable at the engine's pin
at most d after the neighbours' clock edge, and the minimum of 0 that it
changes no earlier than that edge. A maximum output delay d leaves the
neighbour d of the cycle from the engine's pin to its register, setup
included. The minimum of 0 lets the engine's output change from the
neighbours' clock edge onwards, and the neighbour's own path covers its
hold time. In ``func``, ``scan_en`` is held at 0, so no value on a scan port
reaches a register's state, and only the hold of the scan ports is timed.
In ``shift`` both clocks have a period of 10 ns and every port has 4,000 ps
as its maximum and 0 as its minimum delay.

Flat timing of both levels against the neighbours' registers (run
``flat-10``, the layouts of ``final-engine-21`` and ``final-tile-12``, every
port delay repeated against a virtual clock at the neighbours' latency:
595 ps at SS, and 371.0 ps at FF, 595 ps scaled by the run's own means of
the top's ``clk`` registers, 298.7 ps over 479.0 ps) reads:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - From the neighbours into the engine
     - -66.9 ps (``s_axis_fiber_tdest[1]`` to the registered ``tready``),
       -56.5 ps (``s_axis_fiber_tkeep[6]`` to the keep check's register)
     - +128.4 ps (``scan_in[35]``)
     - +104.7 ps (``s_axis_fiber_tdest[0]``)
   * - From the engine to the neighbours
     - +162.1 ps (``m_axis_result_tid[1]``)
     - +50.3 ps (``scan_out[32]``)
     - +18.1 ps (``m_axis_result_tdata[11]``)

The route stage's ECO holds every output in ``func``, the scan outputs
included, at the neighbours' registers at FF (Specification, Timing plan),
and output hold is met at both corners. Input setup at SS misses on the
fiber input stream: the engine's constraints count its 450 ps from the
engine's own reference, which lies 116 ps before the neighbours'
registers, while the registered ``tready`` captures at 521.7 ps and the
keep check's register at 436.9 ps, behind three hold cells of 265 ps. At
FF every input path from the neighbours meets setup, with +209.7 ps at
worst. The miss is listed as open in the README.

Power
-----

The engine's supply pins ``VDD`` and ``VSS`` are its M9 straps. The engine
is fed from the core's bump array, which the drop analysis models as one
feed point per rail every 50 um in each direction on the M9 straps, 98 a
rail. The ``VDD`` points lie at x = 21.08 + 50i um and y = 21.08 + 50j um,
and the ``VSS`` points at x = 18.58 + 50i um and y = 23.58 + 50j um, for i
from 0 to 13 and j from 0 to 6. The analysis counts no drop above these
points, so the figures below hold where the core feeds each rail at least
as densely.

.. list-table::
   :header-rows: 1

   * - Layer
     - Engine grid
   * - M1, M2
     - Rails of 18 nm on every row, 0.54 um apart
   * - M5
     - 0.12 um every 5.4 um a rail, outside the tiles
   * - M6
     - 0.288 um every 5.4 um a rail, outside the tiles, joining the tiles'
       own M6 straps at their edges
   * - M7
     - 0.62 um every 5.4 um a rail, the ``VSS`` and ``VDD`` straps of a
       pair 0.68 um apart, landing on the tiles' M6 straps
   * - M8, M9
     - 1.5 um every 5 um a rail, the two rails 2.5 um apart

The tile pitch is a whole number of M7 strap periods, so every tile sees
the M7 straps at the same local points. The currents below are at 0.7 V
with the switching activity of the testbench's sustained workload. The
SRAM models carry no power, so the SRAMs are counted with the requirement's
figures at full rate (6 mW for each 256x128, 2 mW for each 256x32 and
0.5 mW for each 64x21). Every power, current and drop figure in this
section is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at the workload, mW (estimate)
     - Current a rail, mA (estimate)
   * - One tile
     - 74.7
     - 107
   * - Top logic
     - 7.9
     - 11
   * - Engine, eight tiles and the top
     - 605.2
     - 865
   * - One feed point
     -
     - 8.8

The tile's figures come from the sign-off of ``final-tile-12`` (74.67 mW)
and the engine's total from the sign-off of ``final-engine-21``
(605.2 mW). The engine's sign-off counts each tile at the power of the
tile's own run (597.4 mW for the eight), and the top logic's figure is the
rest.

The requirement allows a static drop of 3% of the supply on each rail. The
drops of the two levels add, so the limit is shared, with 2.25% for the
engine's grid from the feed points to the landings, where an M7 strap
crosses an M6 strap of the same rail over a tile, and 0.75% inside the tile
from the landings to its cells. The tile's analysis is fed only at the
landings, and the engine's draws each tile's full workload power from the
tile's M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD`` (estimate)
     - ``VSS`` (estimate)
   * - Engine grid, feed points to landings and the top's cells
     - 2.25%
     - 2.213%
     - 2.242%
   * - Tile, landings to cells
     - 0.75%
     - 0.561%
     - 0.514%
   * - Sum
     - 3%
     - 2.774%
     - 2.756%

The figures come from the sign-offs of ``final-engine-21`` and
``final-tile-12``. Both levels meet their shares and the sum stays under 3%
on each rail. Inside the tile, a pair of M5 straps runs over the last
0.5 um of every row that ends beside a macro or at the core edge, and the
tile's worst drop lies at a fence memory on each rail. The engine's M7
straps are 0.62 um wide, the kit's widest M7 being 0.64 um.

Scan
----

Every flop is a scan flop on one of 36 chains, and every clock gate takes
``scan_en`` as its test enable. ``scan_en`` high shifts the chains. No chain
mixes clocks, and chain 35 runs on ``s_axil_aclk``, so the tester drives
both clock pins with one waveform in ``shift``. Each flop passes its
inverted output to the next one's scan input, so a chain with an odd number
of flops inverts: chains 0 to 31 and 35 invert, and chains 32, 33 and 34,
with an even number, do not.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
     - Clock
     - Flops a chain
     - Pins
   * - 0 to 31
     - Chain 4t + c runs through tile t's chain c
     - ``clk``
     - 1,943
     - Edge gap or channel beside tile t's column
   * - 32, 33, 34
     - The top's own
     - ``clk``
     - 1,226
     - 32 in the first channel, 33 beside ``rst_n``, 34 in the third
       channel
   * - 35
     - The top's own, the register port's flops
     - ``s_axil_aclk``
     - 109
     - Beside the register port

The chains of tiles 0 and 4 leave at the west end of the south edge, those
of tiles 1 and 5 in the first channel, those of tiles 2 and 6 in the third
channel and those of tiles 3 and 7 at the east end. The chains hold 65,963
scan flops and shift at 100 MHz. Neither mode times a change of
``scan_en``, since each holds it constant, so the tester changes it only
while both clocks are stopped. The scan shift simulation of the final
netlists (``make scan-shift-tile scan-shift-engine`` on the netlists of
``final-tile-12`` and ``final-engine-21``, 2,007 shift cycles in Icarus)
passed every chain, 4 of 4 in the tile and 36 of 36 in the engine.

Views
-----

``make handoff RUN_NAME=name`` writes the views into build/handoff from
the final databases of both levels and the extracted parasitics of their
sign-off runs. The last hand-off run, ``make handoff
RUN_NAME=final-engine-21``, wrote them from the tile of ``final-tile-12``
and the engine of ``final-engine-21`` at 355d696 (its manifest names the
commit). The sign-offs of both levels give SIGNOFF PASS. The project's
flat checks still miss on these layouts (`Port timing`_; slew at tile
inputs and one tile input budget, which the README lists as open), and the
views are not released.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - GDS
     - gds/spgemm_engine.gds, gds/spgemm_tile.gds
     - Each level's final GDS. The SRAM cells are empty, since the kit
       gives the SRAMs as abstracts only.
   * - LEF
     - lef/spgemm_engine.lef, lef/spgemm_tile.lef
     - ``write_abstract_lef`` on each level's final database, in the SS
       session
   * - Liberty
     - lib/spgemm_engine_slow.lib, _fast.lib, _typical.lib, and the same
       three of spgemm_tile
     - The tile's: ``write_timing_model`` on its final database with that
       corner's parasitics and the ``func`` constraints, one corner a
       session, with no driving cells or output loads. The engine's: the
       same in OpenSTA on both levels' final netlists and SPEF, the tile
       as logic rather than as its Liberty (flow/handoff/engine_liberty.tcl),
       since the tile's view has scalar checks found at a zero input slew
   * - Netlists
     - verilog/spgemm_engine.v, verilog/spgemm_tile.v
     - Each level's final netlist, with the tile as a cell of the engine
   * - SPEF
     - spef/spgemm_engine_slow.spef, _fast.spef, _typical.spef, and the
       same three of spgemm_tile
     - Sign-off's extraction at SS, FF and TT, or the flow's own where
       sign-off has none. The extraction has one set of wire parasitics, so
       the three files of a level are identical.
   * - Constraints
     - sdc/spgemm_engine_func_slow.sdc, _func_fast.sdc, _func_typical.sdc,
       the same three for ``shift``, and the same six of spgemm_tile
     - Each level's constraints by mode, read as sign-off reads them on the
       level's final database with that corner's parasitics and written out
       by ``write_sdc``, with the clock arrival of each budget's reference
       register written into the port delays (flow/handoff/resolve_sdc.tcl)
   * - Integration constraints
     - sdc/spgemm_engine_integration_slow.sdc, _fast.sdc
     - ``func`` with propagated clocks and the neighbours' registers as
       virtual clocks at the latency given in `Clocks`_, for the engine's
       netlists and SPEF
   * - Budget records
     - budget/port_budget_*.csv, budget/clocks_*.rpt
     - The tile port budget records and the clock reports of the flat runs
       in runs/flat/: the clock reports and the final record of ``flat-10``,
       and the first and revised records of ``flat-1`` and ``flat-2``
   * - Manifest
     - manifest.txt
     - Size, SHA-256 and source of every view, with the run name and the
       commit

An integrator times a level on its netlist and SPEF with the hand-off
constraints of the same mode and corner. The files in constraints/ are the
flow's own and are not handed off. They take every port budget from
sign-off's SDC helper, which counts it from the register nearest the mean
clock arrival only in a session that has set the Tcl global
``clock_tree_built`` before reading them. In any other session the helper
counts the budget from the clock port without a message, and without the
sign-off tool installed, reading stops at their ``source`` command. The
hand-off constraints need neither. Each port delay counts from the clock
edge at the level's clock port and already holds the reference register's
arrival. The late arrival is added to a maximum input delay and subtracted
from a maximum output delay, and the early arrival is used in the same way
for minimum delays. The first lines of each file name the register and give
both arrivals. On the tile's final database at SS in ``func``, for example,
the register's clock arrives 287.5 ps late and 250.5 ps early, so the
700 ps budget of ``fib_data`` becomes an input delay of 987.5 ps (maximum)
and 250.5 ps (minimum), and the 750 ps budget of the outputs an output
delay of 462.5 ps and -250.5 ps. A file holds the arrivals of its own
corner and mode, so it must not be used at another corner.

``make -k check-handoff`` checks three views. ``check-liberty-arcs`` compares
every setup, hold and clock-to-output arc of the engine's Liberty at SS and
FF with the same figure from flat timing of both levels' netlists with
sign-off's parasitics, timed as ``write_timing_model`` times them (no
driving cells, loads, derates or uncertainty), and allows 1.0 ps an arc.
``check-lef-pins`` holds every signal pin of the engine's LEF to its planned
side and layer and to within 0.001 um of its place in the placed database,
the LEF's size to the die, and the supply pins to M9. Each has a case that
must fail, in which ``check-liberty-arcs-fails`` holds the FF view to the
SS flat figures and ``check-lef-pins-fails`` moves ``clk`` by 2 um. On the
views of ``final-engine-21``, ``check-liberty-arcs-slow`` passed (612
ports, 2,348 flat figures, the 4 arcs of the clock tree's path not
compared, 0.0 ps the largest difference on an arc), as did
``check-liberty-arcs-fast``, and ``check-lef-pins`` held all 614 signal
pins (296 west, 135 east, 183 south) and the supply pins to the placed
database. Both failing cases failed, as they must.

``check-sdc`` reads each hand-off SDC in an OpenROAD session of its own,
with no ``source`` command allowed and neither ``clock_tree_built`` nor the
flow's environment set, on the same database and parasitics as the flow's
reading. The arrival at every input, the required time at every output,
the worst slack through each port, every port held by case analysis and
the level's worst setup and hold slack must equal those of the flow's own
constraints read as sign-off reads them, within 0.01 ps.
``check-sdc-fails`` runs it on the four files of constraints/, which were
copied unchanged by earlier hand-offs, at SS, and each must fail. On the
final databases of ``final-tile-12`` and ``final-engine-21`` with
sign-off's extraction all twelve files passed, with 2,297 figures each in
``func`` and 2,054 in ``shift`` for the engine and 1,419 and 1,407 for the
tile. All four cases of ``check-sdc-fails`` failed, since reading stopped
at the ``source`` command and no port delay was read.

The Liberty view has these limits:

- ``write_timing_model`` gives only the late clock-to-output of each
  output, so the view has no earliest output change. Hold at the
  neighbours on the view is therefore optimistic by the difference between
  each output's latest and earliest change, which ``check-liberty-arcs``
  reports for each group of ports (its early column, the largest over the
  group's outputs). On the views of ``final-engine-21`` it reads 100.3 ps
  at SS for the ``s_axil`` outputs and 22.6 to 35.8 ps for each other
  group, and 46.3 ps and 11.8 to 21.4 ps at FF. Hold at the engine's
  outputs must be timed on the netlists and SPEF with the integration
  constraints.
- The engine's view is written flat on both levels' netlists, not through
  the tile's Liberty, whose scalar checks put the ``scan_in`` hold arcs up
  to 120.7 ps above flat timing at SS (``final-engine-12``); written flat,
  its arcs agree with flat timing.
- The Liberty covers ``func`` only. ``shift`` is timed on the netlists
  with the ``shift`` hand-off constraints.

The Liberty arcs pass no SRAM, because every port of both levels is
registered, so they rest on no SRAM model. The TT Liberty views are written
but not checked, and no integration constraints exist for TT. The tile's
own Liberty and LEF are not checked by these targets.
