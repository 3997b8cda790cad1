FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
# The engine runs alone once the tile's views exist, so it takes more threads.
# Both counts stay fixed: a run repeats exactly only at the same count.
ENGINE_CORES = 12
PYTHON ?= python3
OPENROAD ?= openroad

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the
# platform sets DONT_USE_CELLS outright, so the list goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
# The flow's own makefile runs one job at a time: under make -j its stage
# targets race on their grouped outputs ("No rule to make target
# 2_1_floorplan.sdc").
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(RTL_DIR),SPGEMM_RTL=$(abspath $(RTL_DIR)))
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# RTL_DIR=path builds from a copy of the RTL, which keeps a run apart from
# edits in progress.

# tile
# TILE_WIDTH=3 builds a trial with that intersection width in its own variant.
TILE_WORK = build/tile
TILE_VARIANT = $(if $(TILE_WIDTH),w$(TILE_WIDTH),base)
TILE_RESULTS = $(TILE_WORK)/results/asap7/spgemm_tile/$(TILE_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/spgemm_tile/$(TILE_VARIANT)
TILE = $(ORFS) DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
  $(if $(TILE_WIDTH),VERILOG_TOP_PARAMS="INTERSECTION_WIDTH $(TILE_WIDTH)")
TILE_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x128.lef \
  $(PLATFORM_LEF)/fakeram7_64x21.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
SETTINGS = MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORE_AREA DIE_AREA SPGEMM_BAND

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile timing-tile image-tile abstract-tile
.PHONY: check-floorplan-tile check-floorplan-tile-fails

synth-tile:
	$(TILE) synth
	@grep -m1 -i "cells" $(TILE_REPORTS)/synth_stat.txt

floorplan-tile: synth-tile
	$(PYTHON) scripts/tile_size.py --netlist $(TILE_RESULTS)/1_2_yosys.v --lef $(TILE_LEFS) \
	  --out $(TILE_WORK)/$(TILE_VARIANT)/tile_size.mk
	$(TILE) floorplan

place-tile: floorplan-tile
	$(TILE) place

cts-tile: place-tile
	$(TILE) cts

grt-tile: cts-tile
	$(TILE) grt

route-tile: grt-tile
	$(TILE) route

# The flow's GDS merge hangs on a phony target, so it would stream the GDS
# again on every pass, and sign-off's record of the GDS it judged would no
# longer match: the finish step runs only when the routed database is newer.
#
# After the finish, sign-off's slack and slew of the finished tile feed the
# in-place SLVT swap (eco-vt-tile), as at the engine; the finish runs again
# if a cell changed. The stamp marks a route stage whose swap has run.
TILE_VT_STAMP = $(TILE_RESULTS)/5_2_route_vt.stamp
TILE_VT_SIGNOFF = $(TILE_WORK)/vt-signoff/spgemm_tile

final-tile: route-tile
	@if [ $(TILE_RESULTS)/6_final.gds -nt $(TILE_RESULTS)/5_route.odb ]; then echo "tile GDS up to date"; \
	  else $(TILE) finish; fi
	@if [ $(TILE_VT_STAMP) -nt $(TILE_RESULTS)/5_1_grt.odb ]; then echo "tile SLVT swap up to date"; else \
	  signoff run signoff/spgemm_tile.toml --only slack,electrical -j $(NUM_CORES) --out $(TILE_VT_SIGNOFF); \
	  test -f $(TILE_VT_SIGNOFF)/timing/func/SS/max_slew.rpt && \
	  $(MAKE) --no-print-directory eco-vt-tile SIGNOFF_TILE_OUT=$(TILE_VT_SIGNOFF) && touch $(TILE_VT_STAMP) && \
	  if [ $(TILE_RESULTS)/5_2_route.odb -nt $(TILE_RESULTS)/6_final.gds ]; then $(TILE) route && $(TILE) finish; fi; fi

# the in-place SLVT swap of the engine's eco-vt-engine, on the routed tile
.PHONY: eco-vt-tile
eco-vt-tile:
	$(TILE) run RUN_SCRIPT=$(abspath flow/engine/eco_vt.tcl) RUN_LOG_NAME_STEM=5_2_route_vt \
	  SPGEMM_ECO_SIGNOFF=$(abspath $(SIGNOFF_TILE_OUT)) SPGEMM_ECO_VT_MARGIN=5

timing-tile: place-tile
	$(TILE) run RUN_SCRIPT=$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing \
	  TIMING_ODB=$(abspath $(TILE_RESULTS)/3_place.odb) TIMING_REPORT=$(abspath $(TILE_REPORTS)/placed_timing.rpt)

image-tile: place-tile
	$(TILE) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(abspath $(TILE_RESULTS)/3_place.odb) IMAGE_FILE=$(abspath $(TILE_WORK)/spgemm_tile_placed.png)

$(TILE_WORK)/$(TILE_VARIANT)/settings.txt: flow/tile/config.mk flow/common/asap7.mk Makefile
	@mkdir -p $(dir $@)
	$(TILE) $(addprefix print-,$(SETTINGS)) > $@

check-floorplan-tile: place-tile $(TILE_WORK)/$(TILE_VARIANT)/settings.txt
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level tile --floorplan $(TILE_RESULTS)/2_1_floorplan.odb \
	  --placed $(TILE_RESULTS)/3_place.odb --settings $(TILE_WORK)/$(TILE_VARIANT)/settings.txt

# The check must fail on settings with a wrong top layer, and on a database
# with one pin moved off the north edge.
check-floorplan-tile-fails: place-tile $(TILE_WORK)/$(TILE_VARIANT)/settings.txt
	sed 's/^MAX_ROUTING_LAYER: .*/MAX_ROUTING_LAYER: M7/' $(TILE_WORK)/$(TILE_VARIANT)/settings.txt > $(TILE_WORK)/$(TILE_VARIANT)/settings_wrong_layer.txt
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --level tile --floorplan $(TILE_RESULTS)/2_1_floorplan.odb \
	  --placed $(TILE_RESULTS)/3_place.odb --settings $(TILE_WORK)/$(TILE_VARIANT)/settings_wrong_layer.txt
	MOVE_PIN_ODB=$(TILE_RESULTS)/3_place.odb MOVE_PIN_COPY=$(TILE_WORK)/$(TILE_VARIANT)/3_place_pin_moved.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/move_pin.tcl
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --level tile --floorplan $(TILE_RESULTS)/2_1_floorplan.odb \
	  --placed $(TILE_WORK)/$(TILE_VARIANT)/3_place_pin_moved.odb --settings $(TILE_WORK)/$(TILE_VARIANT)/settings.txt

# The engine reads the tile's views, written one corner per session.
TILE_VIEWS = $(TILE_RESULTS)/spgemm_tile.lef $(TILE_RESULTS)/spgemm_tile_slow.lib $(TILE_RESULTS)/spgemm_tile_fast.lib \
  $(TILE_RESULTS)/spgemm_tile_typical.lib

# TILE_VIEW_STAGE=3_place gives early views from the placed tile, as CI uses.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_RUN = $(TILE) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) ABSTRACT_SOURCE=$(TILE_VIEW_STAGE)

abstract-tile: $(if $(filter 6_final,$(TILE_VIEW_STAGE)),final-tile,place-tile)
	$(MAKE) --no-print-directory $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb flow/tile/abstract.tcl constraints/spgemm_tile_func.sdc
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_CORNER=typical

# The engine is synthesized, placed and given its tree on views of the
# globally routed tile, so that it runs beside the tile's detailed routing.
# From global routing on it reads the final views, whose abstract must equal
# the early one, since the engine's database keeps the abstract it was
# floorplanned with.
TILE_EARLY_STAGE = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),5_1_grt,$(TILE_VIEW_STAGE))
TILE_EARLY_RESULTS = $(TILE_RESULTS)/early
TILE_EARLY_VIEWS = $(addprefix $(TILE_EARLY_RESULTS)/,spgemm_tile.lef spgemm_tile_slow.lib spgemm_tile_fast.lib \
  spgemm_tile_typical.lib)

.PHONY: abstract-tile-early
abstract-tile-early: $(if $(filter 3_place,$(TILE_EARLY_STAGE)),place-tile,grt-tile)
	$(MAKE) --no-print-directory $(TILE_EARLY_VIEWS)

$(TILE_EARLY_VIEWS) &: $(TILE_RESULTS)/$(TILE_EARLY_STAGE).odb flow/tile/abstract.tcl constraints/spgemm_tile_func.sdc
	for corner in slow fast typical; do \
	  $(TILE) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) ABSTRACT_SOURCE=$(TILE_EARLY_STAGE) \
	    ABSTRACT_DIR=$(abspath $(TILE_EARLY_RESULTS)) RUN_LOG_NAME_STEM=abstract_early_$$corner ABSTRACT_CORNER=$$corner || exit 1; \
	done

# engine
ENGINE_WORK = build/engine
ENGINE_VARIANT = base
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/spgemm_engine/$(ENGINE_VARIANT)
ENGINE_FLOW = $(ORFS) NUM_CORES=$(ENGINE_CORES) DESIGN_CONFIG=flow/engine/config.mk WORK_HOME=$(ENGINE_WORK) \
  FLOW_VARIANT=$(ENGINE_VARIANT)
ENGINE = $(ENGINE_FLOW) SPGEMM_TILE_VIEWS=$(abspath $(TILE_RESULTS)) SPGEMM_TILE_EARLY_VIEWS=$(abspath $(TILE_EARLY_RESULTS))
ENGINE_EARLY = $(ENGINE_FLOW) SPGEMM_TILE_VIEWS=$(abspath $(TILE_EARLY_RESULTS))

.PHONY: synth-engine floorplan-engine place-engine cts-engine grt-engine route-engine final-engine timing-engine
.PHONY: image-engine image-routed check-floorplan-engine

synth-engine: abstract-tile-early
	$(ENGINE_EARLY) synth
	@grep -m1 -i "cells" $(ENGINE_WORK)/reports/asap7/spgemm_engine/$(ENGINE_VARIANT)/synth_stat.txt

floorplan-engine: synth-engine
	$(PYTHON) scripts/engine_size.py --tile-lef $(TILE_EARLY_RESULTS)/spgemm_tile.lef \
	  --out $(ENGINE_WORK)/$(ENGINE_VARIANT)/engine_size.mk
	$(ENGINE_EARLY) floorplan

place-engine: floorplan-engine
	$(ENGINE_EARLY) place

cts-engine: place-engine
	$(ENGINE_EARLY) cts

grt-engine: cts-engine abstract-tile
	cmp $(TILE_EARLY_RESULTS)/spgemm_tile.lef $(TILE_RESULTS)/spgemm_tile.lef
	$(ENGINE) grt

route-engine: grt-engine
	$(ENGINE) route

# After the finish, sign-off's timing of the finished engine gives the last
# setup and slew misses, which the SLVT swap (eco-vt-engine) takes in place,
# and the hold misses, which the hold stage (eco-hold-engine) takes with
# delay cells; if a cell changed, the finish runs again, and where the hold
# stage changed the engine, sign-off's timing and the swap run once more on
# the routed result. The stamp marks a route stage whose swap has run. That signoff run exits 1 when a check fails, which is
# what the swap is for, so its reports decide: the run empties its folder
# first, and a run that wrote no slew report stops here.
ENGINE_VT_STAMP = $(ENGINE_RESULTS)/5_2_route_vt.stamp
ENGINE_VT_SIGNOFF = $(ENGINE_WORK)/vt-signoff/spgemm_engine
# After the hold stage has routed its cells, sign-off's timing of the
# finished engine again, the swap again on it, and the slew stage
# (eco-slew-engine) on the slew pins that the swap leaves; where the slew
# stage changed the engine, sign-off's timing once more and the hold stage
# on it.
ENGINE_HOLD_SIGNOFF = $(ENGINE_WORK)/vt-signoff-hold/spgemm_engine
ENGINE_SLEW_SIGNOFF = $(ENGINE_WORK)/vt-signoff-slew/spgemm_engine

final-engine: route-engine
	@if [ $(ENGINE_RESULTS)/6_final.gds -nt $(ENGINE_RESULTS)/5_route.odb ]; then echo "engine GDS up to date"; \
	  else $(MAKE) --no-print-directory eco-detours-engine && $(ENGINE) route && $(ENGINE) finish; fi
	@if [ $(ENGINE_VT_STAMP) -nt $(ENGINE_RESULTS)/5_2_route_before_eco.odb ]; then echo "engine SLVT swap up to date"; else \
	  signoff run signoff/spgemm_engine.toml --only slack,electrical -j $(ENGINE_CORES) --out $(ENGINE_VT_SIGNOFF); \
	  test -f $(ENGINE_VT_SIGNOFF)/timing/func/SS/max_slew.rpt && \
	  $(MAKE) --no-print-directory eco-vt-engine SIGNOFF_ENGINE_OUT=$(ENGINE_VT_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-hold-engine SIGNOFF_ENGINE_OUT=$(ENGINE_VT_SIGNOFF) && \
	  if [ $(ENGINE_RESULTS)/5_2_route.odb -nt $(ENGINE_RESULTS)/6_final.gds ]; then $(ENGINE) route && $(ENGINE) finish; fi && \
	  if [ $(ENGINE_RESULTS)/5_2_route.odb -nt $(ENGINE_RESULTS)/5_2_route_before_hold.odb ]; then \
	    signoff run signoff/spgemm_engine.toml --only slack,electrical -j $(ENGINE_CORES) --out $(ENGINE_HOLD_SIGNOFF); \
	    test -f $(ENGINE_HOLD_SIGNOFF)/timing/func/SS/max_slew.rpt && \
	    $(MAKE) --no-print-directory eco-vt-engine SIGNOFF_ENGINE_OUT=$(ENGINE_HOLD_SIGNOFF) && \
	    if [ $(ENGINE_RESULTS)/5_2_route.odb -nt $(ENGINE_RESULTS)/6_final.gds ]; then $(ENGINE) route && $(ENGINE) finish; fi && \
	    $(MAKE) --no-print-directory eco-slew-engine SIGNOFF_ENGINE_OUT=$(ENGINE_HOLD_SIGNOFF) && \
	    if [ $(ENGINE_RESULTS)/5_2_route.odb -nt $(ENGINE_RESULTS)/6_final.gds ]; then $(ENGINE) route && $(ENGINE) finish && \
	      { signoff run signoff/spgemm_engine.toml --only slack,electrical -j $(ENGINE_CORES) --out $(ENGINE_SLEW_SIGNOFF); \
	      test -f $(ENGINE_SLEW_SIGNOFF)/timing/func/SS/hold.rpt; } && \
	      $(MAKE) --no-print-directory eco-hold-engine SIGNOFF_ENGINE_OUT=$(ENGINE_SLEW_SIGNOFF) && \
	      if [ $(ENGINE_RESULTS)/5_2_route.odb -nt $(ENGINE_RESULTS)/6_final.gds ]; then $(ENGINE) route && $(ENGINE) finish; fi; \
	    fi; \
	  fi && touch $(ENGINE_VT_STAMP); fi

# Routed nets that run over DETOUR_REROUTE_RATIO times their pins' half
# perimeter plus 20 um, routed again over their pins' box
# (flow/engine/eco_detours.tcl); make final-engine runs it before the finish.
DETOUR_REROUTE_RATIO = 3
.PHONY: eco-detours-engine
eco-detours-engine:
	$(OPENROAD) -python -exit scripts/net_detours.py $(ENGINE_RESULTS)/5_2_route.odb --ratio $(DETOUR_REROUTE_RATIO) \
	  --names $(ENGINE_RESULTS)/detour_nets.txt; test $$? -le 1
	$(ENGINE) run RUN_SCRIPT=$(abspath flow/engine/eco_detours.tcl) RUN_LOG_NAME_STEM=5_2_route_detours \
	  SPGEMM_ECO_REROUTE_NETS=$(abspath $(ENGINE_RESULTS))/detour_nets.txt

# The ECO of the route stage again, from the database that the stage kept
# from before it (flow/common/eco_route.tcl); make route-engine then goes on
# from the result.
.PHONY: eco-engine
eco-engine:
	$(ENGINE) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) RUN_LOG_NAME_STEM=5_2_route_eco \
	  SPGEMM_ECO_SOURCE=$(abspath $(ENGINE_RESULTS))/5_2_route_before_eco.odb

# The last setup and slew misses of the routed engine, by swapping cells to
# SLVT in place (flow/engine/eco_vt.tcl), timed on sign-off's parasitics of
# the same layout; make final-engine runs it after the finish.
.PHONY: eco-vt-engine
eco-vt-engine:
	$(ENGINE) run RUN_SCRIPT=$(abspath flow/engine/eco_vt.tcl) RUN_LOG_NAME_STEM=5_2_route_vt \
	  SPGEMM_ECO_SIGNOFF=$(abspath $(SIGNOFF_ENGINE_OUT)) SPGEMM_ECO_VT_MARGIN=5 SPGEMM_ECO_VT_ROUNDS=10

# The hold misses that the route stage's repair left, by delay cells on each
# failing path's own branch (flow/engine/eco_hold.tcl), timed on the same
# sign-off parasitics as the swap (the swap changes no wire); make
# final-engine runs it after the swap.
.PHONY: eco-hold-engine
eco-hold-engine:
	$(ENGINE) run RUN_SCRIPT=$(abspath flow/engine/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_hold \
	  SPGEMM_ECO_SIGNOFF=$(abspath $(SIGNOFF_ENGINE_OUT))

# The slew misses that the swap leaves, by repeaters along the routed wires
# (flow/engine/eco_slew.tcl), from the same sign-off reports; make
# final-engine runs it after the hold stage's swap. Its detailed routing
# runs with the clock tree's non-default rules taken off the routed clock
# nets (flow/common/eco_guides.tcl), as the hold stage's does.
.PHONY: eco-slew-engine
eco-slew-engine:
	$(ENGINE) run RUN_SCRIPT=$(abspath flow/engine/eco_slew.tcl) RUN_LOG_NAME_STEM=5_2_route_slew \
	  SPGEMM_ECO_SIGNOFF=$(abspath $(SIGNOFF_ENGINE_OUT))

# The legalization that final-engine-7 needed after its route stage, whose
# ECO had locked the cells it resized (the ECO now moves them itself): run
# between the route stage and the filler step, as that run did.
.PHONY: legalize-engine
legalize-engine:
	$(ENGINE) run RUN_SCRIPT=$(abspath flow/common/eco_legalize.tcl) RUN_LOG_NAME_STEM=5_2_legalize

timing-engine: place-engine
	$(ENGINE) run RUN_SCRIPT=$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing \
	  TIMING_ODB=$(abspath $(ENGINE_RESULTS)/3_place.odb) \
	  TIMING_REPORT=$(abspath $(ENGINE_WORK)/reports/asap7/spgemm_engine/$(ENGINE_VARIANT)/placed_timing.rpt)

image-engine: place-engine
	$(ENGINE) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(abspath $(ENGINE_RESULTS)/3_place.odb) IMAGE_FILE=$(abspath $(ENGINE_WORK)/spgemm_engine_placed.png)

# Routed signal nets of the finished engine that run far round their pins,
# by the measure with which the route stage's ECO replaces a global route
# (scripts/net_detours.py, flow/common/eco_guides.tcl); exits 1 if any.
DETOUR_RATIO = $(shell sed -n 's/^export SPGEMM_ECO_DETOUR_RATIO = //p' flow/engine/config.mk)
.PHONY: net-detours-engine
net-detours-engine:
	$(OPENROAD) -python -exit scripts/net_detours.py $(ENGINE_RESULTS)/6_final.odb --ratio $(DETOUR_RATIO)

# pictures of the routed levels, as committed under runs/
image-routed: final-engine
	$(TILE) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=layout_image_routed IMAGE_ROUTING=1 IMAGE_WIDTH=700 \
	  IMAGE_ODB=$(abspath $(TILE_RESULTS)/6_final.odb) IMAGE_FILE=$(abspath runs/spgemm_tile_routed.png)
	$(ENGINE) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=layout_image_routed IMAGE_ROUTING=1 \
	  IMAGE_WIDTH=2000 IMAGE_ODB=$(abspath $(ENGINE_RESULTS)/6_final.odb) IMAGE_FILE=$(abspath runs/spgemm_engine_routed.png)

$(ENGINE_WORK)/$(ENGINE_VARIANT)/settings.txt: flow/engine/config.mk flow/common/asap7.mk Makefile
	@mkdir -p $(dir $@)
	$(ENGINE) $(addprefix print-,$(SETTINGS)) > $@

check-floorplan-engine: place-engine $(ENGINE_WORK)/$(ENGINE_VARIANT)/settings.txt
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level engine --floorplan $(ENGINE_RESULTS)/2_1_floorplan.odb \
	  --placed $(ENGINE_RESULTS)/3_place.odb --settings $(ENGINE_WORK)/$(ENGINE_VARIANT)/settings.txt --chains 32 33 34 35

.PHONY: clean
clean:
	rm -rf build/tile build/engine build/scan build/flat

# checks of every landing; the summary line counts them
.PHONY: ci check-cases four-state reset-sweep status-sweep check-flow-tile early-tile early-engine

ci:
	bash scripts/run_ci.sh

check-cases:
	rm -rf build/ci/cases
	$(PYTHON) model/generate_cases.py --output build/ci/cases > /dev/null
	diff -r -x README.rst -x "*.tcl" -x "*.py" -x __pycache__ tests/cases build/ci/cases

four-state:
	bash tb/four_state.sh

reset-sweep:
	$(if $(RTL_DIR),RTL_FILES="$(wildcard $(abspath $(RTL_DIR))/*.sv)") bash tb/sweep.sh reset

status-sweep:
	$(if $(RTL_DIR),RTL_FILES="$(wildcard $(abspath $(RTL_DIR))/*.sv)") bash tb/sweep.sh status

# placement, macros and supplies of the placed tile
check-flow-tile: place-tile
	signoff run signoff/spgemm_tile.toml -D stage=3_place --only placement,macros,grid --out build/signoff/flow-tile

# unconstrained endpoints and constraints that match nothing, before routing
early-tile: place-tile
	signoff run signoff/spgemm_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/early-tile

early-engine: synth-engine
	signoff run signoff/spgemm_engine.toml --early $(ENGINE_WORK)/results/asap7/spgemm_engine/$(ENGINE_VARIANT)/1_2_yosys.v --out build/signoff/early-engine

# scan shift and four-state simulation of the netlists, from any stage's
# database (SCAN_STAGE=3_place for a placed trial)
SCAN_STAGE ?= 6_final
SCAN_WORK = build/scan/$(SCAN_STAGE)
SCAN_TILE_ODB = $(TILE_RESULTS)/$(SCAN_STAGE).odb
SCAN_ENGINE_ODB = $(ENGINE_RESULTS)/$(SCAN_STAGE).odb
SCAN_TILE_NETLIST = $(SCAN_WORK)/spgemm_tile.v
SCAN_ENGINE_NETLIST = $(SCAN_WORK)/spgemm_engine.v

.PHONY: scan-shift-tile scan-shift-engine scan-shift-fails four-state-netlist

$(SCAN_TILE_NETLIST): $(SCAN_TILE_ODB) scripts/scan_netlist.tcl
	@mkdir -p $(dir $@)
	SCAN_ODB=$< SCAN_NETLIST=$@ $(OPENROAD) -exit -no_splash scripts/scan_netlist.tcl

$(SCAN_ENGINE_NETLIST): $(SCAN_ENGINE_ODB) scripts/scan_netlist.tcl
	@mkdir -p $(dir $@)
	SCAN_ODB=$< SCAN_NETLIST=$@ $(OPENROAD) -exit -no_splash scripts/scan_netlist.tcl

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_TILE_NETLIST) --out $(SCAN_WORK)/shift-tile

scan-shift-engine: $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST) --out $(SCAN_WORK)/shift-engine

# The shift simulation must fail on a chain cut open, and on a flop held in
# capture while its chain shifts, which tracing alone does not see.
scan-shift-fails: $(SCAN_TILE_NETLIST)
	$(PYTHON) tests/cases/scan_break.py $(SCAN_TILE_NETLIST) $(SCAN_WORK)/spgemm_tile_cut.v --mode cut
	$(PYTHON) scripts/scan_shift.py $(SCAN_WORK)/spgemm_tile_cut.v --out $(SCAN_WORK)/shift-tile-cut > $(SCAN_WORK)/shift-tile-cut.log; \
	  test $$? -eq 1 && grep "^chain [0-9]*: FAIL" $(SCAN_WORK)/shift-tile-cut.log
	$(PYTHON) tests/cases/scan_break.py $(SCAN_TILE_NETLIST) $(SCAN_WORK)/spgemm_tile_enable.v --mode enable
	$(PYTHON) scripts/scan_shift.py $(SCAN_WORK)/spgemm_tile_enable.v --out $(SCAN_WORK)/shift-tile-enable > $(SCAN_WORK)/shift-tile-enable.log; \
	  test $$? -eq 1 && grep "^chain [0-9]*: FAIL" $(SCAN_WORK)/shift-tile-enable.log

four-state-netlist: $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST)
	NETLISTS="$(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST)" FOUR_STATE_OUT=$(SCAN_WORK)/four-state bash tb/four_state.sh

# feed points of both levels' drop analysis, written from the outlines
.PHONY: power-sources power-sources-tile
power-sources-tile: abstract-tile
	$(PYTHON) scripts/power_sources.py tile --tile-lef $(TILE_RESULTS)/spgemm_tile.lef --out signoff/spgemm_tile.power.toml

power-sources: power-sources-tile floorplan-engine
	$(PYTHON) scripts/power_sources.py engine --size $(ENGINE_WORK)/$(ENGINE_VARIANT)/engine_size.mk --out signoff/spgemm_engine.power.toml

# floorplan, scan and Vt targets held on the routed databases
.PHONY: check-floorplan-tile-final check-floorplan-engine-final
check-floorplan-tile-final: final-tile $(TILE_WORK)/$(TILE_VARIANT)/settings.txt
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level tile --floorplan $(TILE_RESULTS)/2_1_floorplan.odb \
	  --placed $(TILE_RESULTS)/6_final.odb --settings $(TILE_WORK)/$(TILE_VARIANT)/settings.txt

check-floorplan-engine-final: final-engine $(ENGINE_WORK)/$(ENGINE_VARIANT)/settings.txt
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level engine --floorplan $(ENGINE_RESULTS)/2_1_floorplan.odb \
	  --placed $(ENGINE_RESULTS)/6_final.odb --settings $(ENGINE_WORK)/$(ENGINE_VARIANT)/settings.txt --chains 32 33 34 35

# Both levels to GDS, then the whole sign-off of each and the project's own
# checks across them. It takes hours and runs outside CI. The tile's
# sign-off can run beside the engine's route stage: make signoff-tile, then
# make signoff SIGNOFF_LEVELS=engine (scripts/run_signoff.sh).
.PHONY: signoff signoff-tile
signoff: final-engine power-sources
	bash scripts/run_signoff.sh

signoff-tile: final-tile power-sources-tile
	SIGNOFF_LEVELS=tile bash scripts/run_signoff.sh

# flat timing of both levels, on sign-off's layouts and parasitics; run with
# make -k -j2 so that one miss does not stop the other cases
STA ?= sta
FLAT_WORK = build/flat
SIGNOFF_TILE_OUT ?= build/signoff/spgemm_tile
SIGNOFF_ENGINE_OUT ?= build/signoff/spgemm_engine
PORT_BUDGET_RECORD ?= first
FLAT = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(FLAT_WORK) \
  NUM_CORES=1 OPENROAD_EXE=$(shell command -v $(STA)) run
flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))
flat_spef = $(if $(filter slow,$(flat_corner)),SS,FF)
FLAT_INPUTS = FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) \
  ENGINE_NETLIST=$(abspath $(SIGNOFF_ENGINE_OUT))/layout/final.v TILE_NETLIST=$(abspath $(SIGNOFF_TILE_OUT))/layout/final.v \
  ENGINE_SPEF=$(abspath $(SIGNOFF_ENGINE_OUT))/parasitics/$(flat_spef).spef \
  TILE_SPEF=$(abspath $(SIGNOFF_TILE_OUT))/parasitics/$(flat_spef).spef

.PHONY: flat-timing flat-clocks port-budget
flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast
flat-clocks: flat-clocks-func-slow flat-clocks-func-fast
port-budget: port-budget-func-slow port-budget-func-fast

# the fast corner scales the neighbours' latency by the clock reports
flat-timing-func-fast: flat-clocks-func-slow flat-clocks-func-fast
flat-timing-%:
	$(FLAT) RUN_SCRIPT=$(abspath scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=timing_$* $(FLAT_INPUTS) \
	  FLAT_CLOCK_REPORTS="$(abspath $(FLAT_WORK))/clocks_func-slow.rpt $(abspath $(FLAT_WORK))/clocks_func-fast.rpt" \
	  FLAT_REPORT=$(abspath $(FLAT_WORK))/timing_$*.rpt

flat-clocks-%:
	$(FLAT) RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clocks_$* $(FLAT_INPUTS) \
	  FLAT_REPORT=$(abspath $(FLAT_WORK))/clocks_$*.rpt

port-budget-%:
	$(FLAT) RUN_SCRIPT=$(abspath scripts/port_budget.tcl) RUN_LOG_NAME_STEM=port_budget_$(PORT_BUDGET_RECORD)_$* \
	  $(FLAT_INPUTS) FLAT_REPORT=$(abspath $(FLAT_WORK))/port_budget_$(PORT_BUDGET_RECORD)_$*.csv

# the worst drop of each level split by layer along its path to a feed point
IR_WORK = build/ir
.PHONY: ir-layers ir-layers-fails
ir-layers:
	@mkdir -p $(IR_WORK)
	$(PYTHON) scripts/ir_layers.py --ir $(SIGNOFF_TILE_OUT)/ir --rails VDD VSS --csv $(IR_WORK)/spgemm_tile.csv
	$(PYTHON) scripts/ir_layers.py --ir $(SIGNOFF_ENGINE_OUT)/ir --rails VDD VSS --csv $(IR_WORK)/spgemm_engine.csv

# The split must fail on a current file cut short.
ir-layers-fails:
	@mkdir -p $(IR_WORK)/cut
	cp $(SIGNOFF_TILE_OUT)/ir/VDD.tcl $(SIGNOFF_TILE_OUT)/ir/VDD.voltage.csv $(SIGNOFF_TILE_OUT)/ir/VDD.log $(IR_WORK)/cut/
	head -c 12000000 $(SIGNOFF_TILE_OUT)/ir/VDD.current.csv > $(IR_WORK)/cut/VDD.current.csv
	! $(PYTHON) scripts/ir_layers.py --ir $(IR_WORK)/cut --rails VDD --odb $(SIGNOFF_TILE_OUT)/layout/final.odb

# hand-off views and their checks
include flow/handoff/handoff.mk
