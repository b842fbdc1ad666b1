# Layout tool invocations

LAYOUT_TOOL  := laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Run a stage script with its log in the layout folder, or in DIR: $(call layout_stage,NAME,SCRIPT[,DIR])
layout_stage = $(LAYOUT_ENV) $(if $(3),LAYOUT_DIR=$(3)) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_TOOL) -log $(or $(3),$(LAYOUT_DIR))/$(1).log $(2) > /dev/null || \
  { tail -30 $(or $(3),$(LAYOUT_DIR))/$(1).log; exit 1; }

# Draw a stage's DEF: $(call layout_picture,NAME[,DIR])
layout_picture = $(LAYOUT_ENV) PICTURE_DEF=$(or $(2),$(LAYOUT_DIR))/$(1).def \
  PICTURE_PNG=$(abspath $(or $(2),$(LAYOUT_DIR)))/$(1).png \
  $(PICTURE_TOOL) -log $(or $(2),$(LAYOUT_DIR))/$(1)_picture.log flow/picture.tcl > /dev/null || \
  { tail -20 $(or $(2),$(LAYOUT_DIR))/$(1)_picture.log; exit 1; }

# Merge the kit's cell and macro GDS into a stage's DEF: $(call layout_gds,NAME[,DIR])
layout_gds = TOP=$(TOP) KLAYOUT_TECH=$(KLAYOUT_TECH) KLAYOUT_MAP=$(KLAYOUT_MAP) LEF_FILES="$(LIB_TECH_LEF) $(LIB_CELL_LEF) $(SRAM_LEFS)" \
  GDS_FILES="$(GDS_FILES)" GDS_DEF=$(or $(2),$(LAYOUT_DIR))/$(1).def GDS_OUT=$(or $(2),$(LAYOUT_DIR))/$(1).gds \
  klayout -zz -r flow/merge_gds.py > $(or $(2),$(LAYOUT_DIR))/$(1)_gds.log 2>&1 || \
  { tail -20 $(or $(2),$(LAYOUT_DIR))/$(1)_gds.log; exit 1; }
