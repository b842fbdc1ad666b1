# Gating check: every clock gate that drives registers is made transparent, the locked testbench runs
# every case with a monitor that requires each gated register to hold while its enable is low, and
# Yosys proves the same of each gate's unit by induction (tests/gating/gating.py)

GATING_DIR       := $(BUILD)/gating
GATING_BAD_DIR   := $(BUILD)/gating_bad
GATING_CASE      := tests/cases/gating_bad
GATING_PATCH      = $(GATING_CASE)/$(shell sed -n 's/^patch *= *"\(.*\)"/\1/p' $(GATING_CASE)/case.toml)
GATING_BAD_GATES  = $(shell sed -n 's/^gates *= *"\(.*\)"/\1/p' $(GATING_CASE)/case.toml)
GATING_BAD_BY     = $(or $(shell sed -n 's/^caught_by *= *"\(.*\)"/\1/p' $(GATING_CASE)/case.toml),proof simulation)
GATING_MACROS    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("macros", [])))')
GATING_RUNS       = $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace("test=", "") for p in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))') $(EXTRA_BENCH_RUNS)
GATING_TB         = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
GATING_MODELS    := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
GATING_JOBS      ?= 4
# The synthesized netlist cross-checks the register lists when it is newer than every RTL file
GATING_NETLIST    = $(if $(wildcard $(SYNTH_DIR)/$(TOP).v),$(if $(shell find $(RTL_FILES) -newer $(SYNTH_DIR)/$(TOP).v),,$(SYNTH_DIR)/$(TOP).v))
GATING_PY        := python3 tests/gating/gating.py

.PHONY: gating-check test-gating-check

# $(call gating_run,RTL ROOT,DIR,NETLIST): list the gated registers, write the monitor, prove each gate
# in the background while the simulator runs every case, then judge; exits 1 on any failure
gating_run = rm -rf $(2) && mkdir -p $(2) && start=$$(date +%s) && \
  $(GATING_PY) extract --rtl-root $(1) --files $(RTL_FILES) --models $(GATING_MODELS) --macros $(GATING_MACROS) \
    $(if $(3),--netlist $(3)) --out $(2)/gates.json --out-dir $(2) && \
  $(GATING_PY) monitor --gates $(2)/gates.json --out $(2)/gating_top.sv && \
  { $(GATING_PY) prove --rtl-root $(1) --files $(RTL_FILES) --models $(GATING_MODELS) --macros $(GATING_MACROS) \
      --gates $(2)/gates.json --out-dir $(2)/proofs --jobs $(GATING_JOBS) > $(2)/prove.log 2>&1 & prover=$$!; } && \
  for run in $(GATING_RUNS); do \
    poppy sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --top gating_top --seed $(SEED) \
      tests/gating/transparent_cells.sv $(addprefix $(1)/,$(RTL_FILES)) $(GATING_MODELS) $(GATING_TB) $(2)/gating_top.sv \
      +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(2)/$$run.log 2>&1; \
  done; wait $$prover; cat $(2)/prove.log; \
  $(GATING_PY) report --gates $(2)/gates.json --logs $(2) --proofs $(2)/proofs/proofs.json --runs $(GATING_RUNS); \
  status=$$?; echo "gating: $$(( $$(date +%s) - start )) s"; exit $$status

gating-check:
	@echo "gating-check: the RTL at a clk period of $(SIM_PERIOD_NS) ns, netlist cross-check: $(or $(GATING_NETLIST),none \
	  (no synthesized netlist newer than the RTL))"
	@$(call gating_run,.,$(GATING_DIR),$(GATING_NETLIST))

# Show that the check rejects the RTL with one load condition taken out of a gate's enable, and names the gate
test-gating-check:
	@rm -rf $(GATING_BAD_DIR) && mkdir -p $(GATING_BAD_DIR)/src
	@cp -r rtl $(GATING_BAD_DIR)/src/rtl
	patch -p1 -d $(GATING_BAD_DIR)/src < $(GATING_PATCH)
	@echo "test-gating-check: the gating check on the patched RTL"
	@if ( $(call gating_run,$(GATING_BAD_DIR)/src,$(GATING_BAD_DIR)/check,) ) > $(GATING_BAD_DIR)/check.log 2>&1; then \
	  cat $(GATING_BAD_DIR)/check.log; echo "test-gating-check: patched RTL accepted: FAIL"; exit 1; \
	fi
	@grep -E "^gating: (proof|  |.*violations|.*FAIL|.*BENCH)|^gating-check" $(GATING_BAD_DIR)/check.log
	@missing=""; for gate in $(GATING_BAD_GATES); do \
	  if echo " $(GATING_BAD_BY) " | grep -q " proof "; then \
	    grep -F "gating: proof $$gate on " $(GATING_BAD_DIR)/check.log | grep -q ": FAILED (" || missing="$$missing $$gate(proof)"; \
	  fi; \
	  count=$$(grep -F "gating:   $$gate: " $(GATING_BAD_DIR)/check.log | sed -n 's/.* \([0-9][0-9]*\) violations.*/\1/p'); \
	  if [ -z "$$count" ]; then missing="$$missing $$gate(no simulation count)"; \
	  else echo "test-gating-check: $$gate: $$count violations in simulation"; fi; \
	  if echo " $(GATING_BAD_BY) " | grep -q " simulation " && [ "$${count:-0}" -eq 0 ]; then \
	    missing="$$missing $$gate(simulation)"; fi; \
	done; \
	others=$$(grep -E "^gating: [^ ]+: [0-9]+ violations in simulation|^gating: [^ ]+: proof (FAILED|UNDECIDED|ERROR|MISSING)" \
	  $(GATING_BAD_DIR)/check.log | sed 's/^gating: \([^ ]*\): .*/\1/' | sort -u | grep -vxF -e "$$(echo $(GATING_BAD_GATES) | tr ' ' '\n')"); \
	if [ -n "$$missing" ] || [ -n "$$others" ]; then \
	  echo "test-gating-check: not caught:$$missing; other gates failed: $${others:-none}: FAIL"; exit 1; fi
	@echo "test-gating-check: $(GATING_BAD_GATES) rejected by: $(GATING_BAD_BY): PASS"
