# Mask comparison of two releases

MASK_DIFF_START   ?= $(LAYOUT_DIR)/6_eco.gds
MASK_DIFF_CHANGED ?= $(BUILD)/eco/layout/7_metal.gds
MASK_DIFF_DIR     := $(BUILD)/mask_diff
MASK_DIFF_LAYERS  := $(PDK_ROOT)/$(PDK)/libs.tech/klayout/tech/$(PDK).lyp
MASK_DIFF_STRAP    = $(firstword $(shell sed -n 's/^set met4_strap {\(.*\)}$$/\1/p' flow/settings.tcl))

.PHONY: mask-diff test-mask-diff

# Compare two GDS files into a log, shown as it runs unless QUIET is given:
# $(call mask_diff,START,CHANGED,TOP,LOG[,QUIET])
# The status goes through a file because the shell has no pipefail.
mask_diff = { python3 scripts/mask_diff.py $(1) $(2) --top $(3) --layer-properties $(MASK_DIFF_LAYERS) \
  --strap-width $(MASK_DIFF_STRAP) 2>&1; echo $$? > $(4).status; } | tee $(4) $(if $(5),> /dev/null); \
  [ "$$(cat $(4).status)" = 0 ]

# The two GDS files are not prerequisites, since their rules would rebuild both releases. The script
# fails on a missing file instead.
mask-diff: scripts/mask_diff.py
	@mkdir -p $(MASK_DIFF_DIR)
	@echo "mask-diff: $(MASK_DIFF_START) against $(MASK_DIFF_CHANGED)"
	@$(call mask_diff,$(MASK_DIFF_START),$(MASK_DIFF_CHANGED),$(TOP),$(MASK_DIFF_DIR)/mask_diff.log); status=$$?; \
	  echo "mask-diff: log in $(MASK_DIFF_DIR)/mask_diff.log"; exit $$status

# Cases drawn at run time by tests/cases/mask_diff/make_cases.py
MASK_DIFF_TEST := $(BUILD)/mask_diff_test
MASK_DIFF_CASE  = $(call mask_diff,$(MASK_DIFF_TEST)/start.gds,$(MASK_DIFF_TEST)/$(1).gds,mask_case,$(MASK_DIFF_TEST)/$(1).log,quiet)
MASK_DIFF_METAL := mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, \
  met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20

# Expect a case to pass and to list a set of masks: $(call mask_expect_pass,CASE,MASKS)
mask_expect_pass = echo "test-mask-diff: $(1).gds, expected to pass"; \
  $(MASK_DIFF_CASE) || { cat $(MASK_DIFF_TEST)/$(1).log; echo "test-mask-diff: $(1).gds rejected: FAIL"; exit 1; }; \
  grep -E "^mask_diff: (changed masks|.*: PASS$$)" $(MASK_DIFF_TEST)/$(1).log; \
  grep -q "^mask_diff: changed masks: $(2)$$" $(MASK_DIFF_TEST)/$(1).log || \
  { echo "test-mask-diff: $(1).gds did not list exactly $(2): FAIL"; exit 1; }

# Expect a case to fail on exactly one reason: $(call mask_expect_fail,CASE,REASON)
mask_expect_fail = echo "test-mask-diff: $(1).gds, expected to fail"; \
  if $(MASK_DIFF_CASE); then cat $(MASK_DIFF_TEST)/$(1).log; echo "test-mask-diff: $(1).gds accepted: FAIL"; exit 1; fi; \
  grep ": FAIL$$" $(MASK_DIFF_TEST)/$(1).log; \
  grep -q "^mask_diff: $(2): FAIL$$" $(MASK_DIFF_TEST)/$(1).log || \
  { echo "test-mask-diff: $(1).gds failed for another reason than $(2): FAIL"; exit 1; }

test-mask-diff: scripts/mask_diff.py tests/cases/mask_diff/make_cases.py
	@rm -rf $(MASK_DIFF_TEST) && mkdir -p $(MASK_DIFF_TEST)
	@python3 tests/cases/mask_diff/make_cases.py $(MASK_DIFF_TEST)
	@$(call mask_expect_pass,same,none)
	@$(call mask_expect_pass,metal,$(MASK_DIFF_METAL))
	@grep -q "^mask_diff: li1.drawing 67/20: 0 shapes removed and 1 added with the same flat geometry, mask unchanged$$" \
	  $(MASK_DIFF_TEST)/metal.log || { echo "test-mask-diff: the via's li1 pad inside the pin was not seen: FAIL"; exit 1; }
	@$(call mask_expect_fail,base,frozen masks changed: diff.drawing 65/20)
	@$(call mask_expect_fail,li1,frozen masks changed: li1.drawing 67/20)
	@$(call mask_expect_fail,via4,frozen masks changed: via4.drawing 71/44)
	@$(call mask_expect_fail,met5,frozen masks changed: met5.drawing 72/20)
	@$(call mask_expect_fail,strap,frozen masks changed: power grid met4)
	@$(call mask_expect_fail,short,frozen masks changed: power grid met4)
	@$(call mask_expect_fail,cut,cannot parse .*/cut.gds: .*)
	@$(call mask_expect_fail,text,.*/text.gds is not a GDS file)
	@$(call mask_expect_fail,other_top,.*/other_top.gds has no top cell mask_case .*)
	@$(call mask_expect_fail,missing,cannot read .*/missing.gds: No such file or directory)
	@echo "test-mask-diff: identical and metal-only pairs passed, base, li1, via4, met5, power strap and unreadable inputs rejected: PASS"
