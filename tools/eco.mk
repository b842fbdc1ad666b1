# Checks of release 2.2 on the patched copy

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CONFIG        := signoff/$(TOP)_eco2.toml
ECO_MODELS        := $(addprefix $(ECO_SRC)/,$(VERIFY_MODELS))
ECO_DEFS          ?=

# Runs of the locked cases from the patched design description, and the extra runs that the ECO's
# sign-off configuration lists (window peak and access error)
ECO_EXTRA_RUNS := $(shell python3 -c 'import tomllib; print(" ".join(p.lstrip("+").replace("test=", "") \
  for bench in tomllib.load(open("$(ECO_CONFIG)", "rb")).get("extra_bench", []) for p in bench["plusargs"]))')
ECO_RUNS       := $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace("test=", "") for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))') \
  $(ECO_EXTRA_RUNS)

# The short runs for every landing: the locked registers case and the access error runs
ECO_SHORT_RUNS ?= registers $(filter access_error%,$(ECO_EXTRA_RUNS))
ECO_SHORT_DIR  := $(ECO_DIR)/bench_short

# $(call eco_make,TARGET,VARIABLES): run a release 2.1 target on the patched copy, with its output in build/eco
eco_make = $(MAKE) --no-print-directory $(1) DESIGN_FILE=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  VERIFY_MODELS="$(ECO_MODELS)" GATING_MODELS="$(ECO_MODELS)" $(2)

.PHONY: eco-synth eco-check-cells eco-equivalence-synth eco-bench eco-bench-four-state eco-reset-x-check \
  eco-gating-check eco-bench-short eco-test

# Synthesize the patched RTL with gatesyn, then check its cells
eco-synth: eco-sources
	@$(call eco_make,synth)

# Check the patched netlist and every DEF in ECO_DEFS against the cell list
eco-check-cells: eco-sources
	@$(call eco_make,check-cells,CELL_CHECK_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_DEFS)")

# Prove the patched netlist equal to the patched RTL with eqcheck
eco-equivalence-synth: eco-sources
	@$(call eco_make,equivalence-synth,EQCHECK_SYNTH_DIR=$(ECO_DIR)/eqcheck_synth)

# Run the patched testbench, coverage and mutants through the sign-off command, then print the
# coverage figures, which its console leaves out
eco_bench_figures = python3 -c 'import json, sys; checks = dict(json.load(open(sys.argv[1]))["checks"]); \
  print("\n".join("eco-bench: " + name + " " + item["name"] + ": " + item["text"] for name in ("coverage", "mutants") \
    for item in checks.get(name, {}).get("items", []) if item["name"] != "pragmas"))'

eco-bench: eco-sources
	@signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(ECO_DIR)/signoff_bench; \
	status=$$?; \
	$(eco_bench_figures) $(ECO_DIR)/signoff_bench/report.json || status=1; \
	exit $$status

# Run every case of the patched testbench in poppy, four-state
eco-bench-four-state: eco-sources
	@$(call eco_make,bench-four-state,BENCH_FOUR_STATE_DIR=$(ECO_DIR)/bench_four_state BENCH_RUNS="$(ECO_RUNS)")

# Run the short cases of the patched testbench in poppy, four-state
eco-bench-short: eco-sources
	@$(call eco_make,bench-four-state,BENCH_FOUR_STATE_DIR=$(ECO_SHORT_DIR) BENCH_RUNS="$(ECO_SHORT_RUNS)")

# Check the control outputs, irq among them, after reset of the patched RTL
eco-reset-x-check: eco-sources
	@$(call eco_make,reset-x-check,RESET_X_DIR=$(ECO_DIR)/reset_x)

# Check the clock gates of the patched RTL on every case, cross-checked against the patched netlist
eco-gating-check: eco-synth
	@$(call eco_make,gating-check,GATING_DIR=$(ECO_DIR)/gating GATING_NETLIST=$(ECO_SYNTH_NETLIST) GATING_RUNS="$(ECO_RUNS)")

eco-test: eco-sources eco-model-test eco-synth eco-check-cells eco-equivalence-synth eco-reset-x-check \
  eco-bench-four-state eco-gating-check eco-bench
	@echo "eco-test: every step passed"
