# Speed grade checks

GRADE_DIR         := $(BUILD)/grades
GRADE_DESIGN_CASE := tests/cases/grade_design_bad
GRADE_CONFIG_CASE := tests/cases/grade_config_bad

.PHONY: grade-check grade-design-check grade-config-check test-grade-check test-grade-design-check \
  test-grade-config-check

# Compare the fast grade's file with the standard one: KIND STANDARD FAST PERIOD FAST_DESIGN
# The fast design description may differ in the clk period and target alone. The fast configuration may
# differ in its design description, its name, the func mode's variables and the goals on the period and
# the clock and total power. Both must carry the fast period where they name it.
define grade_check_program
import json
import sys
import tomllib

kind, standard_path, fast_path, period, fast_design = sys.argv[1:6]
faults = []


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle) if path.endswith(".toml") else json.load(handle)


def clk_clock(design, path):
    found = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(found) != 1:
        faults.append(f"{path}: {len(found)} clk clocks, not one")
        return {}
    return found[0]


def func_mode(config):
    return next((mode for mode in config.get("mode", []) if mode.get("name") == "func"), {})


def compare(standard, fast, path):
    if isinstance(standard, dict) and isinstance(fast, dict):
        for key in list(standard) + [key for key in fast if key not in standard]:
            compare(standard.get(key), fast.get(key), f"{path}.{key}" if path else key)
    elif isinstance(standard, list) and isinstance(fast, list) and len(standard) == len(fast):
        for index, (left, right) in enumerate(zip(standard, fast)):
            compare(left, right, f"{path}[{index}]")
    elif standard != fast:
        faults.append(f"{path}: {standard!r} in {standard_path}, {fast!r} in {fast_path}")


standard = load(standard_path)
fast = load(fast_path)

# Take the permitted differences off both sides, checking the fast values on the way
if kind == "design":
    allowed = "the clk period and target"
    for key in ("period_ns", "target_ns"):
        value = clk_clock(fast, fast_path).pop(key, None)
        clk_clock(standard, standard_path).pop(key, None)
        if value != float(period):
            faults.append(f"{fast_path}: clk {key} is {value}, not {period}")
else:
    allowed = "the design description, name, func mode variables and period and power goals"
    if fast.pop("design", None) != fast_design:
        faults.append(f"{fast_path}: design is not {fast_design!r}")
    standard.pop("design", None)
    for config in (standard, fast):
        config.pop("name", None)
    variables = func_mode(fast).pop("vars", None)
    func_mode(standard).pop("vars", None)
    if variables != {"CLK_PERIOD_NS": period}:
        faults.append(f"{fast_path}: the func mode's vars are {variables!r}, not {{'CLK_PERIOD_NS': {period!r}}}")
    scaled = ("period_ns", "clock_power_mw", "power_mw")
    goals = {goal.get("figure"): goal for goal in fast.get("goal", []) if goal.get("figure") in scaled}
    if goals.get("period_ns", {}).get("max") != float(period):
        faults.append(f"{fast_path}: no period_ns goal with max = {period}")
    for config in (standard, fast):
        config["goal"] = [goal for goal in config.get("goal", []) if goal.get("figure") not in scaled]

compare(standard, fast, "")
for fault in faults:
    print(f"grade-check: {fault}")
verdict = "FAIL" if faults else "PASS"
count = f"{len(faults)} difference{'' if len(faults) == 1 else 's'}" if faults else "no difference"
print(f"grade-check: {fast_path} against {standard_path}: {count} beyond {allowed}: {verdict}")
sys.exit(1 if faults else 0)
endef
export grade_check_program

grade_check = python3 -c "$$grade_check_program" $(1) $(2) $(3) $(FAST_PERIOD_NS) $(FAST_DESIGN_FILE)

grade-check: grade-design-check grade-config-check
test-grade-check: test-grade-design-check test-grade-config-check

# Check the fast design description against the standard one
grade-design-check:
	@$(call grade_check,design,$(DESIGN_FILE),$(FAST_DESIGN_FILE))

# Check the fast sign-off configuration against the standard one
grade-config-check:
	@$(call grade_check,config,$(CONFIG),$(FAST_CONFIG))

# Read a key of a case: $(call grade_case_value,CASE,KEY)
grade_case_value = $$(sed -n 's/^$(2) *= *"\(.*\)"$$/\1/p' $(1)/case.toml)

# Apply a case's patch to a copy of a fast grade file and expect the check to fail on the case's one difference:
# $(call grade_expect_fault,KIND,CASE,STANDARD,FAST,NAME)
grade_expect_fault = rm -rf $(GRADE_DIR)/$(5) && mkdir -p $(GRADE_DIR)/$(5)/$(dir $(4)) && \
  cp $(4) $(GRADE_DIR)/$(5)/$(4) && \
  patch -s -p1 -d $(GRADE_DIR)/$(5) < $(2)/$(call grade_case_value,$(2),patch) || exit 1; \
  echo "$(5): $(4) with $(2)/$(call grade_case_value,$(2),patch)"; \
  if $(call grade_check,$(1),$(3),$(GRADE_DIR)/$(5)/$(4)) > $(GRADE_DIR)/$(5)/check.log 2>&1; then \
    cat $(GRADE_DIR)/$(5)/check.log; echo "$(5): the patched copy was accepted: FAIL"; exit 1; \
  fi; \
  cat $(GRADE_DIR)/$(5)/check.log; \
  expect=$(call grade_case_value,$(2),expect); \
  grep -qF "grade-check: $$expect" $(GRADE_DIR)/$(5)/check.log && \
    grep -q ": 1 difference beyond .*: FAIL$$" $(GRADE_DIR)/$(5)/check.log || \
    { echo "$(5): the copy failed for another reason than $$expect: FAIL"; exit 1; }; \
  echo "$(5): the patched copy rejected on its one difference: PASS"

# Show that the checks reject a fast design description with the pclk period scaled too, and a fast
# configuration that has lost one of the extra bench runs
test-grade-design-check:
	@$(call grade_expect_fault,design,$(GRADE_DESIGN_CASE),$(DESIGN_FILE),$(FAST_DESIGN_FILE),test-grade-design-check)

test-grade-config-check:
	@$(call grade_expect_fault,config,$(GRADE_CONFIG_CASE),$(CONFIG),$(FAST_CONFIG),test-grade-config-check)
