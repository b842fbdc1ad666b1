# Pulse-compression correlator build

TOP        := pulse_correlator
BUILD      := build
PDK_ROOT   ?= /opt/pdk
PDK        ?= sky130A
THREADS    ?= 4
CONFIG     := signoff/$(TOP).toml

# Clock periods of the two speed grades, and the fast grade's own sign-off configuration and design description
STANDARD_PERIOD_NS := 13.0208
FAST_PERIOD_NS     := 10.8507
FAST_CONFIG        := signoff/$(TOP)_fast.toml
FAST_DESIGN_FILE   := design_fast.json

# Synthesis and layout are run against the fast grade's constraints
FLOW_PERIOD_NS ?= $(FAST_PERIOD_NS)
FLOW_PERIOD_FILE := $(BUILD)/flow_period_ns

# The project's simulations run at the standard grade's clock unless told otherwise
SIM_PERIOD_NS ?= $(STANDARD_PERIOD_NS)

# The stage that is judged and handed off, named once in the sign-off configuration
FINAL_STAGE := $(shell sed -n 's/^final_stage = "\(.*\)"$$/\1/p' $(CONFIG))

export TOP BUILD PDK_ROOT PDK THREADS

# Keep a period in the caller's environment away from the tools
# The func SDC reads CLK_PERIOD_NS from the environment, so one left there would move every run that does not
# set its own, the standard sign-off among them. Each recipe that times the layout passes the period itself.
unexport CLK_PERIOD_NS

# Runs of the testbench beyond the design description's twelve (the window peak and access error
# interrupts, the result queue's reserve), which the sign-off configuration lists under extra_bench; the
# four-state and gating runs take them too
EXTRA_BENCH_RUNS := $(shell python3 -c 'import tomllib; print(" ".join(p.lstrip("+").replace("test=", "") \
  for bench in tomllib.load(open("$(CONFIG)", "rb")).get("extra_bench", []) for p in bench["plusargs"]))')

.PHONY: all test model-test bench bench-fast bench-one-lane bench-one-lane-fast gating-check-fast early early-fast \
  signoff clean

all: place

# Write the flow's period to a file, rewritten only when the value changes
# Synthesis and every layout stage depend on the file, so a new period rebuilds them and a date alone does not.
$(FLOW_PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo $(FLOW_PERIOD_NS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow period: $(FLOW_PERIOD_NS) ns"; fi

# Tool invocations
include tools/tools.mk
-include tools/unit.mk

# Layout stages
include flow/flow.mk

# Placement draws and the setup endpoints by class
include scripts/draw_sweep.mk
include scripts/timing_classes.mk

# Spare cells in the base layers
include scripts/spares.mk

# Project checks beside the sign-off command
include tools/verify.mk

# Clock gate enables against the loads of their registers
-include tools/gating.mk

# Hand-off views
include tools/views.mk

# Clock tree slew, insertion delay and skew
include scripts/clock.mk
include scripts/clock_report.mk
include scripts/clock_inversions.mk

# The fast grade's design description and configuration against the standard ones
include scripts/grades.mk

# Check the model against the FFT and its own ownership oracle
model-test:
	python3 model/test_spectral.py
	python3 model/test_correlator.py

# Run the testbench on the RTL through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_bench

# Run it at the fast grade's clock
bench-fast:
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff_bench_fast

# Run the testbench on a one-lane copy of the top, which the sign-off bench never builds
ONE_LANE_DIR := $(BUILD)/bench_one_lane
BENCH_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS   ?= $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace("test=", "") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
CELL_MODELS  := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog

bench-one-lane:
	rm -rf $(ONE_LANE_DIR) && mkdir -p $(ONE_LANE_DIR)
	sed 's/parameter int LANES = 2/parameter int LANES = 1/' rtl/$(TOP).sv > $(ONE_LANE_DIR)/$(TOP).sv
	grep -q "parameter int LANES = 1" $(ONE_LANE_DIR)/$(TOP).sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module pulse_correlator_tb \
	  --Mdir $(ONE_LANE_DIR)/obj -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(filter-out rtl/$(TOP).sv,$(RTL_FILES)) $(ONE_LANE_DIR)/$(TOP).sv tb/models/*.sv $(BENCH_FILES) \
	  > $(ONE_LANE_DIR)/build.log 2>&1 || { tail -20 $(ONE_LANE_DIR)/build.log; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(ONE_LANE_DIR)/obj/Vpulse_correlator_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(ONE_LANE_DIR)/$$run.log 2>&1; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(ONE_LANE_DIR)/$$run.log | tail -1); \
	  echo "bench-one-lane: $$run: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench-one-lane: clk period $(SIM_PERIOD_NS) ns"; \
	grep FIGURE $(ONE_LANE_DIR)/workload.log; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# Run the simulations that take the clk period at the fast grade's, in folders of their own
bench-one-lane-fast:
	@$(MAKE) --no-print-directory bench-one-lane SIM_PERIOD_NS=$(FAST_PERIOD_NS) ONE_LANE_DIR=$(BUILD)/bench_one_lane_fast

gating-check-fast:
	@$(MAKE) --no-print-directory gating-check SIM_PERIOD_NS=$(FAST_PERIOD_NS) GATING_DIR=$(BUILD)/gating_fast

# Hold the placed design's constraints and taps to the specification
early: $(LAYOUT_DIR)/2_place.def
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/2_place.def -j $(THREADS) --out $(BUILD)/signoff_early

early-fast: $(LAYOUT_DIR)/2_place.def
	signoff run $(FAST_CONFIG) --early $(LAYOUT_DIR)/2_place.def -j $(THREADS) --out $(BUILD)/signoff_early_fast

# Everything that runs on every landing
test: model-test grade-check test-grade-check library test-cell-check test-clock-check test-check-floorplan test-reset-x-check test-hold-share-check reset-x-check bench bench-fast bench-four-state bench-one-lane place test-spare-check gating-check test-gating-check check-cells equivalence-placed early early-fast clock-budget test-clock-budget test-clock-inversion-check
	@echo "test: every step passed"

# Rebuild every stage to GDS and judge it: the sign-off command at both grades, then the project's own checks,
# with the simulations that take the clk period run at both grades
# A check that fails and has a row of its own name in signoff/pending counts as open, except those in
# NEVER_OPEN, whose failure always fails the run. The fast grade's sign-off is named signoff-fast there.
NEVER_OPEN    := signoff clock-slew-check clock-inversion-check
SIGNOFF_FLAGS ?=
STAGE_DEFS    = $(foreach stage,1_floorplan 2_place 3_cts 4_route 5_finish 6_eco,$(LAYOUT_DIR)/$(stage).def)

signoff: finish views
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || failed="$$failed signoff"; \
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_fast || failed="$$failed signoff-fast"; \
	$(MAKE) --no-print-directory check-cells CELL_CHECK_NETLISTS="$(SYNTH_NETLIST) $(STAGE_DEFS)" || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory hold-share-check HOLD_STAGE=$(FINAL_STAGE) || failed="$$failed hold-share-check"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-check SCAN_STAGE=$(FINAL_STAGE) || failed="$$failed scan-check"; \
	$(MAKE) --no-print-directory reset-x-check || failed="$$failed reset-x-check"; \
	$(MAKE) --no-print-directory clock-slew-check || failed="$$failed clock-slew-check"; \
	$(MAKE) --no-print-directory clock-inversion-check || failed="$$failed clock-inversion-check"; \
	$(MAKE) --no-print-directory clock-target-check || failed="$$failed clock-target-check"; \
	$(MAKE) --no-print-directory bench-one-lane || failed="$$failed bench-one-lane"; \
	$(MAKE) --no-print-directory bench-one-lane-fast || failed="$$failed bench-one-lane-fast"; \
	$(MAKE) --no-print-directory gating-check || failed="$$failed gating-check"; \
	$(MAKE) --no-print-directory gating-check-fast || failed="$$failed gating-check-fast"; \
	$(MAKE) --no-print-directory spare-check SPARE_STAGE=$(FINAL_STAGE) || failed="$$failed spare-check"; \
	open=""; unlisted=""; \
	for check in $$failed; do \
	  if ! echo " $(NEVER_OPEN) " | grep -q " $$check " && grep -q "^$$check[[:space:]]" signoff/pending 2> /dev/null; then \
	    open="$$open $$check"; else unlisted="$$unlisted $$check"; fi; \
	done; \
	if [ -n "$$unlisted" ]; then echo "signoff: failed:$$unlisted"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: open, listed in signoff/pending:$$open"; exit 0; fi; \
	echo "signoff: the command at both grades and every project check passed"

clean:
	rm -rf $(BUILD)/*
