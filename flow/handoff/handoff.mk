# hand-off views of both levels for the core integration team, from the
# final databases and sign-off's extracted parasitics
RUN_NAME ?= unnamed
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow fast typical
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
# two threads a session, apart from the builds
HANDOFF_THREADS = 2

# sign-off's extraction of each corner where it exists, else the flow's own
EXTRACTION_slow = SS
EXTRACTION_fast = FF
EXTRACTION_typical = TT
handoff_results = $(if $(findstring spgemm_tile,$(1)),$(TILE_RESULTS),$(ENGINE_RESULTS))
handoff_signoff = $(if $(findstring spgemm_tile,$(1)),$(SIGNOFF_TILE_OUT),$(SIGNOFF_ENGINE_OUT))
handoff_spef = $(or $(wildcard $(call handoff_signoff,$(1))/parasitics/$(EXTRACTION_$(2)).spef),$(call handoff_results,$(1))/6_final.spef)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))

# copied views, as hand-off path=source
HANDOFF_COPIES = gds/spgemm_engine.gds=$(ENGINE_RESULTS)/6_final.gds gds/spgemm_tile.gds=$(TILE_RESULTS)/6_final.gds \
  verilog/spgemm_engine.v=$(ENGINE_RESULTS)/6_final.v verilog/spgemm_tile.v=$(TILE_RESULTS)/6_final.v \
  $(foreach level,spgemm_engine spgemm_tile,$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef=$(call handoff_spef,$(level),$(corner)))) \
  $(foreach file,$(wildcard runs/flat/port_budget_*.csv runs/flat/clocks_*.rpt),budget/$(notdir $(file))=$(file))

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))

# The tile's Liberty at each corner, one corner a session, and the slow
# session also writes its LEF abstract. The engine's sessions on its own
# database write its LEF and the mean latency of its own registers, from
# which the integration constraints scale.
HANDOFF_VIEW_RUN = NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(abspath flow/handoff/views.tcl) RUN_LOG_NAME_STEM=handoff_views_$* \
  HANDOFF_CORNER=$* HANDOFF_ODB=$(abspath $<)

$(HANDOFF_DIR)/lib/spgemm_tile_%.lib: $(TILE_RESULTS)/6_final.odb flow/handoff/views.tcl constraints/spgemm_tile_func.sdc \
  $(call handoff_spefs,spgemm_tile)
	$(TILE) $(HANDOFF_VIEW_RUN) HANDOFF_LIB=$(abspath $@) HANDOFF_SPEF=$(abspath $(call handoff_spef,spgemm_tile,$*)) \
	  $(if $(filter slow,$*),HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/lef/spgemm_tile.lef))

$(HANDOFF_WORK)/spgemm_engine_latency_%.txt: $(ENGINE_RESULTS)/6_final.odb $(HANDOFF_DIR)/lib/spgemm_tile_%.lib flow/handoff/views.tcl \
  constraints/spgemm_engine_func.sdc $(call handoff_spefs,spgemm_engine)
	@mkdir -p $(HANDOFF_WORK)
	$(ENGINE) $(HANDOFF_VIEW_RUN) HANDOFF_SPEF=$(abspath $(call handoff_spef,spgemm_engine,$*)) \
	  $(if $(filter slow,$*),HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/lef/spgemm_engine.lef)) \
	  HANDOFF_TILE_LIB=$(abspath $(HANDOFF_DIR)/lib/spgemm_tile_$*.lib) HANDOFF_LATENCY=$(abspath $@)

$(HANDOFF_DIR)/lef/spgemm_tile.lef: $(HANDOFF_DIR)/lib/spgemm_tile_slow.lib ;
$(HANDOFF_DIR)/lef/spgemm_engine.lef: $(HANDOFF_WORK)/spgemm_engine_latency_slow.txt ;

# The engine's Liberty is timed flat, on the hand-off's own netlists and
# parasitics of both levels, in OpenSTA.
HANDOFF_FLAT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(HANDOFF_WORK)/flat \
  NUM_CORES=1 OPENROAD_EXE=$(shell command -v $(STA)) run

$(HANDOFF_DIR)/lib/spgemm_engine_%.lib: flow/handoff/engine_liberty.tcl constraints/spgemm_engine_func.sdc \
  $(HANDOFF_DIR)/verilog/spgemm_engine.v $(HANDOFF_DIR)/verilog/spgemm_tile.v $(HANDOFF_DIR)/spef/spgemm_engine_%.spef \
  $(HANDOFF_DIR)/spef/spgemm_tile_%.spef
	$(HANDOFF_FLAT) RUN_SCRIPT=$(abspath flow/handoff/engine_liberty.tcl) RUN_LOG_NAME_STEM=handoff_liberty_$* HANDOFF_CORNER=$* \
	  ENGINE_NETLIST=$(abspath $(HANDOFF_DIR)/verilog/spgemm_engine.v) TILE_NETLIST=$(abspath $(HANDOFF_DIR)/verilog/spgemm_tile.v) \
	  ENGINE_SPEF=$(abspath $(HANDOFF_DIR)/spef/spgemm_engine_$*.spef) TILE_SPEF=$(abspath $(HANDOFF_DIR)/spef/spgemm_tile_$*.spef) \
	  ENGINE_SDC=$(abspath constraints/spgemm_engine_func.sdc) HANDOFF_LIB=$(abspath $@)

# The neighbours clock their registers 595 ps after the clock pin at SS,
# the specification's insertion delay. No figure is given for TT.
NEIGHBOUR_LATENCY = 595
HANDOFF_INTEGRATION_CORNERS = slow fast

$(HANDOFF_DIR)/sdc/spgemm_engine_integration_%.sdc: flow/handoff/integration_sdc.tcl $(HANDOFF_WORK)/spgemm_engine_latency_slow.txt \
  $(HANDOFF_WORK)/spgemm_engine_latency_%.txt
	HANDOFF_CORNER=$* NEIGHBOUR_LATENCY=$(NEIGHBOUR_LATENCY) HANDOFF_LATENCY_SLOW=$(HANDOFF_WORK)/spgemm_engine_latency_slow.txt \
	  HANDOFF_LATENCY_CORNER=$(HANDOFF_WORK)/spgemm_engine_latency_$*.txt HANDOFF_SDC=$@ tclsh flow/handoff/integration_sdc.tcl

# The flow's constraints take every port delay from sign-off's helper, which
# counts it from the register nearest the mean clock arrival only in a
# session that has set clock_tree_built, and from the clock port in any
# other. Each level's constraints are handed off for each mode and corner as
# read on the final layout with that corner's parasitics, with the
# register's arrival written into every delay. The flow's own figures at
# every port go into the work folder for check-sdc.
HANDOFF_SDCS = $(foreach level,spgemm_engine spgemm_tile,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
handoff_flow = $(if $(findstring spgemm_tile,$(1)),$(TILE),$(ENGINE))
handoff_sdc_session = $(call handoff_flow,$(1)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(abspath flow/handoff/$(3).tcl) \
  RUN_LOG_NAME_STEM=handoff_$(3)_$(or $(5),$(4)) HANDOFF_CORNER=$(2) HANDOFF_ODB=$(call handoff_results,$(1))/6_final.odb \
  HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) HANDOFF_PORTS=$(abspath $(HANDOFF_WORK)/sdc/$(4).csv) \
  $(if $(findstring spgemm_engine,$(1)),HANDOFF_TILE_LIB=$(abspath $(HANDOFF_DIR)/lib/spgemm_tile_$(2).lib))

define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(call handoff_results,$(1))/6_final.odb $(call handoff_spef,$(1),$(3)) constraints/$(1)_$(2).sdc \
  flow/handoff/resolve_sdc.tcl flow/handoff/sdc_load.tcl $(if $(findstring spgemm_engine,$(1)),$(HANDOFF_DIR)/lib/spgemm_tile_$(3).lib)
	$$(call handoff_sdc_session,$(1),$(3),resolve_sdc,$(1)_$(2)_$(3)) HANDOFF_SOURCE_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC=$$(abspath $$@)
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).csv: $(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc ;
endef
$(foreach level,spgemm_engine spgemm_tile,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_GENERATED = $(foreach level,spgemm_engine spgemm_tile,lef/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_INTEGRATION_CORNERS),sdc/spgemm_engine_integration_$(corner).sdc) $(foreach file,$(HANDOFF_SDCS),sdc/$(file).sdc)
HANDOFF_VIEWS = $(foreach pair,$(HANDOFF_COPIES),$(word 1,$(subst =, ,$(pair)))) $(HANDOFF_GENERATED)

# where each view came from: its source, or the session that wrote it
handoff_view_corner = $(or $(lastword $(subst _, ,$(basename $(notdir $(filter lib/%,$(1)))))),slow)
handoff_session = flow/handoff/views.tcl on $(call handoff_results,$(1))/6_final.odb with $(call handoff_spef,$(1),$(call handoff_view_corner,$(1)))
handoff_flat_session = flow/handoff/engine_liberty.tcl on verilog/spgemm_engine.v and verilog/spgemm_tile.v with \
  spef/spgemm_engine_$(call handoff_view_corner,$(1)).spef and spef/spgemm_tile_$(call handoff_view_corner,$(1)).spef
handoff_sdc_corner = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
handoff_sdc_origin = flow/handoff/resolve_sdc.tcl on $(call handoff_results,$(1))/6_final.odb with \
  $(call handoff_spef,$(1),$(call handoff_sdc_corner,$(1))) from constraints/$(patsubst %_$(call handoff_sdc_corner,$(1)),%,$(basename $(notdir $(1)))).sdc
handoff_origin = $(or $(word 2,$(subst =, ,$(filter $(1)=%,$(HANDOFF_COPIES)))),$(if $(filter sdc/spgemm_engine_integration_%,$(1)),flow/handoff/integration_sdc.tcl \
  with the neighbours at $(NEIGHBOUR_LATENCY) ps at SS,$(if $(filter sdc/%,$(1)),$(call handoff_sdc_origin,$(1)),$(if $(filter lib/spgemm_engine_%,$(1)),$(call handoff_flat_session,$(1)),$(call handoff_session,$(1))))))

# The manifest is written again on every run, so that it carries this run's
# name and commit. Constraints that this hand-off does not write are removed,
# so that an older copy is not taken for one of its views.
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	rm -f $(filter-out $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)),$(wildcard $(HANDOFF_DIR)/sdc/*.sdc))
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(RUN_NAME) --out $(HANDOFF_DIR)/manifest.txt \
	  --allow-empty 'fakeram*' $(foreach view,$(HANDOFF_VIEWS),--view '$(view)=$(call handoff_origin,$(view))')

# view checks: the engine's Liberty arcs against the flat design at both
# sign-off corners, the engine's LEF pins against its placed floorplan, and
# every hand-off SDC against the flow's own constraints
# Both sides time the same netlists of both levels with the same parasitics
# and delay calculation, so every arc agrees to within rounding.
ARC_TOLERANCE = 1.0

.PHONY: check-handoff check-liberty-arcs check-liberty-arcs-slow check-liberty-arcs-fast check-liberty-arcs-fails check-lef-pins check-lef-pins-fails
.PHONY: check-sdc check-sdc-fails $(addprefix check-sdc-,$(HANDOFF_SDCS))
check-handoff: check-liberty-arcs check-lef-pins check-sdc

# flat figures again after a new layout or extraction
$(HANDOFF_WORK)/port_arcs_%.csv: flow/handoff/port_arcs.tcl scripts/flat_load.tcl constraints/spgemm_engine_func.sdc \
  $(SIGNOFF_ENGINE_OUT)/layout/final.v $(SIGNOFF_TILE_OUT)/layout/final.v
	$(HANDOFF_FLAT) RUN_SCRIPT=$(abspath flow/handoff/port_arcs.tcl) RUN_LOG_NAME_STEM=port_arcs_$* $(FLAT_INPUTS) FLAT_REPORT=$(abspath $@)
$(HANDOFF_WORK)/port_arcs_func-slow.csv: $(SIGNOFF_ENGINE_OUT)/parasitics/SS.spef $(SIGNOFF_TILE_OUT)/parasitics/SS.spef
$(HANDOFF_WORK)/port_arcs_func-fast.csv: $(SIGNOFF_ENGINE_OUT)/parasitics/FF.spef $(SIGNOFF_TILE_OUT)/parasitics/FF.spef

# run with make -k, so that a miss at one corner does not hide the other
check-liberty-arcs: check-liberty-arcs-slow check-liberty-arcs-fast

check-liberty-arcs-slow check-liberty-arcs-fast: check-liberty-arcs-%: $(HANDOFF_DIR)/lib/spgemm_engine_%.lib $(HANDOFF_WORK)/port_arcs_func-%.csv
	$(PYTHON) scripts/check_liberty_arcs.py --liberty $< --flat $(HANDOFF_WORK)/port_arcs_func-$*.csv --tolerance $(ARC_TOLERANCE)

# The check must fail on the fast view held to the slow flat figures.
check-liberty-arcs-fails: $(HANDOFF_DIR)/lib/spgemm_engine_fast.lib $(HANDOFF_WORK)/port_arcs_func-slow.csv
	! $(PYTHON) scripts/check_liberty_arcs.py --liberty $(HANDOFF_DIR)/lib/spgemm_engine_fast.lib \
	  --flat $(HANDOFF_WORK)/port_arcs_func-slow.csv --tolerance $(ARC_TOLERANCE)

LEF_PIN_CHECK = $(OPENROAD) -threads $(HANDOFF_THREADS) -python -exit scripts/check_lef_pins.py --odb $(ENGINE_RESULTS)/3_place.odb \
  --size $(ENGINE_WORK)/$(ENGINE_VARIANT)/engine_size.mk

check-lef-pins: $(HANDOFF_DIR)/lef/spgemm_engine.lef
	$(LEF_PIN_CHECK) --lef $<

# The check must fail on a LEF with the clk pin moved 2 um along its edge.
check-lef-pins-fails: $(HANDOFF_DIR)/lef/spgemm_engine.lef
	@mkdir -p $(HANDOFF_WORK)
	awk '$$1 == "PIN" && $$2 == "clk" { pin = 1 } pin && $$1 == "RECT" { $$2 += 2; $$4 += 2; pin = 0 } { print }' $< > $(HANDOFF_WORK)/spgemm_engine_clk_moved.lef
	! $(LEF_PIN_CHECK) --lef $(HANDOFF_WORK)/spgemm_engine_clk_moved.lef

# Each hand-off SDC is read in a session of its own, without sign-off's
# helper or its global, on the same layout and parasitics as the flow's
# reading, and its arrival and required times and slacks at every port must
# equal the flow's. Run with make -k, so that one file does not hide the rest.
check-sdc: $(addprefix check-sdc-,$(HANDOFF_SDCS))

handoff_sdc_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_sdc_check = $(call handoff_sdc_session,$(call handoff_sdc_level,$(1)),$(call handoff_sdc_corner,$(1)),check_sdc,$(1),$(2))

$(addprefix check-sdc-,$(HANDOFF_SDCS)): check-sdc-%: $(HANDOFF_DIR)/sdc/%.sdc $(HANDOFF_WORK)/sdc/%.csv flow/handoff/check_sdc.tcl
	$(call handoff_sdc_check,$*) HANDOFF_SDC=$(abspath $<)

# The check must fail on the constraints as they were handed off before,
# each level's files copied unchanged, at the slow corner.
HANDOFF_SDC_FAILS = $(foreach level,spgemm_engine spgemm_tile,$(foreach mode,func shift,$(level)_$(mode)))
.PHONY: $(addprefix check-sdc-fails-,$(HANDOFF_SDC_FAILS))
check-sdc-fails: $(addprefix check-sdc-fails-,$(HANDOFF_SDC_FAILS))

$(addprefix check-sdc-fails-,$(HANDOFF_SDC_FAILS)): check-sdc-fails-%: $(HANDOFF_WORK)/sdc/%_slow.csv flow/handoff/check_sdc.tcl
	if $(call handoff_sdc_check,$*_slow,fails_$*) HANDOFF_SDC=$(abspath constraints/$*.sdc) > $(HANDOFF_WORK)/sdc/fails_$*.log 2>&1; then \
	  echo "FAIL check_sdc.tcl passed constraints/$*.sdc"; exit 1; fi
	grep "^FAIL" $(HANDOFF_WORK)/sdc/fails_$*.log | sed -n '1,3p;$$p'
	grep -q "figures .* differ from the flow's constraints" $(HANDOFF_WORK)/sdc/fails_$*.log
