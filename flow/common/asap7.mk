export PLATFORM = asap7

# cell flavours
# LVT comes first, so it gives the flops and clock buffers. RVT is loaded for
# the clock gate that the RTL instantiates and for the port driver of the SDC,
# and is kept out of mapping and repair by DONT_USE_CELLS.
export ASAP7_USE_VT = LVT SLVT RVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# SRAM views
SRAM_MACROS = fakeram_256x128 fakeram7_64x21 fakeram7_256x32
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(SRAM_LIBS)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
# typical views, for the tile's typical timing model only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The flow leaves scan_en free, so that hold repair covers the shift paths
# too. The functional SDC holds it low unless this is set.
export SPGEMM_SCAN_ENABLE_FREE = 1

# every flop becomes a scan flop at the floorplan
export POST_FLOORPLAN_TCL = $(SPGEMM_FLOW)/common/scan_replace.tcl

# clock tree
# SRAM clock pins leave the clock for the tree and join the register tree
# after it. SLVT BUFx12 keeps the insertion delay inside the tile's budget.
export PRE_CTS_TCL = $(SPGEMM_FLOW)/common/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# The hook after the tree replaces the builder's delay buffers by its own
# balancing, in steps of one BUFx2 at the slow corner taken on the high side.
export SPGEMM_CLOCK_BALANCE = $(SPGEMM_FLOW)/common/clock_balance.tcl
export SPGEMM_CLOCK_DELAY_STEP = 24
# layer whose resistance stands for the clock wires while the tree is balanced
export SPGEMM_CLOCK_WIRE_LAYER ?= M5

# The RTL's ICGx1 drove the longer gated branches with up to 170 ps of slew,
# so the clock gates become ICGx4 ahead of the balancing.
export SPGEMM_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# Port budgets follow the built tree, so the stock repair after the tree is
# skipped and the hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SPGEMM_FLOW)/common/post_cts.tcl
# Hold was repaired with 10 ps at global routing and still missed by 2.3 ps
# at sign-off on the routed tile.
export HOLD_SLACK_MARGIN = 20

# buffer between a scan chain's last flop and its output port
export SPGEMM_PORT_BUFFER = BUFx4_ASAP7_75t_L

# supply pins of cells added during placement
export POST_DETAIL_PLACE_TCL = $(SPGEMM_FLOW)/common/connect_supplies.tcl
