# Setup endpoints by unit and pipeline stage

PROBE_STAGE ?= 3_cts
PROBE_SLACK ?= 1.0

.PHONY: path-probe

# Time a stage's database, placed or with its tree, and class every endpoint under PROBE_SLACK
path-probe: $(LAYOUT_DIR)/$(PROBE_STAGE).odb
	PROBE_STAGE=$(PROBE_STAGE) PROBE_SLACK=$(PROBE_SLACK) PROBE_OUT=$(LAYOUT_DIR)/$(PROBE_STAGE)_paths.txt \
	  $(call layout_stage,$(PROBE_STAGE)_probe,flow/path_probe.tcl)
	python3 scripts/path_classes.py $(LAYOUT_DIR)/$(PROBE_STAGE)_paths.txt > $(LAYOUT_DIR)/$(PROBE_STAGE)_classes.txt
	@head -30 $(LAYOUT_DIR)/$(PROBE_STAGE)_classes.txt
