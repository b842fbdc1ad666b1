# Patched sources of release 1.4

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_DESIGN    := eco/design.json
ECO_RTL_PATCH ?= eco/patch/rtl.patch
ECO_TB_PATCH  ?= eco/patch/tb.patch
ECO_PATCHES    = $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

.PHONY: eco-sources

# Copy rtl/ and tb/ afresh and apply both patches, with no fuzz and no offset
# The finished copy replaces the old one only when some file differs. Synthesis and the gating
# cross-check go by the dates of these files, so an unchanged copy keeps its old dates.
eco-sources:
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco-sources: $$patch is missing: FAIL"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch \
	    > $(ECO_DIR)/patch.log 2>&1; status=$$?; \
	  sed 's/^/  /' $(ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qE "\(offset |with fuzz |FAILED|saving rejects" $(ECO_DIR)/patch.log; then \
	    echo "eco-sources: $$patch does not apply cleanly to rtl/ and tb/: FAIL"; exit 1; \
	  fi; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco-sources: $(ECO_SRC) unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); echo "eco-sources: $(ECO_SRC) written"; \
	fi
