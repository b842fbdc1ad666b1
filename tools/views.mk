# Hand-off views of the final layout

VIEWS_TOOL    := laypnr -threads $(THREADS) -no_splash -exit
VIEWS_DIR     := $(BUILD)/views
VIEWS_WORK    := $(BUILD)/views_work
VIEWS_INPUT   ?= $(LAYOUT_DIR)

# Hand off the stage that sign-off judges
VIEWS_STAGE   ?= $(FINAL_STAGE)

VIEWS_DB       = $(VIEWS_INPUT)/$(VIEWS_STAGE).odb
VIEWS_LEFS     = $(LIB_TECH_LEF) $(LIB_CELL_LEF) $(SRAM_LEFS)
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES   := func shift

# Time scan shift at the corners that bound its setup and hold
VIEWS_SHIFT_CORNERS := ss_100C_1v60 ff_n40C_1v95

# Cell Liberty and extraction rules of each corner
VIEWS_RC_DIR           := $(PDK_ROOT)/$(PDK)/libs.tech/openlane
VIEWS_LIB_ss_100C_1v60  = $(LIB_SLOW)
VIEWS_LIB_tt_025C_1v80  = $(LIB_TYPICAL)
VIEWS_LIB_ff_n40C_1v95  = $(LIB_FAST)
VIEWS_RC_ss_100C_1v60  := $(VIEWS_RC_DIR)/rules.openrcx.$(PDK).max.calibre
VIEWS_RC_tt_025C_1v80  := $(VIEWS_RC_DIR)/rules.openrcx.$(PDK).nom.calibre
VIEWS_RC_ff_n40C_1v95  := $(VIEWS_RC_DIR)/rules.openrcx.$(PDK).min.calibre

# Signal pin layer of each edge, as the floorplan places the pins
VIEWS_EDGE_LAYERS := west=met3 east=met3 south=met2

VIEWS_FUNC_LIBERTY      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_func_$(corner).lib)
VIEWS_SHIFT_LIBERTY     = $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)
VIEWS_LIBERTY           = $(VIEWS_FUNC_LIBERTY) $(VIEWS_SHIFT_LIBERTY)
VIEWS_SPEF              = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_BLOCK_SDC         = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_INTERFACE_SDC     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode)_interface.sdc)
VIEWS_NETLISTS          = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v
VIEWS                   = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_NETLISTS) $(VIEWS_LIBERTY) \
  $(VIEWS_SPEF) $(VIEWS_BLOCK_SDC) $(VIEWS_INTERFACE_SDC)

VIEWS_ENV = TOP=$(TOP) TECH_LEF=$(LIB_TECH_LEF) CELL_LEF=$(LIB_CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" VIEWS_DB=$(VIEWS_DB)

# Run a session with its log in the work folder: $(call views_session,NAME,SCRIPT)
views_session = $(VIEWS_TOOL) -log $(VIEWS_WORK)/$(1).log $(2) > /dev/null || { tail -30 $(VIEWS_WORK)/$(1).log; exit 1; }

# Check every view: $(call views_check,LEF,WORK)
views_check = python3 flow/check_views.py --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v \
  --pg-netlist $(VIEWS_DIR)/$(TOP)_pg.v --def $(VIEWS_INPUT)/$(VIEWS_STAGE).def --lef $(1) \
  --gds $(VIEWS_DIR)/$(TOP).gds --liberty $(VIEWS_LIBERTY) --interface doc/interface.rst \
  --edge-layers $(VIEWS_EDGE_LAYERS) --mode-sdc $(foreach mode,$(VIEWS_MODES),$(mode)=constraints/$(TOP)_$(mode).sdc) \
  --sdc $(VIEWS_BLOCK_SDC) --interface-sdc $(VIEWS_INTERFACE_SDC) --cell-liberty $(LIB_SLOW) $(SRAM_LIBS) \
  --work $(2)

.PHONY: views check-views test-check-views

views: check-views
	@echo "views: $(VIEWS_STAGE) handed off in $(VIEWS_DIR)"

# Inputs of each view
$(VIEWS_WORK)/gds.sum: $(VIEWS_INPUT)/$(VIEWS_STAGE).gds flow/views_gds.py
$(VIEWS_WORK)/abstract.sum: $(VIEWS_DB) $(VIEWS_LEFS) flow/views_abstract.tcl
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/func_%.sum): $(VIEWS_DB) $(VIEWS_LEFS) $(SRAM_LIBS) $(VIEWS_WORK)/timing_func.sdc \
  flow/views.tcl
$(VIEWS_SHIFT_CORNERS:%=$(VIEWS_WORK)/shift_%.sum): $(VIEWS_DB) $(VIEWS_LEFS) $(SRAM_LIBS) \
  $(VIEWS_WORK)/timing_shift.sdc flow/views.tcl
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_WORK)/func_$(corner).sum: $(VIEWS_LIB_$(corner)) $(VIEWS_RC_$(corner))))
$(foreach corner,$(VIEWS_SHIFT_CORNERS),$(eval $(VIEWS_WORK)/shift_$(corner).sum: $(VIEWS_LIB_$(corner)) \
  $(VIEWS_DIR)/$(TOP)_$(corner).spef))
$(VIEWS_MODES:%=$(VIEWS_WORK)/sdc_%.sum): $(VIEWS_DB) $(VIEWS_LEFS) $(SRAM_LIBS) $(VIEWS_SPEF) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIB_$(corner))) flow/views_sdc.tcl flow/views_sdc.py
$(foreach mode,$(VIEWS_MODES),$(eval $(VIEWS_WORK)/sdc_$(mode).sum: $(VIEWS_WORK)/mode_$(mode).sdc))

# Rewrite a view's sums only when the content of its inputs changes
$(VIEWS_WORK)/%.sum: FORCE
	@mkdir -p $(@D) $(VIEWS_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Write the flow's period into each mode's constraints
# A hand-off SDC must stand alone, so the paragraph that takes the clk period from CLK_PERIOD_NS is dropped and
# every use of the period is replaced by the value that the layout was built at.
$(VIEWS_WORK)/mode_%.sdc: constraints/$(TOP)_%.sdc $(FLOW_PERIOD_FILE)
	@mkdir -p $(@D)
	awk -v RS= -v period=$(FLOW_PERIOD_NS) '/info exists ::CLK_PERIOD_NS/ {next} \
	  {gsub(/\$$clk_period/, period); printf "%s%s\n", (count++ ? "\n" : ""), $$0}' $< > $@
	@! grep -v '^ *#' $@ | grep -q -e clk_period -e CLK_PERIOD_NS || { echo "views: the period is left in $@"; exit 1; }

# Leave the boundary drivers out of the timing views
# The timing model counts a port's driving cell into every arc of the port, and the SoC times its own driver too.
$(VIEWS_WORK)/timing_%.sdc: $(VIEWS_WORK)/mode_%.sdc
	@mkdir -p $(@D)
	sed -e ':join' -e '/\\$$/N' -e 's/\\\n//' -e 't join' $< | grep -v '^set_driving_cell' > $@
	@! grep -q set_driving_cell $@

# Copy the final GDS with its pins drawn
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_WORK)/gds.sum
	TOP=$(TOP) GDS_IN=$(VIEWS_INPUT)/$(VIEWS_STAGE).gds GDS_OUT=$@ klayout -zz -r flow/views_gds.py \
	  > $(VIEWS_WORK)/gds.log 2>&1 || { rm -f $@; cat $(VIEWS_WORK)/gds.log; exit 1; }
	@cat $(VIEWS_WORK)/gds.log

# Write the abstract and both netlists
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_NETLISTS) &: $(VIEWS_WORK)/abstract.sum
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_FULL_LEF=$(VIEWS_WORK)/$(TOP)_all_layers.lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_PG_NETLIST=$(VIEWS_DIR)/$(TOP)_pg.v \
	  $(call views_session,abstract,flow/views_abstract.tcl)

# Extract each corner and model the functional mode there, in a session of its own
# With several corners loaded, every model takes the slow corner's clock-to-output, which hides hold at the SoC.
$(VIEWS_FUNC_LIBERTY): $(VIEWS_DIR)/$(TOP)_func_%.lib: $(VIEWS_WORK)/func_%.sum
	$(VIEWS_ENV) VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIB_$*) $(SRAM_LIBS)" \
	  VIEWS_RC_RULES=$(VIEWS_RC_$*) VIEWS_SDC=$(VIEWS_WORK)/timing_func.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  VIEWS_MODEL=$@ $(call views_session,func_$*,flow/views.tcl)
	@grep -E "^(worst slack|tns)" $(VIEWS_WORK)/func_$*.log | sed 's/^/views: func $*: /'

$(VIEWS_SPEF): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_func_%.lib ;

# Model scan shift on the same extraction
$(VIEWS_SHIFT_LIBERTY): $(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_WORK)/shift_%.sum
	$(VIEWS_ENV) VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIB_$*) $(SRAM_LIBS)" \
	  VIEWS_SDC=$(VIEWS_WORK)/timing_shift.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  VIEWS_MODEL=$@ $(call views_session,shift_$*,flow/views.tcl)
	@grep -E "^(worst slack|tns)" $(VIEWS_WORK)/shift_$*.log | sed 's/^/views: shift $*: /'

# Write each mode's constraints with every value written out, and the interface that the top sees
$(VIEWS_WORK)/sdc_%.arrival: $(VIEWS_WORK)/sdc_%.sum
	$(VIEWS_ENV) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$(VIEWS_LIB_$(corner)) $(SRAM_LIBS)" \
	    VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	  VIEWS_SDC=$(VIEWS_WORK)/mode_$*.sdc VIEWS_ARRIVAL=$@ $(call views_session,sdc_$*,flow/views_sdc.tcl)
	@grep "^views:" $(VIEWS_WORK)/sdc_$*.log | sed 's/^views: /views: $*: /'
	python3 flow/views_sdc.py --sdc $(VIEWS_WORK)/mode_$*.sdc --arrival $@ --stage $(VIEWS_STAGE) \
	  --block $(VIEWS_DIR)/$(TOP)_$*.sdc --interface $(VIEWS_DIR)/$(TOP)_$*_interface.sdc || { rm -f $@; exit 1; }

$(VIEWS_BLOCK_SDC): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/sdc_%.arrival ;
$(VIEWS_INTERFACE_SDC): $(VIEWS_DIR)/$(TOP)_%_interface.sdc: $(VIEWS_WORK)/sdc_%.arrival ;

# Check the views against the netlist, the die and the interface
check-views: $(VIEWS)
	$(call views_check,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_WORK)/check)

# Show that the check rejects an abstract with one pin taken out, and one with a pin on the wrong layer
# Each case names the pin and, for a move, its new layer, and the fault that the check must give as its one failure.
VIEWS_CASES := tests/cases/views_missing_pin tests/cases/views_wrong_layer

case_value = $$(sed -n 's/^$(2) *= *"\(.*\)"$$/\1/p' $(1)/case.toml)

test-check-views: $(VIEWS)
	@for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case); pin=$(call case_value,$$case,pin); layer=$(call case_value,$$case,layer); \
	  expect=$(call case_value,$$case,expect); bad=$(VIEWS_WORK)/$$name; \
	  test -n "$$pin" && test -n "$$expect" || { echo "test-check-views: $$case/case.toml is incomplete: FAIL"; exit 1; }; \
	  rm -rf $$bad && mkdir -p $$bad; \
	  if [ -z "$$layer" ]; then \
	    awk -v pin="$$pin" '$$0 == "  PIN " pin {skip = 1} !skip {print} $$0 == "  END " pin {skip = 0}' \
	      $(VIEWS_DIR)/$(TOP).lef > $$bad/$(TOP).lef; \
	  else \
	    awk -v pin="$$pin" -v layer="$$layer" '$$0 == "  PIN " pin {inside = 1} $$0 == "  END " pin {inside = 0} \
	      inside && $$1 == "LAYER" {sub(/LAYER [^ ]+/, "LAYER " layer)} {print}' \
	      $(VIEWS_DIR)/$(TOP).lef > $$bad/$(TOP).lef; \
	  fi; \
	  changed=$$(diff $(VIEWS_DIR)/$(TOP).lef $$bad/$(TOP).lef | grep -c '^[<>]'); \
	  test $$changed -gt 0 || { echo "test-check-views: $$name left the abstract unchanged: FAIL"; exit 1; }; \
	  echo "test-check-views: $$name: $$changed lines of the abstract changed for $$pin"; \
	  if $(call views_check,$$bad/$(TOP).lef,$$bad/check) > $$bad/check.log 2>&1; then \
	    cat $$bad/check.log; echo "test-check-views: $$name accepted: FAIL"; exit 1; \
	  fi; \
	  grep -E "FAIL|passed" $$bad/check.log; \
	  grep -F "$$expect" $$bad/check.log && grep -q "^[0-9]* passed, 1 failed$$" $$bad/check.log || \
	    { echo "test-check-views: $$name was not the one failure: FAIL"; exit 1; }; \
	done
	@echo "test-check-views: abstracts with a missing pin and a pin on the wrong layer rejected: PASS"
