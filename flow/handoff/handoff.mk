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
  $(foreach level,spgemm_engine spgemm_tile,$(foreach mode,func shift,sdc/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc)) \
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

HANDOFF_GENERATED = $(foreach level,spgemm_engine spgemm_tile,lef/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_INTEGRATION_CORNERS),sdc/spgemm_engine_integration_$(corner).sdc)
HANDOFF_VIEWS = $(foreach pair,$(HANDOFF_COPIES),$(word 1,$(subst =, ,$(pair)))) $(HANDOFF_GENERATED)

# where each view came from: its source, or the session that wrote it
handoff_view_corner = $(or $(lastword $(subst _, ,$(basename $(notdir $(filter lib/%,$(1)))))),slow)
handoff_session = flow/handoff/views.tcl on $(call handoff_results,$(1))/6_final.odb with $(call handoff_spef,$(1),$(call handoff_view_corner,$(1)))
handoff_flat_session = flow/handoff/engine_liberty.tcl on verilog/spgemm_engine.v and verilog/spgemm_tile.v with \
  spef/spgemm_engine_$(call handoff_view_corner,$(1)).spef and spef/spgemm_tile_$(call handoff_view_corner,$(1)).spef
handoff_origin = $(or $(word 2,$(subst =, ,$(filter $(1)=%,$(HANDOFF_COPIES)))),$(if $(filter sdc/%,$(1)),flow/handoff/integration_sdc.tcl \
  with the neighbours at $(NEIGHBOUR_LATENCY) ps at SS,$(if $(filter lib/spgemm_engine_%,$(1)),$(call handoff_flat_session,$(1)),$(call handoff_session,$(1)))))

# The manifest is written again on every run, so that it carries this run's
# name and commit.
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(RUN_NAME) --out $(HANDOFF_DIR)/manifest.txt \
	  --allow-empty 'fakeram*' $(foreach view,$(HANDOFF_VIEWS),--view '$(view)=$(call handoff_origin,$(view))')

# view checks: the engine's Liberty arcs against the flat design at both
# sign-off corners, and the engine's LEF pins against its placed floorplan
# Both sides time the same netlists of both levels with the same parasitics
# and delay calculation, so every arc agrees to within rounding.
ARC_TOLERANCE = 1.0

.PHONY: check-handoff check-liberty-arcs check-liberty-arcs-slow check-liberty-arcs-fast check-liberty-arcs-fails check-lef-pins check-lef-pins-fails
check-handoff: check-liberty-arcs check-lef-pins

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
