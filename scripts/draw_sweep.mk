# Placement draws of one netlist

SWEEP_DIR   := $(BUILD)/sweep
SWEEP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
SWEEP_JOBS  ?= 3

.PHONY: draw-sweep

# Place each seed in a folder of its own from the one netlist, route it globally once, and tabulate the
# gcell edges short at placement and at the first global route with the placed worst slack
draw-sweep: $(SYNTH_NETLIST) $(LIB_DIR)/.library $(LIB_DIR)/.sram $(FLOW_PERIOD_FILE)
	@mkdir -p $(SWEEP_DIR)
	@for seed in $(SWEEP_SEEDS); do \
	  folder=$(SWEEP_DIR)/seed_$$seed; \
	  mkdir -p $$folder; \
	  rm -rf $$folder/lib $$folder/synth; \
	  cp -a $(LIB_DIR) $$folder/lib; cp -a $(SYNTH_DIR) $$folder/synth; cp -a $(FLOW_PERIOD_FILE) $$folder/; \
	done
	@printf '%s\n' $(SWEEP_SEEDS) | xargs -P $(SWEEP_JOBS) -I {} sh -c \
	  'PLACE_SEED={} $(MAKE) --no-print-directory route-probe BUILD=$(SWEEP_DIR)/seed_{} \
	     > $(SWEEP_DIR)/seed_{}.log 2>&1 && echo "draw-sweep: seed {} routed globally" || echo "draw-sweep: seed {} failed"'
	python3 scripts/draw_table.py $(foreach seed,$(SWEEP_SEEDS),$(SWEEP_DIR)/seed_$(seed)) | tee $(SWEEP_DIR)/table.txt
