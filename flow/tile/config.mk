SPGEMM_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPGEMM_ROOT := $(abspath $(SPGEMM_FLOW)/..)
SPGEMM_RTL ?= $(SPGEMM_ROOT)/rtl

export DESIGN_NAME = spgemm_tile
export VERILOG_FILES = $(shell python3 $(SPGEMM_ROOT)/scripts/rtl_files.py $(DESIGN_NAME) --rtl $(SPGEMM_RTL))
export SDC_FILE = $(SPGEMM_ROOT)/constraints/spgemm_tile_func.sdc
export SPGEMM_SDC = $(SDC_FILE)

include $(SPGEMM_FLOW)/common/asap7.mk

# floorplan: core sized from the synthesized area, written before the floorplan step
SPGEMM_TILE_SIZE = $(WORK_HOME)/$(or $(FLOW_VARIANT),base)/tile_size.mk
-include $(SPGEMM_TILE_SIZE)
export FOOTPRINT_TCL = $(SPGEMM_FLOW)/tile/pins.tcl
export MACRO_PLACEMENT_TCL = $(SPGEMM_FLOW)/tile/macros.tcl
export SPGEMM_CHANNEL_UNITS = u_bank_a0.* u_bank_a1.* u_fence_a0.* u_fence_a1.* u_compute.u_a_streamer.*
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SPGEMM_FLOW)/tile/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SPGEMM_FLOW)/common/scan_stitch.tcl
export SPGEMM_SCAN_CHAINS = 0 1 2 3

# clock tree
export SPGEMM_CLOCK_PORTS = clk
# One flop that placement put 85 um from its leaf had 65.8 ps of clock slew
# at TT against 60 (final-tile-10), where placement's estimate at SS read
# 61.4 ps, so the routed wire added more than the corner took off. Sinks over
# 50 ps at SS on placement's estimate get a stronger buffer or one of their
# own (flow/common/clock_balance.tcl); 16 sinks of final-tile-10's tree read
# over 50.
export SPGEMM_CLOCK_SINK_SLEW = 50

# restart a stage when its own scripts change
SPGEMM_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)
$(SPGEMM_RESULTS)/2_1_floorplan.odb: $(SPGEMM_TILE_SIZE) $(POST_FLOORPLAN_TCL) $(FOOTPRINT_TCL)
$(SPGEMM_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(SPGEMM_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SPGEMM_CLOCK_BALANCE) $(SPGEMM_SDC)
