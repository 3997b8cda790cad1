SPGEMM_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPGEMM_ROOT := $(abspath $(SPGEMM_FLOW)/..)
SPGEMM_RTL ?= $(SPGEMM_ROOT)/rtl

export DESIGN_NAME = spgemm_engine
export VERILOG_FILES = $(shell python3 $(SPGEMM_ROOT)/scripts/rtl_files.py $(DESIGN_NAME) --rtl $(SPGEMM_RTL) --black-box spgemm_tile)
export SDC_FILE = $(SPGEMM_ROOT)/constraints/spgemm_engine_func.sdc
export SPGEMM_SDC = $(SDC_FILE)

include $(SPGEMM_FLOW)/common/asap7.mk

# tile views, written from the tile's own run one corner at a time
SPGEMM_TILE_VIEWS ?= $(SPGEMM_ROOT)/build/tile/results/asap7/spgemm_tile/base
# Synthesis and placement read the early views. The flow's stages up to
# placement depend on these files, so they stay named from global routing
# on, where the corners' timing comes from the final views.
SPGEMM_TILE_EARLY_VIEWS ?= $(SPGEMM_TILE_VIEWS)
export ADDITIONAL_LEFS += $(SPGEMM_TILE_EARLY_VIEWS)/spgemm_tile.lef
export ADDITIONAL_LIBS += $(SPGEMM_TILE_EARLY_VIEWS)/spgemm_tile_slow.lib
export SLOW_LIB_FILES += $(SPGEMM_TILE_VIEWS)/spgemm_tile_slow.lib
export FAST_LIB_FILES += $(SPGEMM_TILE_VIEWS)/spgemm_tile_fast.lib
export ADDITIONAL_GDS += $(SPGEMM_TILE_VIEWS)/6_final.gds

# floorplan: outline from the tile's size, written before the floorplan step
SPGEMM_ENGINE_SIZE = $(WORK_HOME)/$(or $(FLOW_VARIANT),base)/engine_size.mk
-include $(SPGEMM_ENGINE_SIZE)
export FOOTPRINT_TCL = $(SPGEMM_FLOW)/engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(SPGEMM_FLOW)/engine/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SPGEMM_FLOW)/engine/pdn.tcl

# M8 and M9 carry no resistance in the platform, which stops the final
# report's drop analysis
export PRE_FINAL_REPORT_TCL = $(SPGEMM_FLOW)/engine/final_report.tcl

# After detailed routing, the hook times the routed engine with extracted
# parasitics and repairs what still misses: hold under this margin, and any
# setup miss (flow/common/eco_route.tcl).
export POST_DETAIL_ROUTE_TCL = $(SPGEMM_FLOW)/common/eco_route.tcl
export SPGEMM_ECO_HOLD_MARGIN = 15
# The ECO's repairs estimate each net that they create or reconnect by
# Steiner trees on placement and keep the extracted wires of the others.
# On final-engine-15's database from before its ECO the repair then read
# 7 setup misses under the tile budgets and mended them (setup +4.6 ps, hold
# at the 15 ps margin, 1,812 hold cells where the wire load models had taken
# 2,557 and missed setup by 32.6 ps at sign-off). Estimates from global
# routing stop the resizer (RSZ-0074): the routes loaded from the routed
# database do not reach every pin.
export SPGEMM_ECO_ESTIMATE = placement
# A net whose ECO global route is longer than this many times the half
# perimeter of its pins plus 20 um is guided over its pins' box instead
# (flow/common/eco_guides.tcl): final-engine-17's ECO routed 21 nets of
# 5 to 67 um round a tile column (8.2 to 26.1 times), while no other net's
# guides passed 5.4 times. Nets of the same kind with pins 72 to 127 um
# apart run at four to seven times (final-engine-19: routed 502 to 727 um
# round a tile, setup -300 ps at sign-off), so the measure is three times.
export SPGEMM_ECO_DETOUR_RATIO = 3
# The routed clock wires run on lower layers than the balancing estimates, so
# that some branches come out later than their goal: on final-engine-9's
# extracted wires the fiber input registers stood 60 to 130 ps after the
# median of the top's registers and their hold missed by 171 ps. The ECO
# takes out the balancing delay buffers that no sink below them needs, with
# a window of this many ps above each sink's goal (flow/common/eco_clock.tcl).
export SPGEMM_ECO_CLOCK_WINDOW = 10
# The tiles' views leave their fiber inputs slack past the port budget that
# the tile was signed off with: final-engine-10 read +4.8 ps of setup against
# the views and -99.5 ps flat (flat-3), fib_data arriving 114.5 ps after its
# 700 ps. The ECO holds each fiber and result request input of the tiles to
# its budget (ps after the tile's mean sink latency, first match) on the
# extracted wires and the final views; at global routing the same limits
# swung the repair between -101 and -679 ps (final-engine-9), so they are
# used nowhere else.
export SPGEMM_ECO_BLOCK_BUDGET = $(SPGEMM_FLOW)/engine/tile_budget.tcl
export SPGEMM_TILE_INPUT_BUDGETS = fib_data* 700 fib_pair_valid* 600 fib_close 540 fib_* 450 res_request 450
export SPGEMM_TILE_EARLY_BUDGETS = fib_* 0 res_request 0 rst_n 0
export SPGEMM_TILE_BUDGET_MARGIN = 10 5
export SPGEMM_TILE_INPUT_SLEW = 320
SPGEMM_TILE_LATENCY_FAST = $(shell cat $(SPGEMM_TILE_VIEWS)/spgemm_tile_clock_latency_fast.txt 2>/dev/null)
export SPGEMM_TILE_LATENCY_FAST
# Hold misses that the route stage's repair leaves where an endpoint's paths
# meet (RSZ-0064) take delay cells on their own branch, on the routed and
# SLVT-swapped engine (flow/engine/eco_hold.tcl): up to this many cells, to
# this margin (ps) for hold and for the setup that they leave, the longest
# of these cells that keeps it.
export SPGEMM_ECO_HOLD_FIX_MARGIN = 5
export SPGEMM_ECO_HOLD_CELLS = 60
export SPGEMM_ECO_HOLD_CELLS_TRIED = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
# The ECO also holds the outputs at the neighbours' registers, 595 ps after
# the clock pin at SS, scaled to FF (flow/engine/neighbour_hold.tcl).
export SPGEMM_ECO_PORT_HOLD = $(SPGEMM_FLOW)/engine/neighbour_hold.tcl
export SPGEMM_NEIGHBOUR_LATENCY = 595
export SPGEMM_NEIGHBOUR_HOLD_MARGIN = 5

# Slew on 18 to 34 signal pins a corner was over sign-off's 0.32 ns after
# routing, worst 0.353 ns on a scan input (final-engine-6): repair leaves
# 20% below the limit for the routed wires' detours.
export SLEW_MARGIN = 20

# The slew ECO stage (make eco-slew-engine, run by make final-engine)
# puts repeaters along the routed wire of each pin still over the slew limit
# after the SLVT swap, one every 80 um of wire or less (flow/engine/eco_slew.tcl;
# an 80 um run of M2 or M3 extracts at about 2.5 kOhm and 14 fF).
export SPGEMM_ECO_SLEW_STEP = 80
export SPGEMM_ECO_SLEW_CELL = BUFx4f_ASAP7_75t_SL

# routing: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing weighs each layer's resistance on the clock and the most
# critical nets. Without it the branch from the band's middle to the input
# clock gate at the west end ran 146 um on M4, and the gate's registers were
# clocked 58 ps after the reference register at the slow corner, where the
# tree's estimate on M7 had them 24 ps after (final-engine-14's tree, global
# routing alone: setup -25.8 ps, hold -123.7 ps; with it -6.2 and -94.6).
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(SPGEMM_FLOW)/engine/pre_global_route.tcl
# A few gcells over by one track are left to the detailed router, and the
# overflow is read from the stage's log.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# placement
# The top's cells fill 7% of the free area. At a target density of 0.60 the
# cells near the east edge packed to 70% in 10 um bins, and the first pass
# of detailed routing left 8,820 markers, most of them on M2, and took five
# passes and over three hours to clear; a lower target spreads the cells.
export PLACE_DENSITY = 0.35
# Routability mode spent twenty minutes inflating the band's cells against
# the placer's own congestion estimate, so routability is judged at global
# routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(SPGEMM_FLOW)/engine/band_region.tcl
export SPGEMM_BAND_REGISTERS = u_distributor.fib_* u_distributor.u_band_gate.*
export SPGEMM_BAND_REGION_WIDTH = 24
export SPGEMM_INPUT_REGISTERS = u_distributor.in_* u_distributor.s_axis_fiber_tready* u_distributor.u_input_gate.* \
  u_distributor.open* u_distributor.cadence* u_distributor.credit* u_distributor.remaining*
# The input paths' hold buffers stand between the ports and the fence: the
# ECO of final-engine-14, with the fence 2 um from the core's edge beside the
# ports' own buffers, left hold at -71.9 ps on the fiber inputs.
export SPGEMM_INPUT_REGION_OFFSET = 8
export SPGEMM_INPUT_REGION_WIDTH = 20
export POST_GLOBAL_PLACE_TCL = $(SPGEMM_FLOW)/common/scan_stitch.tcl
export SPGEMM_SCAN_CHAINS = 32 33 34 35
export SPGEMM_SCAN_CLOCK_CHAINS = s_axil_aclk:35

# clock tree: the tiles' clock pins hang on a trunk of their own, and the
# tiles' mean sink latency, which their views carry beside them, sets the
# reference of their port budgets
export SPGEMM_CLOCK_PORTS = clk s_axil_aclk
export PRE_CTS_TCL = $(SPGEMM_FLOW)/engine/pre_cts.tcl
export SPGEMM_GATE_SPLIT_DISTANCE = 100
export SPGEMM_GATE_SPLIT_MINIMUM = 8
SPGEMM_TILE_LATENCY = $(shell cat $(SPGEMM_TILE_VIEWS)/spgemm_tile_clock_latency.txt 2>/dev/null)
export SPGEMM_CLOCK_BLOCKS = spgemm_tile $(or $(SPGEMM_TILE_LATENCY),0)
export SPGEMM_CLOCK_TRUNK = $(SPGEMM_FLOW)/engine/clock_trunk.tcl
export SPGEMM_CLOCK_TRUNK_BLOCK = spgemm_tile
export SPGEMM_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
# Above the tiles the clock is routed on M7, and with M5's resistance the
# balancing saw the top's registers 48 ps later on average than routing gave
# them, the west end of the band up to 97 ps (final-engine-7). With M7's the
# estimate stood within 10 ps of every unit's routed mean.
export SPGEMM_CLOCK_WIRE_LAYER = M7
# The top's registers are balanced to a fixed target and the tiles' trunk is
# left as built, since M7's resistance puts the trunk about 70 ps early
# against its routed 294 to 308 ps (flat-2). The target and the output port
# registers' offset are derived in the specification's clock section.
export SPGEMM_CLOCK_TARGET = 524
export SPGEMM_CLOCK_LATE_SINKS = u_distributor.s_axis_fiber_tready* 24 u_collector.m_axis_result_* 24 \
  u_axil_interface.* 24
# the fiber input registers' gate hangs on the west column tap of the trunk
# (flow/engine/clock_trunk.tcl)
export SPGEMM_CLOCK_TAP_GATES = u_distributor.u_input_gate.u_cell*
# Hold is repaired only on the extracted wires of the routed engine
# (flow/common/eco_route.tcl). At the tree, M7's resistance puts the trunk
# about 70 ps early, which made the tiles' outputs look early and took 5,187
# hold buffers (engine-8-m7). At global routing, with the clock on M4 to M7,
# the fiber input registers' clock read about 90 ps later than the balancing's
# M7 estimate, and hold repair stood at -155 ps on 500 input paths; confined
# to M6 and M7, the clock nets overflowed global routing. Setup is repaired
# after the tree and again after routing.
export SPGEMM_CTS_REPAIR = setup
export SKIP_INCREMENTAL_REPAIR = 1
# port budgets from the balanced tree (flow/common/post_cts.tcl)
export SPGEMM_SDC_AFTER_TREE = 1
# The tiles' fiber inputs are timed against the tiles' views only. Held to
# their port budgets by a maximum delay (flow/engine/tile_budget.tcl), the
# repair at global routing swung between -101 and -679 ps on fib_data and
# the incremental routing stopped on congestion (GRT-0232, final-engine-9's
# first global routing).
# Two registers at the west end of the band had 124.1 ps of clock slew at
# TT against 60 (final-engine-6); sinks over 60 ps at the slow corner get a
# stronger buffer or gate (flow/common/clock_balance.tcl).
export SPGEMM_CLOCK_SINK_SLEW = 60
# clock gates that the tree builder copies get their own enable logic
export SPGEMM_GATE_ENABLE_DISTANCE = 50

# restart a stage when its own scripts change
SPGEMM_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)
$(SPGEMM_RESULTS)/2_1_floorplan.odb: $(SPGEMM_ENGINE_SIZE) $(POST_FLOORPLAN_TCL) $(FOOTPRINT_TCL)
$(SPGEMM_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL)
$(SPGEMM_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SPGEMM_CLOCK_BALANCE) $(SPGEMM_CLOCK_TRUNK) $(SPGEMM_SDC) \
  $(SPGEMM_BLOCK_BUDGET)
