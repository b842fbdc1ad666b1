# Metal-only ECO of release 2.2 on release 2.1's final database

ECO_NAME        := 7_metal
ECO_LAYOUT_DIR  := $(ECO_DIR)/layout
ECO_DB          := $(ECO_LAYOUT_DIR)/$(ECO_NAME)
ECO_START       := $(LAYOUT_DIR)/$(FINAL_STAGE)
ECO_VIEWS_DIR   := $(ECO_DIR)/views
ECO_SPARES      := eco/spares_used.txt
ECO_SCRIPTS_2_2 := eco/metal/settings.tcl eco/metal/change.tcl eco/metal/stage.tcl eco/metal/route.tcl \
  eco/metal/splice_def.py eco/metal/finish.tcl flow/antenna.tcl
ECO_ENV          = ECO_NAME=$(ECO_NAME) FLOW_DIR=flow SPARE_USED=$(ECO_SPARES)

.PHONY: eco-layout eco-views eco-signoff-run eco-checks eco-paths

eco-layout: $(ECO_DB).gds $(ECO_DB).png $(ECO_DB)_spares.png

# Rerun the stage only when the content of its inputs changes
$(ECO_DB).sum: $(ECO_START).odb $(ECO_START).def $(LAYOUT_SDC) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) $(ECO_SCRIPTS_2_2) \
  $(ECO_SPARES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Change the netlist on a copy of release 2.1's database, route the changed nets alone in a scratch
# session, splice their wires into the changed DEF, then check, time and write the result
$(ECO_DB).odb: $(ECO_DB).sum
	rm -f $(ECO_DB).odb $(ECO_DB)_*
	cp $(ECO_START).odb $(ECO_DB)_0_start.odb
	$(ECO_ENV) $(call layout_stage,$(ECO_NAME)_1_change,eco/metal/stage.tcl,$(ECO_LAYOUT_DIR))
	@grep "^change: \|^$(ECO_NAME): " $(ECO_DB)_1_change.log
	$(ECO_ENV) $(call layout_stage,$(ECO_NAME)_2_route,eco/metal/route.tcl,$(ECO_LAYOUT_DIR))
	@grep "^$(ECO_NAME): \|violations are left\|Total wire length" $(ECO_DB)_2_route.log
	python3 eco/metal/splice_def.py --changed $(ECO_DB)_1_change.def --routed $(ECO_DB)_2_route.def \
	  --nets $(ECO_DB)_nets.txt --start $(ECO_START).def --out $(ECO_DB)_3_splice.def
	$(ECO_ENV) $(call layout_stage,$(ECO_NAME),eco/metal/finish.tcl,$(ECO_LAYOUT_DIR))
	@grep "^$(ECO_NAME): \|worst slack\|tns" $(ECO_DB).log

$(ECO_DB).def $(ECO_DB).v $(ECO_DB)_slow.spef $(ECO_DB)_fast.spef: $(ECO_DB).odb ;

$(ECO_DB).gds: $(ECO_DB).odb flow/merge_gds.py $(GDS_FILES)
	$(call layout_gds,$(ECO_NAME),$(ECO_LAYOUT_DIR))

$(ECO_DB).png: $(ECO_DB).odb flow/picture.tcl
	$(call layout_picture,$(ECO_NAME),$(ECO_LAYOUT_DIR))

# Draw the changed nets' wires over the used and unused spares
$(ECO_DB)_spares.png: $(ECO_DB).odb scripts/spare_map.py scripts/congestion_map.py
	python3 scripts/spare_map.py --def $(ECO_DB).def --lef $(LIB_CELL_LEF) $(SRAM_LEFS) \
	  --core-margin $$(sed -n 's/^set core_margin_um {\(.*\)}$$/\1/p' flow/settings.tcl) \
	  --groups $$(sed -n 's/^set spare_groups_per_band //p' flow/settings.tcl) \
	  --nets $(ECO_DB)_nets.txt --used $(ECO_SPARES) --um-per-pixel 0.35 --png $@

# Hand-off views of release 2.2
eco-views: eco-layout
	$(MAKE) --no-print-directory views VIEWS_INPUT=$(ECO_LAYOUT_DIR) VIEWS_STAGE=$(ECO_NAME) \
	  VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK=$(ECO_DIR)/views_work

# Sign-off of release 2.2 with its own configuration
eco-signoff-run: eco-layout eco-synth
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco2

# The project's checks on release 2.2, each named where it fails
# The floorplan check judges release 2.1's placement, which the frozen check holds release 2.2 to.
ECO_HOLD_LOGS = $(foreach stage,$(hold_stages_$(FINAL_STAGE)),$(LAYOUT_DIR)/$(stage).log)
ECO_SUBMAKE   = $(MAKE) --no-print-directory

eco-checks:
	@failed=""; \
	$(ECO_SUBMAKE) eco-check-cells ECO_DEFS="$(ECO_DB).v $(ECO_DB).def" || failed="$$failed eco-check-cells"; \
	python3 scripts/hold_share.py --def $(ECO_DB).def --lef $(VERIFY_LEFS) --log $(ECO_HOLD_LOGS) || \
	  failed="$$failed eco-hold-share-check"; \
	$(ECO_SUBMAKE) check-floorplan || failed="$$failed eco-check-floorplan"; \
	$(ECO_SUBMAKE) scan-check LAYOUT_DIR=$(ECO_LAYOUT_DIR) SCAN_STAGE=$(ECO_NAME) || failed="$$failed eco-scan-check"; \
	$(ECO_SUBMAKE) eco-reset-x-check || failed="$$failed eco-reset-x-check"; \
	$(ECO_SUBMAKE) eco-bench-four-state || failed="$$failed eco-bench-four-state"; \
	$(ECO_SUBMAKE) clock-slew-check CLOCK_NETLIST=$(ECO_VIEWS_DIR)/$(TOP).v CLOCK_SPEF_DIR=$(ECO_VIEWS_DIR) \
	  CLOCK_DIR=$(ECO_DIR)/clock || failed="$$failed eco-clock-slew-check"; \
	$(ECO_SUBMAKE) clock-inversion-check CLOCK_INVERSION_NETLIST=$(ECO_DB).v \
	  CLOCK_INVERSION_DIR=$(ECO_DIR)/clock/inversions || failed="$$failed eco-clock-inversion-check"; \
	$(ECO_SUBMAKE) clock-target-check CLOCK_NETLIST=$(ECO_VIEWS_DIR)/$(TOP).v CLOCK_SPEF_DIR=$(ECO_VIEWS_DIR) \
	  CLOCK_DIR=$(ECO_DIR)/clock || failed="$$failed eco-clock-target-check"; \
	$(ECO_SUBMAKE) eco-gating-check || failed="$$failed eco-gating-check"; \
	$(ECO_SUBMAKE) spare-check LAYOUT_DIR=$(ECO_LAYOUT_DIR) SPARE_STAGE=$(ECO_NAME) SPARE_USED=$(ECO_SPARES) \
	  SPARE_DIR=$(ECO_DIR)/spare_check || failed="$$failed eco-spare-check"; \
	$(ECO_SUBMAKE) mask-diff || failed="$$failed mask-diff"; \
	echo "eco-checks: failed:$${failed:- none}"; echo "$$failed" > $(ECO_DIR)/failed_checks; \
	test -z "$$failed"

# Setup and hold of the changed paths at each corner, on release 2.2's hand-off views
ECO_PATHS_DIR := $(ECO_DIR)/paths

eco-paths: eco-views
	@mkdir -p $(ECO_PATHS_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  case $$corner in ss_*) lib="$(LIB_SLOW)";; tt_*) lib="$(LIB_TYPICAL)";; ff_*) lib="$(LIB_FAST)";; esac; \
	  TOP=$(TOP) PATHS_CORNER=$$corner PATHS_LIBERTY="$$lib $(SRAM_LIBS)" PATHS_NETLIST=$(ECO_VIEWS_DIR)/$(TOP).v \
	    PATHS_SPEF=$(ECO_VIEWS_DIR)/$(TOP)_$$corner.spef PATHS_SDC=constraints/$(TOP)_func.sdc PATHS_USED=$(ECO_SPARES) \
	    $(CLOCK_TOOL) eco/metal/paths.tcl > $(ECO_PATHS_DIR)/$$corner.txt 2>&1 || { tail -20 $(ECO_PATHS_DIR)/$$corner.txt; exit 1; }; \
	  echo "eco-paths: $$corner in $(ECO_PATHS_DIR)/$$corner.txt"; \
	done
	python3 eco/metal/wire_table.py --before $(ECO_START).def --after $(ECO_DB).def --nets $(ECO_DB)_nets.txt \
	  > $(ECO_PATHS_DIR)/wires.txt
	@echo "eco-paths: wire lengths by layer in $(ECO_PATHS_DIR)/wires.txt"
