# Clock tree report of the final stage

CLOCK_REPORT_DIR     ?= $(BUILD)/clock
CLOCK_REPORT_THREADS ?= 4
CLOCK_REPORT_CLOCK   ?= clk
CLOCK_REPORT_DEF     ?= $(LAYOUT_DIR)/$(FINAL_STAGE).def
CLOCK_REPORT_SPEF    ?= $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef
CLOCK_REPORT_SDC     ?= constraints/$(TOP)_func.sdc
POWER_TSV            ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
SIGNOFF_FIGURES      ?= $(BUILD)/signoff/$(TOP)/report.json

.PHONY: clock-report

# Report the tree's cells, levels, leaves, bands, taps and power at ss
# The layout and views are not prerequisites, since their rules would rebuild a stage whose inputs
# changed. The script fails on a missing input instead.
clock-report: scripts/clock_tree_report.tcl
	@mkdir -p $(CLOCK_REPORT_DIR) && rm -f $(CLOCK_REPORT_DIR)/report.txt
	@TOP=$(TOP) CLOCK_REPORT_CLOCK=$(CLOCK_REPORT_CLOCK) CLOCK_REPORT_DEF=$(CLOCK_REPORT_DEF) \
	  CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) CLK_PERIOD_NS=$(FLOW_PERIOD_NS) \
	  CLOCK_REPORT_LEFS="$(LIB_TECH_LEF) $(LIB_CELL_LEF) $(SRAM_LEFS)" CLOCK_REPORT_LIBERTY="$(LIB_SLOW) $(SRAM_LIBS)" \
	  CLOCK_REPORT_POWER=$(POWER_TSV) CLOCK_REPORT_FIGURES=$(SIGNOFF_FIGURES) CLOCK_REPORT=$(CLOCK_REPORT_DIR)/report.txt \
	  timeout 1800 openroad -no_splash -exit -threads $(CLOCK_REPORT_THREADS) \
	  -log $(CLOCK_REPORT_DIR)/report.log scripts/clock_tree_report.tcl
	@cat $(CLOCK_REPORT_DIR)/report.txt

# Report the clock tree stage the same way, on its estimated parasitics, to judge a structure before routing
.PHONY: clock-report-cts

clock-report-cts:
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(LAYOUT_DIR)/3_cts.def \
	  CLOCK_REPORT_SPEF=$(LAYOUT_DIR)/3_cts_estimate_slow.spef CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR)/cts
