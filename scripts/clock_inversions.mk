# Clock inversion check

CLOCK_INVERSION_DIR     := $(BUILD)/clock/inversions
CLOCK_INVERSION_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
CLOCK_INVERSION_CASE    := tests/cases/clock_inversions_bad

.PHONY: clock-inversion-check test-clock-inversion-check

# Run the check on one netlist into a log: $(call clock_inversions,NETLIST,LOG,OPTIONS)
clock_inversions = python3 scripts/clock_inversions.py --netlist $(1) --liberty $(LIB_SLOW) $(SRAM_LIBS) $(3) > $(2) 2>&1

# Show a log, or its head and tail where a failing netlist made it long
clock_inversion_show = lines=$$(wc -l < $(1)); \
  if [ $$lines -le 120 ]; then cat $(1); \
  else head -80 $(1); echo "clock_inversions: $$((lines - 100)) more lines in $(1)"; tail -20 $(1); fi

# The netlist is not a prerequisite, since its rule would rebuild the stage. The script fails on a missing file instead.
clock-inversion-check: $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_inversions.py
	@mkdir -p $(CLOCK_INVERSION_DIR)
	@echo "clock-inversion-check: $(CLOCK_INVERSION_NETLIST)"
	@$(call clock_inversions,$(CLOCK_INVERSION_NETLIST),$(CLOCK_INVERSION_DIR)/check.log); status=$$?; \
	  $(call clock_inversion_show,$(CLOCK_INVERSION_DIR)/check.log); \
	  echo "clock-inversion-check: log in $(CLOCK_INVERSION_DIR)/check.log"; exit $$status

# Show that the good tree passes, and that the tree with clk_tap_1 fed one inverter early fails on exactly
# the six flops below that tap
test-clock-inversion-check: $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/clock_inversions.py
	@rm -rf $(CLOCK_INVERSION_DIR)/case && mkdir -p $(CLOCK_INVERSION_DIR)/case
	@echo "test-clock-inversion-check: $(CLOCK_INVERSION_CASE)/good.v"
	@$(call clock_inversions,$(CLOCK_INVERSION_CASE)/good.v,$(CLOCK_INVERSION_DIR)/case/good.log,--clocks clk) || \
	  { cat $(CLOCK_INVERSION_DIR)/case/good.log; echo "test-clock-inversion-check: good.v rejected: FAIL"; exit 1; }
	@tail -7 $(CLOCK_INVERSION_DIR)/case/good.log
	@echo "test-clock-inversion-check: $(CLOCK_INVERSION_CASE)/bad.v"
	@if $(call clock_inversions,$(CLOCK_INVERSION_CASE)/bad.v,$(CLOCK_INVERSION_DIR)/case/bad.log,--clocks clk); then \
	  cat $(CLOCK_INVERSION_DIR)/case/bad.log; echo "test-clock-inversion-check: bad.v accepted: FAIL"; exit 1; \
	fi
	@grep -E " inversions at | way to |: FAIL$$" $(CLOCK_INVERSION_DIR)/case/bad.log
	@printf 'gen_lane[1].u_stage.q[%d]$$_DFF_P_/CLK\n' 0 1 2 3 4 5 > $(CLOCK_INVERSION_DIR)/case/expected.txt
	@sed -n 's/^clock_inversions: clk: [0-9]* inversions at \([^ ]*\) .*/\1/p' $(CLOCK_INVERSION_DIR)/case/bad.log | \
	  sort > $(CLOCK_INVERSION_DIR)/case/odd.txt
	@cmp -s $(CLOCK_INVERSION_DIR)/case/expected.txt $(CLOCK_INVERSION_DIR)/case/odd.txt && \
	  grep -q "^clock_inversions: 6 clock pins at an odd count: FAIL$$" $(CLOCK_INVERSION_DIR)/case/bad.log || \
	  { echo "test-clock-inversion-check: bad.v failed for another reason than the flops of clk_tap_1: FAIL"; exit 1; }
	@echo "test-clock-inversion-check: good tree accepted, the six flops below the moved tap rejected: PASS"
