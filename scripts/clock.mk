# Clock tree slew, insertion delay and skew

CLOCK_DIR         := $(BUILD)/clock
CLOCK_THREADS     ?= 4
CLOCK_TOOL        := timeout 900 sta -no_splash -exit -threads $(CLOCK_THREADS)
CLOCK_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES       := func shift
CLOCK_NETLIST     ?= $(VIEWS_DIR)/$(TOP).v
CLOCK_SPEF_DIR    ?= $(VIEWS_DIR)
CLOCK_SLEW_LIMIT  ?=
CLOCK_LIB_ss_100C_1v60 = $(LIB_SLOW)
CLOCK_LIB_tt_025C_1v80 = $(LIB_TYPICAL)
CLOCK_LIB_ff_n40C_1v95 = $(LIB_FAST)
CLOCK_CASE        := tests/cases/clock_slew_bad
CLOCK_SLEW_JUDGED ?= 1

.PHONY: clock-check clock-slew-check clock-target-check clock-check-cts test-clock-check

# Run one corner and mode in a session of its own: $(call clock_session,CORNER,MODE,NETLIST,SPEF,SDC,LIBERTY,OUT,TOP,TARGETS)
# Corners loaded side by side share one set of delay calculations, so each session reads a single corner.
# A call split over lines gives its later arguments a leading space, hence the strip.
clock_session = TOP=$(strip $(8)) CLOCK_CORNER=$(strip $(1)) CLOCK_MODE=$(strip $(2)) CLOCK_NETLIST=$(strip $(3)) \
  CLOCK_SPEF=$(strip $(4)) CLOCK_SDC=$(strip $(5)) CLOCK_LIBERTY="$(strip $(6))" CLOCK_TABLE=$(strip $(7)).txt \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SLEW_JUDGED=$(CLOCK_SLEW_JUDGED) CLK_PERIOD_NS=$(FLOW_PERIOD_NS) $(strip $(9)) \
  $(CLOCK_TOOL) scripts/clock_tree_check.tcl > $(strip $(7)).log 2>&1

# Show a session's findings, or the end of its log where it gave no verdict
clock_summary = { grep -q -E ": (PASS|FAIL)$$" $(1).log && grep "^clock_tree_check:" $(1).log | grep -v ": over the limit: "; } || \
  tail -20 $(1).log

# Pass a session only on its last verdict
clock_passed = grep -E ": (PASS|FAIL)$$" $(1).log | tail -1 | grep -q ": PASS$$"

# Insertion and skew targets of release 1.2, judged for one clock in one mode and corner
CLOCK_TARGET_CLOCK     := clk
CLOCK_TARGET_MODE      := func
CLOCK_TARGET_CORNER    := ss_100C_1v60
CLOCK_INSERTION_MAX_NS := 4.5
CLOCK_SKEW_MAX_NS      := 0.35
clock_comma            := ,
clock_targets = CLOCK_TARGET_CLOCK=$(CLOCK_TARGET_CLOCK) CLOCK_TARGET_MODE=$(CLOCK_TARGET_MODE) \
  CLOCK_TARGET_CORNER=$(CLOCK_TARGET_CORNER) CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) \
  CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS)
clock_target_text = $(CLOCK_TARGET_CLOCK) in $(CLOCK_TARGET_MODE) at $(CLOCK_TARGET_CORNER): \
  $(if $(CLOCK_INSERTION_MAX_NS),insertion at most $(CLOCK_INSERTION_MAX_NS) ns)$(if \
  $(and $(CLOCK_INSERTION_MAX_NS),$(CLOCK_SKEW_MAX_NS)),$(clock_comma)) $(if $(CLOCK_SKEW_MAX_NS),skew at most $(CLOCK_SKEW_MAX_NS) ns)

# Check a set of corners and modes into one folder, then fail on any miss: $(call clock_sweep,NAME,DIR,CORNERS,MODES,NETLIST,SPEF)
# SPEF names a function that gives the parasitics of a corner.
# A target mode or corner outside the set would leave the targets unjudged, so it fails first.
clock_sweep = rm -rf $(2) && mkdir -p $(2) || exit 1; \
  $(if $(CLOCK_TARGET_CLOCK),$(if $(and $(filter $(CLOCK_TARGET_CORNER),$(3)),$(filter $(CLOCK_TARGET_MODE),$(4))), \
    echo "$(1): targets for $(clock_target_text)", \
    echo "$(1): the target mode $(CLOCK_TARGET_MODE) at $(CLOCK_TARGET_CORNER) is not among those checked: FAIL"; exit 1);) \
  failed=""; \
  $(foreach corner,$(3),$(foreach mode,$(4), \
    echo "$(1): $(mode) at $(corner)"; \
    $(call clock_session,$(corner),$(mode),$(5),$(call $(6),$(corner)),constraints/$(TOP)_$(mode).sdc, \
      $(CLOCK_LIB_$(corner)) $(SRAM_LIBS),$(2)/$(mode)_$(corner),$(TOP),$(clock_targets)) && \
      $(call clock_passed,$(2)/$(mode)_$(corner)) || failed="$$failed $(mode)/$(corner)"; \
    $(call clock_summary,$(2)/$(mode)_$(corner)); )) \
  cat $(foreach corner,$(3),$(foreach mode,$(4),$(2)/$(mode)_$(corner).txt)) 2> /dev/null | \
    awk 'NR == 1 || !/^mode /' > $(2)/clock_tree.txt; \
  cat $(2)/clock_tree.txt; \
  $(if $(CLOCK_TARGET_CLOCK),grep -h "$(clock_comma) target at most " $(2)/$(CLOCK_TARGET_MODE)_$(CLOCK_TARGET_CORNER).log | \
    sed 's/^clock_tree_check: /$(1): /';) \
  if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
  echo "$(1): $(if $(filter 0,$(CLOCK_SLEW_JUDGED)),,every clock-network pin within the limit at every corner and mode)$(if \
    $(CLOCK_TARGET_CLOCK),$(if $(filter 0,$(CLOCK_SLEW_JUDGED)),,$(clock_comma) and) $(CLOCK_TARGET_CLOCK) within its targets in \
    $(CLOCK_TARGET_MODE) at $(CLOCK_TARGET_CORNER)): PASS"

# Check the hand-off views at every corner and mode
clock_views_spef = $(CLOCK_SPEF_DIR)/$(TOP)_$(1).spef

clock-check: $(CLOCK_NETLIST) $(foreach corner,$(CLOCK_CORNERS),$(call clock_views_spef,$(corner))) \
  $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_tree_check.tcl
	@$(call clock_sweep,clock-check,$(CLOCK_DIR),$(CLOCK_CORNERS),$(CLOCK_MODES),$(CLOCK_NETLIST),clock_views_spef)

# Judge the clock-path slew at every corner and mode, and the targets apart, so that an open target
# never hides a slew fault
clock-slew-check: CLOCK_TARGET_CLOCK :=
clock-slew-check: CLOCK_INSERTION_MAX_NS :=
clock-slew-check: CLOCK_SKEW_MAX_NS :=
clock-slew-check: $(CLOCK_NETLIST) $(foreach corner,$(CLOCK_CORNERS),$(call clock_views_spef,$(corner))) \
  $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_tree_check.tcl
	@$(call clock_sweep,clock-slew-check,$(CLOCK_DIR)/slew,$(CLOCK_CORNERS),$(CLOCK_MODES),$(CLOCK_NETLIST),clock_views_spef)

clock-target-check: CLOCK_SLEW_JUDGED := 0
clock-target-check: $(CLOCK_NETLIST) $(call clock_views_spef,$(CLOCK_TARGET_CORNER)) \
  $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_tree_check.tcl
	@$(call clock_sweep,clock-target-check,$(CLOCK_DIR)/targets,$(CLOCK_TARGET_CORNER),$(CLOCK_TARGET_MODE),$(CLOCK_NETLIST),clock_views_spef)

# Check the clock tree stage on its estimated parasitics, slow at ss and fast at ff
CLOCK_CTS_DIR                := $(CLOCK_DIR)/cts
CLOCK_CTS_CORNERS            := ss_100C_1v60 ff_n40C_1v95
CLOCK_CTS_NETLIST            ?= $(LAYOUT_DIR)/3_cts.v
CLOCK_CTS_SPEF_ss_100C_1v60  ?= $(LAYOUT_DIR)/3_cts_estimate_slow.spef
CLOCK_CTS_SPEF_ff_n40C_1v95  ?= $(LAYOUT_DIR)/3_cts_estimate_fast.spef
clock_cts_spef = $(CLOCK_CTS_SPEF_$(1))

# The stage's files are checked here and never rebuilt, so a stage that has not written them fails by name.
clock-check-cts: $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_tree_check.tcl
	@missing=""; \
	for file in $(CLOCK_CTS_NETLIST) $(foreach corner,$(CLOCK_CTS_CORNERS),$(call clock_cts_spef,$(corner))); do \
	  [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "clock-check-cts: the clock tree stage has not written$$missing: FAIL"; exit 1; fi
	@$(call clock_sweep,clock-check-cts,$(CLOCK_CTS_DIR),$(CLOCK_CTS_CORNERS),func,$(CLOCK_CTS_NETLIST),clock_cts_spef)

# Runs of the late-macro case as name:clock:insertion:skew, two on low targets and one on a clock it lacks
CLOCK_TARGET_CASE := tests/cases/clock_target_bad
CLOCK_TARGET_RUNS := insertion:clk:0.5:1.0 skew:clk:1.0:0.25 no_clock:core_clk:1.0:1.0

# Show that the slew check fails on a clock buffer driving a long wire and on an SDC without a clock slew
# limit, and the target check on a missed insertion or skew target and on a target for a missing clock
test-clock-check: $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_tree_check.tcl
	@rm -rf $(CLOCK_DIR)/case && mkdir -p $(CLOCK_DIR)/case
	@for sdc in case no_limit; do \
	  echo "test-clock-check: $(CLOCK_CASE) with $$sdc.sdc"; \
	  if $(call clock_session,tt_025C_1v80,case,$(CLOCK_CASE)/netlist.v,$(CLOCK_CASE)/case.spef, \
	       $(CLOCK_CASE)/$$sdc.sdc,$(LIB_TYPICAL),$(CLOCK_DIR)/case/$$sdc,clock_slew_case); then \
	    cat $(CLOCK_DIR)/case/$$sdc.log; echo "test-clock-check: $$sdc.sdc accepted: FAIL"; exit 1; \
	  fi; \
	  $(call clock_summary,$(CLOCK_DIR)/case/$$sdc); \
	done
	@for run in $(CLOCK_TARGET_RUNS); do \
	  set -- $$(echo $$run | tr : " "); \
	  echo "test-clock-check: $(CLOCK_TARGET_CASE) with $$2 insertion at most $$3 ns and skew at most $$4 ns"; \
	  if $(call clock_session,tt_025C_1v80,case,$(CLOCK_TARGET_CASE)/netlist.v,$(CLOCK_TARGET_CASE)/case.spef, \
	       $(CLOCK_TARGET_CASE)/case.sdc,$(LIB_TYPICAL) $(SRAM_LIBS),$(CLOCK_DIR)/case/$$1,clock_target_case, \
	       CLOCK_TARGET_CLOCK=$$2 CLOCK_TARGET_MODE=case CLOCK_TARGET_CORNER=tt_025C_1v80 \
	       CLOCK_INSERTION_MAX_NS=$$3 CLOCK_SKEW_MAX_NS=$$4 CLOCK_SLEW_JUDGED=0); then \
	    cat $(CLOCK_DIR)/case/$$1.log; echo "test-clock-check: $$1 run accepted: FAIL"; exit 1; \
	  fi; \
	  $(call clock_summary,$(CLOCK_DIR)/case/$$1); \
	done
	@grep -q "clk: over the limit: 0.[0-9]* ns at u_first/CLK$$" $(CLOCK_DIR)/case/case.log && \
	  grep -q ": 3 clock-network pins over 0.15 ns: FAIL$$" $(CLOCK_DIR)/case/case.log && \
	  grep -q "no_limit.sdc sets no set_max_transition -clock_path: FAIL$$" $(CLOCK_DIR)/case/no_limit.log && \
	  grep -q "clk: insertion 0.[0-9]* ns at u_bank/clk0, target at most 0.5 ns: FAIL$$" $(CLOCK_DIR)/case/insertion.log && \
	  grep -q "clk: skew 0.[0-9]* ns from u_near/CLK to u_bank/clk0, target at most 1.0 ns: PASS$$" \
	    $(CLOCK_DIR)/case/insertion.log && \
	  grep -q "clk: skew 0.[0-9]* ns from u_near/CLK to u_bank/clk0, target at most 0.25 ns: FAIL$$" \
	    $(CLOCK_DIR)/case/skew.log && \
	  grep -q "clk: insertion 0.[0-9]* ns at u_bank/clk0, target at most 1.0 ns: PASS$$" $(CLOCK_DIR)/case/skew.log && \
	  grep -q ": clk insertion at most 1.0 ns PASS, clk skew at most 0.25 ns FAIL: FAIL$$" \
	    $(CLOCK_DIR)/case/skew.log && \
	  grep -q "target clock core_clk is not defined in $(CLOCK_TARGET_CASE)/case.sdc: FAIL$$" \
	    $(CLOCK_DIR)/case/no_clock.log || \
	  { echo "test-clock-check: a case failed for another reason: FAIL"; exit 1; }
	@echo "test-clock-check: long clock wire, missing limit, missed insertion and skew targets and missing target clock rejected: PASS"

# Budget the clk insertion, edges and clock power stage by stage from the Liberty
.PHONY: clock-budget

clock-budget: $(LIB_DIR)/.library scripts/clock_budget.py runs/clock_budget.json
	@mkdir -p $(CLOCK_DIR)
	@python3 scripts/clock_budget.py --liberty $(LIB_SLOW) --power-liberty $(LIB_TYPICAL) --plan runs/clock_budget.json \
	  > $(CLOCK_DIR)/budget.txt; status=$$?; cat $(CLOCK_DIR)/budget.txt; exit $$status

# Show that the budget fails on a plan whose product lane gate drives two inverters directly
CLOCK_BUDGET_CASE := tests/cases/clock_budget_bad

.PHONY: test-clock-budget

test-clock-budget: $(LIB_DIR)/.library scripts/clock_budget.py $(CLOCK_BUDGET_CASE)/plan.json
	@mkdir -p $(CLOCK_DIR)
	@echo "test-clock-budget: $(CLOCK_BUDGET_CASE)/plan.json"
	@if python3 scripts/clock_budget.py --liberty $(LIB_SLOW) --power-liberty $(LIB_TYPICAL) \
	    --plan $(CLOCK_BUDGET_CASE)/plan.json > $(CLOCK_DIR)/budget_bad.txt; then \
	  cat $(CLOCK_DIR)/budget_bad.txt; echo "test-clock-budget: plan accepted: FAIL"; exit 1; \
	fi
	@grep -E "^lane gate .* over$$" $(CLOCK_DIR)/budget_bad.txt || \
	  { cat $(CLOCK_DIR)/budget_bad.txt; echo "test-clock-budget: plan failed for another reason: FAIL"; exit 1; }
	@echo "test-clock-budget: the lane gate's edge over the limit rejected: PASS"
