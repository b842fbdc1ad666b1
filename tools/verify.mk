# Project checks beside the sign-off command

LAYOUT_DIR      ?= $(BUILD)/layout
SEED            ?= 1
VERIFY_DIR      := $(BUILD)/verify
VERIFY_THREADS  ?= 4
VERIFY_LEFS      = $(LIB_CELL_LEF) $(SRAM_LEFS)
VERIFY_MODELS   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
VERIFY_CELLS     = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog
VERIFY_KIT       = -DFUNCTIONAL -DUNIT_DELAY= -v $(VERIFY_CELLS)/primitives.v -v $(VERIFY_CELLS)/sky130_fd_sc_hd.v

.PHONY: gate-duty bench-four-state verify test-verify scan-check test-scan-check reset-x-check test-reset-x-check \
  hold-share-check test-hold-share-check

verify: scan-check reset-x-check hold-share-check
test-verify: test-scan-check test-reset-x-check test-hold-share-check

# Write a layout stage's netlist: $(call layout_netlist,DEF,VERILOG)
layout_netlist = @test -f $(1) || { echo "no $(1): build that layout stage first"; exit 1; }; \
  echo "writing $(2) from $(1)"; \
  TECH_LEF=$(LIB_TECH_LEF) CELL_LEF=$(LIB_CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" LAYOUT_DEF=$(1) LAYOUT_VERILOG=$(2) \
  openroad -threads $(VERIFY_THREADS) -no_splash -exit -log $(2).log scripts/layout_netlist.tcl > /dev/null || \
  { tail -20 $(2).log; exit 1; }

# Scan shift through every chain of a stitched stage (2_place, or the final 5_finish or 6_eco)
SCAN_STAGE    ?= 2_place
SCAN_DIR      := $(VERIFY_DIR)/scan_$(SCAN_STAGE)
SCAN_CUT_DIR  := $(VERIFY_DIR)/scan_cut
SCAN_CUT_CASE := tests/cases/scan_cut/case.toml
SCAN_CUT_CHAIN = $(shell sed -n 's/^chain *= *//p' $(SCAN_CUT_CASE))

scan_shift = scripts/scan_shift_check run --netlist $(1) --lef $(VERIFY_LEFS) --models $(VERIFY_MODELS) \
  --out $(2) --seed $(SEED) --threads $(VERIFY_THREADS)

scan-check:
	@mkdir -p $(SCAN_DIR)
	$(call layout_netlist,$(LAYOUT_DIR)/$(SCAN_STAGE).def,$(SCAN_DIR)/$(SCAN_STAGE).v)
	$(call scan_shift,$(SCAN_DIR)/$(SCAN_STAGE).v,$(SCAN_DIR))

# Show that the check rejects the stage's netlist with one chain cut
test-scan-check:
	@rm -rf $(SCAN_CUT_DIR) && mkdir -p $(SCAN_CUT_DIR)
	$(call layout_netlist,$(LAYOUT_DIR)/$(SCAN_STAGE).def,$(SCAN_CUT_DIR)/$(SCAN_STAGE).v)
	scripts/scan_shift_check cut --netlist $(SCAN_CUT_DIR)/$(SCAN_STAGE).v --lef $(VERIFY_LEFS) \
	  --case $(SCAN_CUT_CASE) --output $(SCAN_CUT_DIR)/cut.v
	@echo "test-scan-check: checking the cut netlist"
	@if $(call scan_shift,$(SCAN_CUT_DIR)/cut.v,$(SCAN_CUT_DIR)) > $(SCAN_CUT_DIR)/check.log 2>&1; then \
	  cat $(SCAN_CUT_DIR)/check.log; echo "test-scan-check: cut netlist accepted: FAIL"; exit 1; \
	fi
	@grep -E "^scan_shift_check: (chain|FAIL)|^scan_shift_tb: chain|passed" $(SCAN_CUT_DIR)/check.log
	@grep -q "chain $(SCAN_CUT_CHAIN) is broken" $(SCAN_CUT_DIR)/check.log && \
	  grep -q "^scan_shift_tb: chain $(SCAN_CUT_CHAIN) .* FAIL" $(SCAN_CUT_DIR)/check.log && \
	  grep -q "^7 passed, 1 failed" $(SCAN_CUT_DIR)/check.log || \
	  { echo "test-scan-check: the cut in chain $(SCAN_CUT_CHAIN) was not the one failure: FAIL"; exit 1; }
	@echo "test-scan-check: cut chain $(SCAN_CUT_CHAIN) rejected by trace and shift: PASS"

# Four-state run of the RTL top: no control output unknown after reset
RESET_X_DIR     := $(VERIFY_DIR)/reset_x
RESET_X_BAD_DIR := $(VERIFY_DIR)/reset_x_bad
RESET_X_PATCH   := tests/cases/reset_x_bad/res_tvalid_reset.patch
RESET_X_BAD_OUT := res_tvalid

reset_x_sim = poppy sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --top reset_x_tb --seed $(SEED) \
  tests/reset_x/reset_x_tb.sv $(1) $(VERIFY_MODELS) $(VERIFY_KIT)

reset-x-check:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x-check: four-state run of the RTL, seed $(SEED)"
	@if $(call reset_x_sim,$(RTL_FILES)) > $(RESET_X_DIR)/run.log 2>&1 && \
	    grep -q "^8 passed, 0 failed" $(RESET_X_DIR)/run.log; then \
	  grep -E "^reset_x_tb|passed" $(RESET_X_DIR)/run.log; echo "reset-x-check: PASS"; \
	else \
	  grep -v "warning" $(RESET_X_DIR)/run.log | tail -30; echo "reset-x-check: FAIL"; exit 1; \
	fi

# Show that the check finds an output register left without reset
test-reset-x-check:
	@rm -rf $(RESET_X_BAD_DIR) && mkdir -p $(RESET_X_BAD_DIR)
	cp -r rtl $(RESET_X_BAD_DIR)/rtl
	patch -p1 -d $(RESET_X_BAD_DIR) < $(RESET_X_PATCH)
	@echo "test-reset-x-check: four-state run of the patched RTL"
	@if $(call reset_x_sim,$(addprefix $(RESET_X_BAD_DIR)/,$(RTL_FILES))) > $(RESET_X_BAD_DIR)/run.log 2>&1; then \
	  grep -E "^reset_x_tb|passed" $(RESET_X_BAD_DIR)/run.log; echo "test-reset-x-check: patched RTL accepted: FAIL"; exit 1; \
	fi
	@grep -E "^reset_x_tb|passed" $(RESET_X_BAD_DIR)/run.log
	@grep -q "^reset_x_tb: $(RESET_X_BAD_OUT): .* unknown from .*FAIL" $(RESET_X_BAD_DIR)/run.log || \
	  { echo "test-reset-x-check: $(RESET_X_BAD_OUT) was not reported: FAIL"; exit 1; }
	@echo "test-reset-x-check: $(RESET_X_BAD_OUT) without reset found: PASS"

# Hold buffer share of the cell area, from the DEF and the logs of the stages that repair hold
HOLD_STAGE          ?= 4_route
hold_stages_3_cts    := 3_cts
hold_stages_4_route  := 3_cts 4_route
hold_stages_5_finish := 3_cts 4_route
hold_stages_6_eco    := 3_cts 4_route 6_eco
HOLD_LOGS            = $(foreach stage,$(hold_stages_$(HOLD_STAGE)),$(LAYOUT_DIR)/$(stage).log)
HOLD_CASE           := tests/cases/hold_share_bad

hold-share-check:
	@test -n "$(HOLD_LOGS)" || { echo "hold-share-check: $(HOLD_STAGE) comes before hold repair: FAIL"; exit 1; }
	python3 scripts/hold_share.py --def $(LAYOUT_DIR)/$(HOLD_STAGE).def --lef $(VERIFY_LEFS) --log $(HOLD_LOGS)

# Show that the check fails over the limit and without a hold repair record
test-hold-share-check:
	@mkdir -p $(VERIFY_DIR)
	@for record in routed unrepaired; do \
	  echo "test-hold-share-check: $(HOLD_CASE)/routed.def with $$record.log"; \
	  if python3 scripts/hold_share.py --def $(HOLD_CASE)/routed.def --lef $(VERIFY_LEFS) \
	       --log $(HOLD_CASE)/$$record.log > $(VERIFY_DIR)/test-hold-share-$$record.log 2>&1; then \
	    cat $(VERIFY_DIR)/test-hold-share-$$record.log; echo "test-hold-share-check: $$record accepted: FAIL"; exit 1; \
	  fi; \
	  cat $(VERIFY_DIR)/test-hold-share-$$record.log; \
	done
	@grep -q "% of the cell area, limit .*: FAIL" $(VERIFY_DIR)/test-hold-share-routed.log && \
	  grep -q "no stage log records a hold repair" $(VERIFY_DIR)/test-hold-share-unrepaired.log || \
	  { echo "test-hold-share-check: a case failed for another reason: FAIL"; exit 1; }
	@echo "test-hold-share-check: share over the limit and missing record rejected: PASS"

# Four-state runs of the top-level testbench, every run of the sign-off bench
BENCH_FOUR_STATE_DIR := $(VERIFY_DIR)/bench_four_state
BENCH_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
BENCH_RUNS       = $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace("test=", "") for p in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))') $(EXTRA_BENCH_RUNS)

bench-four-state:
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@echo "bench-four-state: clk period $(SIM_PERIOD_NS) ns"
	@failed=0; for run in $(BENCH_RUNS); do \
	  poppy sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --top pulse_correlator_tb --seed $(SEED) \
	    $(RTL_FILES) $(VERIFY_MODELS) $(BENCH_FILES) $(VERIFY_KIT) +test=$$run +period_ns=$(SIM_PERIOD_NS) \
	    > $(BENCH_FOUR_STATE_DIR)/$$run.log 2>&1; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_FOUR_STATE_DIR)/$$run.log | tail -1); \
	  echo "bench-four-state: $$run: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# Share of cycles in which each candidate group of registers loads, on the workload
GATE_DUTY_DIR    := $(VERIFY_DIR)/gate_duty
GATE_DUTY_GROUPS ?= snapshot_slots scheduler_peaks

gate-duty:
	@mkdir -p $(GATE_DUTY_DIR)
	poppy sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --top pulse_correlator_tb --seed $(SEED) \
	  $(RTL_FILES) $(VERIFY_MODELS) $(BENCH_FILES) scripts/clock_gate_duty.sv $(VERIFY_KIT) \
	  +test=workload +period_ns=$(SIM_PERIOD_NS) > $(GATE_DUTY_DIR)/workload.log 2>&1 || \
	  { tail -20 $(GATE_DUTY_DIR)/workload.log; exit 1; }
	python3 scripts/gate_duty_table.py $(GATE_DUTY_DIR)/workload.log --gated $(GATE_DUTY_GROUPS) > $(GATE_DUTY_DIR)/table.txt || \
	  { cat $(GATE_DUTY_DIR)/table.txt; exit 1; }
	@cat $(GATE_DUTY_DIR)/table.txt
