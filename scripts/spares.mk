# Spare cell check

SPARE_DIR    := $(BUILD)/spare_check
SPARE_STAGE  ?= $(FINAL_STAGE)
SPARE_USED   ?= /dev/null
SPARE_INPUTS  = $(LIB_DIR)/.library $(LIB_DIR)/.sram scripts/spare_check.tcl $(LAYOUT_SETUP)

.PHONY: spare-check test-spare-check

# Run the check on one database into DIR/NAME.log: $(call spare_run,DATABASE,USED,DIR,NAME)
# The stage call prints the tail of a failing log, which is dropped here since spare_show prints the check's own lines.
spare_run = ( SPARE_DB=$(1) SPARE_USED=$(2) LIB_BANNED=$(LIB_BANNED) \
  $(call layout_stage,$(4),scripts/spare_check.tcl,$(3)) ) > /dev/null 2>&1

# Show the check's lines, or the end of a log that gave no verdict
spare_show = { grep -q -E "^spare_check: .*: (PASS|FAIL)$$" $(1) && grep "^spare_check:" $(1); } || tail -30 $(1)

# Tell a passing run by its exit status and its summary line: $(call spare_passed,STATUS,LOG)
spare_passed = [ $(1) -eq 0 ] && grep -q -E "^spare_check: .*: [0-9]+ groups, .*: PASS$$" $(2)

# The stage's database is not a prerequisite, since its rule would rebuild the stage. The script fails on a missing file instead.
spare-check: $(SPARE_INPUTS)
	@mkdir -p $(SPARE_DIR)
	@echo "spare-check: $(LAYOUT_DIR)/$(SPARE_STAGE).odb with the used spares of $(SPARE_USED)"
	@$(call spare_run,$(LAYOUT_DIR)/$(SPARE_STAGE).odb,$(SPARE_USED),$(SPARE_DIR),$(SPARE_STAGE)); status=$$?; \
	  $(call spare_show,$(SPARE_DIR)/$(SPARE_STAGE).log); \
	  echo "spare-check: log in $(SPARE_DIR)/$(SPARE_STAGE).log"; \
	  $(call spare_passed,$$status,$(SPARE_DIR)/$(SPARE_STAGE).log)

# Cases on the placed database
SPARE_TEST_DIR := $(BUILD)/spare_check_test
SPARE_PLACED   := $(LAYOUT_DIR)/2_place.odb
SPARE_UNTIED   := spare_write_3_nand2_c/B
SPARE_TIED_SCE := spare_read_0_sdfrtp_a/SCE
SPARE_CASES    := tests/cases/spare_untied_input.tcl tests/cases/spare_tied_sce.tcl

# Write a copy of the placed database with one pin changed: $(call spare_case,SCRIPT,PIN,NAME)
spare_case = SPARE_DB=$(SPARE_PLACED) SPARE_CASE_PIN=$(2) SPARE_CASE_DB=$(SPARE_TEST_DIR)/$(3).odb \
  $(call layout_stage,$(3)_case,$(1),$(SPARE_TEST_DIR))

# Run the check on a copy and expect it to fail on one pin: $(call spare_expect_fault,NAME,PIN)
spare_expect_fault = log=$(SPARE_TEST_DIR)/$(1).log; \
  if $(call spare_run,$(SPARE_TEST_DIR)/$(1).odb,$(SPARE_USED),$(SPARE_TEST_DIR),$(1)); then \
    $(call spare_show,$$log); echo "test-spare-check: $(1) accepted: FAIL"; exit 1; \
  fi; \
  grep ": FAIL$$" $$log || tail -30 $$log; \
  grep -q -E "^spare_check: .*: [0-9]+ groups, .*, 1 fault: FAIL$$" $$log && \
    grep -q "^spare_check: .*: $(2) .*: FAIL$$" $$log || \
    { echo "test-spare-check: $(1) failed for another reason than $(2): FAIL"; exit 1; }

test-spare-check: $(SPARE_INPUTS) $(SPARE_CASES)
	@test -f $(SPARE_PLACED) || { echo "test-spare-check: no $(SPARE_PLACED), build the placement first: FAIL"; exit 1; }
	@rm -rf $(SPARE_TEST_DIR) && mkdir -p $(SPARE_TEST_DIR)
	@echo "test-spare-check: $(SPARE_PLACED) with the used spares of $(SPARE_USED), expected to pass"
	@$(call spare_run,$(SPARE_PLACED),$(SPARE_USED),$(SPARE_TEST_DIR),placed); status=$$?; \
	  $(call spare_show,$(SPARE_TEST_DIR)/placed.log); \
	  $(call spare_passed,$$status,$(SPARE_TEST_DIR)/placed.log) || \
	  { echo "test-spare-check: the placed database was rejected: FAIL"; exit 1; }

	@echo "test-spare-check: $(SPARE_UNTIED) untied by tests/cases/spare_untied_input.tcl, expected to fail"
	@$(call spare_case,tests/cases/spare_untied_input.tcl,$(SPARE_UNTIED),untied)
	@$(call spare_expect_fault,untied,$(SPARE_UNTIED))

	@echo "test-spare-check: $(SPARE_TIED_SCE) tied low by tests/cases/spare_tied_sce.tcl, expected to fail"
	@$(call spare_case,tests/cases/spare_tied_sce.tcl,$(SPARE_TIED_SCE),tied_sce)
	@$(call spare_expect_fault,tied_sce,$(SPARE_TIED_SCE))

# Add the untied gate to the used list, which takes it off the pin rules
	@echo "test-spare-check: $(SPARE_UNTIED) untied with its gate on the used list, expected to pass"
	@cp $(SPARE_USED) $(SPARE_TEST_DIR)/used.txt && echo $(firstword $(subst /, ,$(SPARE_UNTIED))) >> $(SPARE_TEST_DIR)/used.txt
	@$(call spare_run,$(SPARE_TEST_DIR)/untied.odb,$(SPARE_TEST_DIR)/used.txt,$(SPARE_TEST_DIR),untied_used); status=$$?; \
	  grep -E "^spare_check: .*(used|groups, .*): (PASS|FAIL)$$" $(SPARE_TEST_DIR)/untied_used.log || tail -30 $(SPARE_TEST_DIR)/untied_used.log; \
	  $(call spare_passed,$$status,$(SPARE_TEST_DIR)/untied_used.log) && \
	  grep -q -E "^spare_check: .*, 1 used, 0 faults: PASS$$" $(SPARE_TEST_DIR)/untied_used.log || \
	  { echo "test-spare-check: the used gate was not taken off the pin rules: FAIL"; exit 1; }

	@echo "test-spare-check: a used list that cannot be read, expected to fail"
	@if $(call spare_run,$(SPARE_PLACED),$(SPARE_TEST_DIR)/missing.txt,$(SPARE_TEST_DIR),missing_list); then \
	  echo "test-spare-check: a missing used list accepted: FAIL"; exit 1; \
	fi
	@grep "^spare_check:" $(SPARE_TEST_DIR)/missing_list.log
	@grep -q "^spare_check: cannot read SPARE_USED .*: FAIL$$" $(SPARE_TEST_DIR)/missing_list.log || \
	  { echo "test-spare-check: the missing used list failed for another reason: FAIL"; exit 1; }
	@echo "test-spare-check: untied gate input, tied SCE and unreadable used list rejected, used gate passed: PASS"
