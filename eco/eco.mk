# Patched sources of release 2.2

ECO_DIR         := $(BUILD)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_DESIGN      := eco/design.json
ECO_RTL_PATCH   ?= eco/patch/rtl.patch
ECO_MODEL_PATCH ?= eco/patch/model.patch
ECO_TB_PATCH    ?= eco/patch/tb.patch
ECO_PATCHES      = $(ECO_RTL_PATCH) $(ECO_MODEL_PATCH) $(ECO_TB_PATCH)
ECO_COPIED      := rtl model tb tests/cases

.PHONY: eco-sources eco-model-test

# Copy rtl/, model/, tb/ and tests/cases/ afresh and apply every patch, with no fuzz and no offset
# The finished copy replaces the old one only when some file differs. Synthesis and the gating
# cross-check go by the dates of these files, so an unchanged copy keeps its old dates.
eco-sources:
	@test -n "$(ECO_TB_PATCH)" || echo "eco-sources: ECO_TB_PATCH is empty, so the copy keeps release 2.1's testbench"
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco-sources: $$patch is missing: FAIL"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/tests
	@for folder in $(ECO_COPIED); do cp -r $$folder $(ECO_SRC).new/$$folder; done
	@find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch \
	    > $(ECO_DIR)/patch.log 2>&1; status=$$?; \
	  sed 's/^/  /' $(ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qE "\(offset |with fuzz |FAILED|saving rejects|Only garbage" $(ECO_DIR)/patch.log; then \
	    echo "eco-sources: $$patch does not apply cleanly to $(ECO_COPIED): FAIL"; exit 1; \
	  fi; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q -x __pycache__ $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco-sources: $(ECO_SRC) unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); echo "eco-sources: $(ECO_SRC) written"; \
	fi

# Run the model's own tests on the patched copy, which also regenerate every case and compare it
eco-model-test: eco-sources
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_spectral.py
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_correlator.py
