# Synthesis and equivalence steps

# Check that every program of the build and its checks is installed
TEAM_TOOLS := gatesyn laypnr poppy eqcheck
OPEN_TOOLS := signoff openroad klayout verilator yosys python3

.PHONY: check-tools

check-tools:
	@for tool in $(TEAM_TOOLS) $(OPEN_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: $(words $(TEAM_TOOLS) $(OPEN_TOOLS)) programs found"

# Restricted library paths (LIB_SLOW, LIB_TYPICAL, LIB_FAST, LIB_CELL_LEF, LIB_TECH_LEF, LIB_BANNED, SRAM_LIBS, SRAM_LEFS)
include scripts/library.mk

DESIGN_FILE   := design.json
RTL_FILES     := $(if $(wildcard $(DESIGN_FILE)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'))
LANES         ?=

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/$(TOP)_func.sdc

.PHONY: synth equivalence-synth

# Synthesize, then reject the netlist if it holds a banned master
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) $(FLOW_PERIOD_FILE) tools/synth.tcl $(LIB_DIR)/.library $(LIB_DIR)/.sram
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_FILE) names no RTL file"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(LIB_DIR) LIB_SLOW=$(LIB_SLOW) LIB_CELL_LEF=$(LIB_CELL_LEF) \
	LIB_TECH_LEF=$(LIB_TECH_LEF) LIB_BANNED=$(LIB_BANNED) SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) CLK_PERIOD_NS=$(FLOW_PERIOD_NS) LANES=$(LANES) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	python3 scripts/restricted_library.py check $@ || { rm -f $@; exit 1; }

# Equivalence with the RTL
# eqcheck refuses inputs behind a symbolic link or in its own folder, so each job runs in the real build folder
# with copies of its inputs one level below. $(call eqcheck_inputs,DIR,REFERENCE FLAGS) writes the reference and
# copies the libraries and synthesis stages; $(call eqcheck_run,DIR,JOB) runs the job there.
eqcheck_inputs = rm -rf $(1) && mkdir -p $(1)/in && \
  gatesyn ref --top $(TOP) --lib $(LIB_SLOW) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) $(if $(LANES),-G LANES=$(LANES)) \
    $(2) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 || \
    { tail -40 $(1)/ref.log; exit 1; }; \
  cp $(LIB_SLOW) $(SRAM_LIBS) $(1)/in/ && cp -r $(SYNTH_DIR)/stages $(1)/in/stages

eqcheck_run = cp $(2) $(1)/job.yaml && cd $$(realpath $(1)) && \
  { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -20 eqcheck.out; \
    echo "eqcheck: $(2): exit $$status"; exit $$status; }

EQCHECK_SYNTH_DIR  := $(BUILD)/eqcheck_synth
EQCHECK_PLACED_DIR := $(BUILD)/eqcheck_placed
PLACED_DEF         ?= $(BUILD)/layout/2_place.def

.PHONY: equivalence-placed

# Prove the synthesized netlist
equivalence-synth: $(SYNTH_NETLIST)
	$(call eqcheck_inputs,$(EQCHECK_SYNTH_DIR),)
	cp $(SYNTH_NETLIST) $(EQCHECK_SYNTH_DIR)/in/netlist.v
	$(call eqcheck_run,$(EQCHECK_SYNTH_DIR),tools/eqcheck_synth.yaml)

# Prove the placed netlist with its scan chains, scan outputs taken off both sides
equivalence-placed: $(PLACED_DEF) $(SYNTH_NETLIST)
	$(call eqcheck_inputs,$(EQCHECK_PLACED_DIR),--remove-port scan_out)
	LIB_TECH_LEF=$(LIB_TECH_LEF) LIB_CELL_LEF=$(LIB_CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" PLACED_DEF=$(PLACED_DEF) \
	PLACED_VERILOG=$(EQCHECK_PLACED_DIR)/in/placed.v \
	laypnr -threads 4 -no_splash -exit -log $(EQCHECK_PLACED_DIR)/placed_netlist.log tools/placed_netlist.tcl > /dev/null || \
	  { tail -20 $(EQCHECK_PLACED_DIR)/placed_netlist.log; exit 1; }
	$(call eqcheck_run,$(EQCHECK_PLACED_DIR),tools/eqcheck_placed.yaml)
