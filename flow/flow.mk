# Layout stages

include tools/layout.mk

LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/$(TOP)_func.sdc
LAYOUT_SETUP   := flow/settings.tcl flow/spares.tcl flow/setup.tcl $(LAYOUT_HOOKS)
LAYOUT_VIEWS   := $(LIB_TECH_LEF) $(LIB_CELL_LEF) $(SRAM_LEFS) $(LIB_SLOW) $(LIB_FAST) $(SRAM_LIBS)
ECO_SCRIPTS    ?= $(sort $(wildcard eco/*.tcl))
RCX_RULES      := $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK).max.calibre
RCX_RULES_FAST := $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK).min.calibre
KLAYOUT_TECH   := $(PDK_ROOT)/$(PDK)/libs.tech/klayout/tech/$(PDK).lyt
KLAYOUT_MAP    := $(PDK_ROOT)/$(PDK)/libs.tech/klayout/tech/$(PDK).map
GDS_FILES      := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/$(macro).gds)

LAYOUT_ENV = TOP=$(TOP) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
  CLK_PERIOD_NS=$(FLOW_PERIOD_NS) TECH_LEF=$(LIB_TECH_LEF) CELL_LEF=$(LIB_CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
  LIBERTY="$(LIB_SLOW) $(SRAM_LIBS)" LIBERTY_FAST="$(LIB_FAST) $(SRAM_LIBS)" \
  RCX_RULES=$(RCX_RULES) RCX_RULES_FAST=$(RCX_RULES_FAST)

.PHONY: floorplan place cts route finish eco route-probe check-floorplan test-check-floorplan

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.png $(LAYOUT_DIR)/2_place_spares.png check-floorplan
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/5_finish.gds eco
eco: $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.gds $(LAYOUT_DIR)/6_eco.png

# Inputs of each stage, the period of the func SDC among them
$(LAYOUT_DIR)/1_floorplan.sum: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOW_PERIOD_FILE) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) \
  flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl
$(LAYOUT_DIR)/2_place.sum: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_SDC) $(FLOW_PERIOD_FILE) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) \
  flow/place.tcl $(wildcard flow/guide/*.txt)
$(LAYOUT_DIR)/3_cts.sum: $(LAYOUT_DIR)/2_place.def $(LAYOUT_SDC) $(FLOW_PERIOD_FILE) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) \
  flow/cts.tcl flow/clock_structure.tcl flow/clock_taps.tcl flow/clock_balance.tcl scripts/clock_inversions.py
$(LAYOUT_DIR)/4_route.sum: $(LAYOUT_DIR)/3_cts.def $(LAYOUT_SDC) $(FLOW_PERIOD_FILE) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) \
  flow/route.tcl flow/route_global.tcl flow/antenna.tcl
$(LAYOUT_DIR)/5_finish.sum: $(LAYOUT_DIR)/4_route.def $(LAYOUT_SDC) $(FLOW_PERIOD_FILE) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) \
  $(RCX_RULES) $(RCX_RULES_FAST) flow/finish.tcl
$(LAYOUT_DIR)/6_eco.sum: $(LAYOUT_DIR)/5_finish.def $(LAYOUT_DIR)/5_finish_slow.spef $(LAYOUT_DIR)/5_finish_fast.spef \
  $(LAYOUT_SDC) $(FLOW_PERIOD_FILE) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) flow/eco.tcl flow/antenna.tcl flow/clock_balance.tcl \
  scripts/clock_inversions.py $(ECO_SCRIPTS)

# Rewrite a stage's sums only when the content of its inputs changes
# The stage depends on its sums alone, so a touched but unchanged input rebuilds nothing.
$(LAYOUT_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Stages
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/%_slow.spef $(LAYOUT_DIR)/%_fast.spef: $(LAYOUT_DIR)/%.odb ;

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sum
	$(call layout_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/2_place.sum
	$(call layout_stage,2_place,flow/place.tcl)

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sum
	$(call layout_stage,3_cts,flow/cts.tcl)

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/4_route.sum
	$(call layout_stage,4_route,flow/route.tcl)

$(LAYOUT_DIR)/5_finish.odb: $(LAYOUT_DIR)/5_finish.sum
	$(call layout_stage,5_finish,flow/finish.tcl)

# The ECO applies the change scripts in eco/ to the finished stage and repairs on its extraction
$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.sum
	ECO_INPUT=5_finish ECO_OUTPUT=6_eco ECO_SCRIPTS="$(ECO_SCRIPTS)" $(call layout_stage,6_eco,flow/eco.tcl)

# Global routes of the routing stage on the clock tree stage, to judge a placement draw (edges short in its log)
route-probe: $(LAYOUT_DIR)/3_cts.odb
	$(call layout_stage,4_route_probe,flow/route_probe.tcl)
	@grep -h "GRT-9012\|GRT-0096\|Total overflow" $(LAYOUT_DIR)/4_route_probe.log || echo "route-probe: no overflow line in the log"

$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/%.odb flow/merge_gds.py $(GDS_FILES)
	$(call layout_gds,$*)

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	$(call layout_picture,$*)

# Map the placed spare groups over the bands and their planned regions
$(LAYOUT_DIR)/2_place_spares.png: $(LAYOUT_DIR)/2_place.def scripts/spare_map.py scripts/congestion_map.py
	python3 scripts/spare_map.py --def $< --lef $(LIB_CELL_LEF) $(SRAM_LEFS) \
	  --core-margin $$(sed -n 's/^set core_margin_um {\(.*\)}$$/\1/p' flow/settings.tcl) \
	  --groups $$(sed -n 's/^set spare_groups_per_band //p' flow/settings.tcl) --png $@

# Check the placed floorplan against the plan
check-floorplan: $(LAYOUT_DIR)/2_place.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --lef $(LIB_TECH_LEF) $(LIB_CELL_LEF) $(SRAM_LEFS) \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/2_place.def

# Show that the check rejects a floorplan that breaks the plan
test-check-floorplan:
	@mkdir -p $(LAYOUT_DIR)
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --lef $(LIB_TECH_LEF) $(LIB_CELL_LEF) $(SRAM_LEFS) \
	  --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  > $(LAYOUT_DIR)/test-check-floorplan.log 2>&1; then \
	  cat $(LAYOUT_DIR)/test-check-floorplan.log; echo "test-check-floorplan: bad floorplan accepted: FAIL"; exit 1; \
	fi
	@cat $(LAYOUT_DIR)/test-check-floorplan.log
	@for item in "u_ring_0 orientation" "pin side" "keep-outs" "full scan" "scan chains"; do \
	  grep -q "FAIL.*$$item" $(LAYOUT_DIR)/test-check-floorplan.log || \
	    { echo "test-check-floorplan: no failure on $$item: FAIL"; exit 1; }; \
	done
	@echo "test-check-floorplan: bad floorplan rejected: PASS"
