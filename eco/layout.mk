# Window peak ECO on the routed database of release 1.3

ECO_NAME        := eco1
ECO_LAYOUT_DIR  := $(ECO_DIR)/layout
ECO_VIEWS_DIR   := $(ECO_DIR)/views
ECO_FROZEN      := $(LAYOUT_DIR)/$(FINAL_STAGE)
ECO_STAGE       := eco/window_peak/stage.tcl
ECO_DB          := $(ECO_LAYOUT_DIR)/$(ECO_NAME)

# The sign-off's extraction of release 1.3, which the stage repairs on
ECO_SIGNOFF_SPEF_SLOW := $(BUILD)/signoff/$(TOP)/parasitics/ss_100C_1v60.spef
ECO_SIGNOFF_SPEF_FAST := $(BUILD)/signoff/$(TOP)/parasitics/ff_n40C_1v95.spef

# Bounds on the cells that the ECO adds, removes and moves, counted from the patch before its first run
# (run record Window peak ECO); the sign-off's frozen check counts logic cells only
ECO_CELL_BOUNDS := --logic-added-max 27 --logic-removed-max 0 --logic-moved-max 0 \
  --fill-removed-max 54 --fill-added-max 162

.PHONY: eco-layout eco-views eco-signoff-run eco-checks eco-cell-check test-eco-cell-check clock-drift-check \
  test-clock-drift-check

eco-layout: $(ECO_DB).gds $(ECO_DB).png

# Rerun the stage only when the content of its inputs changes
$(ECO_DB).sum: $(ECO_FROZEN).odb $(ECO_FROZEN)_slow.spef $(ECO_FROZEN)_fast.spef $(ECO_SIGNOFF_SPEF_SLOW) \
  $(ECO_SIGNOFF_SPEF_FAST) $(LAYOUT_SETUP) $(LAYOUT_VIEWS) flow/antenna.tcl $(ECO_STAGE) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Start from a copy of the frozen database and its own extraction
$(ECO_DB).odb: $(ECO_DB).sum
	rm -f $(ECO_LAYOUT_DIR)/$(ECO_NAME)_*.odb $(ECO_LAYOUT_DIR)/$(ECO_NAME)_*.v
	cp $(ECO_FROZEN).odb $(ECO_DB)_0_start.odb
	cp $(ECO_FROZEN)_slow.spef $(ECO_DB)_0_start_slow.spef
	cp $(ECO_FROZEN)_fast.spef $(ECO_DB)_0_start_fast.spef
	ECO_NAME=$(ECO_NAME) FLOW_DIR=flow SIGNOFF_SPEF_SLOW=$(ECO_SIGNOFF_SPEF_SLOW) SIGNOFF_SPEF_FAST=$(ECO_SIGNOFF_SPEF_FAST) \
	  $(call layout_stage,$(ECO_NAME),$(ECO_STAGE),$(ECO_LAYOUT_DIR))
	@grep "^$(ECO_NAME): " $(ECO_DB).log | grep -v " leaf .* away, \| placed at \|saved step"

$(ECO_DB).def $(ECO_DB).v $(ECO_DB)_slow.spef: $(ECO_DB).odb ;

$(ECO_DB).gds: $(ECO_DB).odb flow/merge_gds.py $(GDS_FILES)
	$(call layout_gds,$(ECO_NAME),$(ECO_LAYOUT_DIR))

$(ECO_DB).png: $(ECO_DB).odb flow/picture.tcl
	$(call layout_picture,$(ECO_NAME),$(ECO_LAYOUT_DIR))

# Hand-off views of the ECO's database
eco-views: eco-layout
	$(MAKE) --no-print-directory views VIEWS_INPUT=$(ECO_LAYOUT_DIR) VIEWS_STAGE=$(ECO_NAME) \
	  VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK=$(ECO_DIR)/views_work

# Sign-off of the ECO's database with its own configuration
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

eco-signoff-run: eco-layout eco-synth
	signoff run $(ECO_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_$(ECO_NAME)

# Count the cells that the ECO added, removed and moved against its bounds
eco-cell-check: $(ECO_DB).def
	python3 scripts/eco_cells.py --start $(ECO_FROZEN).def --changed $(ECO_DB).def $(ECO_CELL_BOUNDS)

# Show that the count fails on a cell added and one moved, and on fill taken out and put in
ECO_CELLS_CASE := tests/cases/eco_cells_bad

test-eco-cell-check:
	@mkdir -p $(ECO_DIR)
	@if python3 scripts/eco_cells.py --start $(ECO_CELLS_CASE)/start.def --changed $(ECO_CELLS_CASE)/changed.def \
	    --logic-added-max 0 --logic-removed-max 0 --logic-moved-max 0 --fill-removed-max 0 --fill-added-max 0 \
	    > $(ECO_DIR)/test-eco-cell-check.log 2>&1; then \
	  cat $(ECO_DIR)/test-eco-cell-check.log; echo "test-eco-cell-check: the case was accepted: FAIL"; exit 1; \
	fi
	@cat $(ECO_DIR)/test-eco-cell-check.log
	@grep -v "^#" $(ECO_CELLS_CASE)/expected.txt | \
	  while read -r line; do grep -qF "eco_cells: $$line" $(ECO_DIR)/test-eco-cell-check.log || \
	    { echo "test-eco-cell-check: no line '$$line': FAIL"; exit 1; }; done
	@echo "test-eco-cell-check: added, moved and refilled cells rejected: PASS"

# Hold the ECO's clock insertion and skew within 10 ps of the frozen design's, from the target checks of both
CLOCK_DRIFT_START   ?= $(CLOCK_DIR)/targets/$(CLOCK_TARGET_MODE)_$(CLOCK_TARGET_CORNER).log
CLOCK_DRIFT_CHANGED ?= $(ECO_DIR)/clock/targets/$(CLOCK_TARGET_MODE)_$(CLOCK_TARGET_CORNER).log
CLOCK_DRIFT_CASE    := tests/cases/clock_drift_bad

clock-drift-check:
	python3 scripts/clock_drift.py --start $(CLOCK_DRIFT_START) --changed $(CLOCK_DRIFT_CHANGED) \
	  --clock $(CLOCK_TARGET_CLOCK) --allowance-ns 0.010

# Show that the drift check fails where insertion and skew grow by 18 ps
test-clock-drift-check:
	@mkdir -p $(ECO_DIR)
	@if python3 scripts/clock_drift.py --start $(CLOCK_DRIFT_CASE)/start.log --changed $(CLOCK_DRIFT_CASE)/changed.log \
	    > $(ECO_DIR)/test-clock-drift-check.log 2>&1; then \
	  cat $(ECO_DIR)/test-clock-drift-check.log; echo "test-clock-drift-check: the case was accepted: FAIL"; exit 1; \
	fi
	@cat $(ECO_DIR)/test-clock-drift-check.log
	@grep -q "clk insertion 4.912 ns against 4.894 ns at the start, +18 ps, allowance 10 ps: FAIL" \
	    $(ECO_DIR)/test-clock-drift-check.log && \
	  grep -q "clk skew 0.806 ns against 0.788 ns at the start, +18 ps, allowance 10 ps: FAIL" \
	    $(ECO_DIR)/test-clock-drift-check.log || \
	  { echo "test-clock-drift-check: a case failed for another reason: FAIL"; exit 1; }
	@echo "test-clock-drift-check: 18 ps more insertion and skew rejected: PASS"

# The project's checks on the ECO's database, as for release 1.3
# Each failure is named, and make signoff counts it as open only where signoff/pending lists it. The floorplan
# check judges release 1.3's placed design, which the ECO keeps: the sign-off's frozen check holds the ECO's
# placement, pins and outline to it, and the scan shift check traces the ECO's chains.
ECO_STEP_NETLISTS = $(wildcard $(ECO_LAYOUT_DIR)/$(ECO_NAME)_*.v)
ECO_HOLD_LOGS     = $(foreach stage,$(hold_stages_$(FINAL_STAGE)),$(LAYOUT_DIR)/$(stage).log) $(ECO_DB).log
ECO_SUBMAKE       = $(MAKE) --no-print-directory

eco-checks:
	@failed=""; \
	$(ECO_SUBMAKE) eco-check-cells ECO_DEFS="$(ECO_STEP_NETLISTS) $(ECO_DB).def" || failed="$$failed eco-check-cells"; \
	$(ECO_SUBMAKE) eco-cell-check || failed="$$failed eco-cell-check"; \
	python3 scripts/hold_share.py --def $(ECO_DB).def --lef $(VERIFY_LEFS) --log $(ECO_HOLD_LOGS) \
	  --pattern "(hold[0-9]+|$(ECO_NAME)_hold[0-9]+)" || failed="$$failed eco-hold-share-check"; \
	$(ECO_SUBMAKE) scan-check LAYOUT_DIR=$(ECO_LAYOUT_DIR) SCAN_STAGE=$(ECO_NAME) || failed="$$failed eco-scan-check"; \
	$(ECO_SUBMAKE) eco-reset-x-check || failed="$$failed eco-reset-x-check"; \
	$(ECO_SUBMAKE) clock-slew-check CLOCK_NETLIST=$(ECO_VIEWS_DIR)/$(TOP).v CLOCK_SPEF_DIR=$(ECO_VIEWS_DIR) \
	  CLOCK_DIR=$(ECO_DIR)/clock || failed="$$failed eco-clock-slew-check"; \
	$(ECO_SUBMAKE) clock-target-check CLOCK_NETLIST=$(ECO_VIEWS_DIR)/$(TOP).v CLOCK_SPEF_DIR=$(ECO_VIEWS_DIR) \
	  CLOCK_DIR=$(ECO_DIR)/clock || failed="$$failed eco-clock-target-check"; \
	$(ECO_SUBMAKE) clock-drift-check || failed="$$failed clock-drift-check"; \
	$(ECO_SUBMAKE) eco-gating-check || failed="$$failed eco-gating-check"; \
	echo "eco-checks: failed:$${failed:- none}"; echo "$$failed" > $(ECO_DIR)/failed_checks; \
	test -z "$$failed"
