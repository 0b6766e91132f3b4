include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)

TOP_BUILD = $(BUILD)/efb_top
VIEWS_DIR = $(TOP_BUILD)/views
TOP_VARIANTS = base narrow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VT_TAGS = $(patsubst %VT,%,$(VT_LIST))

.PHONY: top-synth top-views $(addprefix top-floorplan-,$(TOP_VARIANTS)) \
        $(addprefix top-place-,$(TOP_VARIANTS)) top-pins-check top-image

# SYNTHESIS
# The partitions stay black boxes, and their views come from their own layouts.
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(RTL_FILES) $(ROOT)/constraints/efb_top_func.sdc $(ROOT)/tools/synth.tcl
	mkdir -p $(TOP_BUILD)
	SYNTH_BLACKBOX="efb_slice efb_resolve" $(call synth_level,efb_top,$(TOP_BUILD))

# PARTITION VIEWS
# Abstract LEF and one timing view a corner, from the partition's DEF of the
# stage named (placed until the partitions are routed).
PARTITION_STAGE ?= 3_place
CORNER_LIBS = $(foreach vt,$(VT_LIST), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEF_efb_slice = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LEF_efb_resolve = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# $(1) partition, $(2) corner, $(3) kit corner
define partition_view
VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
VIEW_LEFS="$(CELL_LEFS) $(MACRO_LEF_$(1))" VIEW_LIBS="$(call CORNER_LIBS,$(3)) $(MACRO_LIBS_$(1))" \
VIEW_DEF=$(BUILD)/$(1)/results/$(PARTITION_STAGE).def VIEW_SDC=$(ROOT)/constraints/$(1)_func.sdc \
$(PNR_SCRIPT) $(ROOT)/flow/efb_top/views.tcl > $(VIEWS_DIR)/$(1)_$(2).log 2>&1 \
  || (tail $(VIEWS_DIR)/$(1)_$(2).log; exit 1)
endef

top-views: $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef

$(VIEWS_DIR)/%.lef: $(BUILD)/%/results/$(PARTITION_STAGE).def $(ROOT)/constraints/%_func.sdc $(ROOT)/flow/efb_top/views.tcl
	mkdir -p $(VIEWS_DIR)
	$(call partition_view,$*,slow,SS)
	$(call partition_view,$*,typical,TT)
	$(call partition_view,$*,fast,FF)

# LAYOUT
# $(1) variant
top_results = $(TOP_BUILD)/$(1)/results
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/efb_top/config.mk FLOW_HOME=$(FLOW_HOME) \
  EFB_VARIANT=$(1) VIEWS_DIR=$(VIEWS_DIR) \
  WORK_HOME=$(TOP_BUILD)/$(1) RESULTS_DIR=$(call top_results,$(1)) \
  LOG_DIR=$(TOP_BUILD)/$(1)/logs REPORTS_DIR=$(TOP_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/$(1)/objects \
  SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth.v \
  ASAP7_USE_VT="$(VT_LIST)" DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOL_VARS) \
  -o $(call top_results,$(1))/1_2_yosys.v -o $(call top_results,$(1))/1_2_yosys.sdc

$(TOP_BUILD)/%/results/1_synth.odb: $(TOP_BUILD)/synth.v $(ROOT)/constraints/efb_top_func.sdc \
    $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef
	mkdir -p $(call top_results,$*)
	cp -p $(TOP_BUILD)/synth.v $(call top_results,$*)/1_2_yosys.v
	cp -p $(ROOT)/constraints/efb_top_func.sdc $(call top_results,$*)/1_2_yosys.sdc
	$(call top_orfs,$*) do-1_synth

$(addprefix top-floorplan-,$(TOP_VARIANTS)): top-floorplan-%: $(TOP_BUILD)/%/results/1_synth.odb
	$(call top_orfs,$*) floorplan
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(call top_results,$*)/2_floorplan.def

$(addprefix top-place-,$(TOP_VARIANTS)): top-place-%: top-floorplan-%
	$(call top_orfs,$*) place
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(call top_results,$*)/3_place.def

# CHECKS AND PICTURE
top-pins-check:
	python3 $(ROOT)/scripts/check_pins_moved.py \
	  $(call top_results,base)/2_floorplan.def $(call top_results,narrow)/2_floorplan.def

top-image: $(ROOT)/doc/images/efb_top_placed.png

$(ROOT)/doc/images/efb_top_placed.png: $(call top_results,base)/3_place.def
	mkdir -p $(dir $@)
	IMAGE_LEFS="$(CELL_LEFS) $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef" \
	IMAGE_DEF=$< IMAGE_PNG=$(TOP_BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(ROOT)/flow/efb_top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || (tail $(TOP_BUILD)/image.log; exit 1)
	convert $(TOP_BUILD)/placed_full.png -resize 800x $@
