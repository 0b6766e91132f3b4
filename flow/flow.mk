ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
LEVELS = efb_slice efb_resolve

RTL_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv))
VT_LIST = RVT LVT SLVT
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
MACROS_efb_slice = fakeram_256x128
MACROS_efb_resolve = fakeram7_64x256
MACRO_LIBS_efb_slice = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
MACRO_LIBS_efb_resolve = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Flops with Q only (DFFHQx4, DFFLQx4) have no scan twin, and the kit's x1p and
# xp cells are kept out as in its own flow. Scan flops are barred in synthesis
# only, so that repairs can size them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/stamps.mk

.PHONY: $(foreach step,synth floorplan global-place place check-floorplan image equivalence early timing-groups figures cts global-route route final, \
          $(addprefix $(step)-,$(LEVELS))) ci-place test-check-floorplan test-place-checks

# SYNTHESIS
# The netlist and the first database are kept, though make reaches them
# through pattern rules.
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/results/1_synth.odb

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v ;

SYNTH_SOURCES = $(RTL_FILES) $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/tools/synth.tcl
$(foreach level,$(LEVELS),$(eval $(call content_stamp,$(BUILD)/stamps/synth_$(level).sha256,$(call SYNTH_SOURCES,$(level)))))

$(BUILD)/%/synth.v: $(BUILD)/stamps/synth_%.sha256
	mkdir -p $(BUILD)/$*
	$(call synth_level,$*,$(BUILD)/$*)

# LAYOUT
# Our synthesis replaces the flow's: its netlist files are held old (-o), and
# 1_synth is rebuilt whenever our netlist changes.
results = $(BUILD)/$(1)/results
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(call results,$(1)) \
  LOG_DIR=$(BUILD)/$(1)/logs REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth.v \
  ASAP7_USE_VT="$(VT_LIST)" DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOL_VARS) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
  $(addprefix -o ,$(call DATED_HOOKS,$(1)))

# The flow tracks none of its hooks, so each stage is removed when the
# content of its hooks changes. The floorplan's list also takes the level's
# settings, which every later stage reads.
COMMON = $(ROOT)/flow/common
HOOKS_2_1_floorplan = $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/$(1)/pins.tcl $(ROOT)/flow/$(1)/macros.tcl \
  $(COMMON)/pins.tcl $(COMMON)/dont_use.tcl $(COMMON)/scan_swap.tcl $(COMMON)/tapcell.tcl $(COMMON)/pdn.tcl
# The stock flow dates the floorplan, macro, tap and grid hooks itself.
DATED_HOOKS = $(ROOT)/flow/$(1)/pins.tcl $(ROOT)/flow/$(1)/macros.tcl $(COMMON)/tapcell.tcl $(COMMON)/pdn.tcl
HOOKS_3_3_place_gp = $(COMMON)/global_place_post.tcl $(COMMON)/scan_stitch.tcl \
  $(COMMON)/place_checks.tcl $(ROOT)/constraints/$(1)_func.sdc
HOOKS_3_5_place_dp = $(COMMON)/place_repair.tcl $(COMMON)/dont_use.tcl
define drop_stale
$(call drop_changed,$(call results,$(1))/2_1_floorplan.odb,$(call HOOKS_2_1_floorplan,$(1))); \
$(call drop_changed,$(call results,$(1))/3_3_place_gp.odb,$(call HOOKS_3_3_place_gp,$(1))); \
$(call drop_changed,$(call results,$(1))/3_5_place_dp.odb,$(call HOOKS_3_5_place_dp,$(1)))
endef

$(BUILD)/%/results/1_synth.odb: $(BUILD)/%/synth.v
	mkdir -p $(call results,$*)
	cp -p $(BUILD)/$*/synth.v $(call results,$*)/1_2_yosys.v
	cp -p $(ROOT)/constraints/$*_func.sdc $(call results,$*)/1_2_yosys.sdc
	$(call orfs,$*) do-1_synth

# The first floorplan step is built on its own: the stage's SDC copies the
# SDC that step writes, for which the stock makefile has no rule of its own.
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/results/1_synth.odb
	@$(call drop_stale,$*)
	$(call orfs,$*) $(call results,$*)/2_1_floorplan.odb
	$(call orfs,$*) floorplan
	$(MAKE) -f $(ROOT)/flow/flow.mk $(call results,$*)/2_floorplan.def

$(addprefix global-place-,$(LEVELS)): global-place-%: floorplan-%
	@$(call drop_stale,$*)
	$(call orfs,$*) $(call results,$*)/3_3_place_gp.odb
	$(MAKE) -f $(ROOT)/flow/flow.mk $(call results,$*)/3_3_place_gp.def

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	@$(call drop_stale,$*)
	$(call orfs,$*) place
	$(MAKE) -f $(ROOT)/flow/flow.mk $(call results,$*)/3_place.def

%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) $(COMMON)/write_def.tcl > $@.log 2>&1 \
	  || (tail $@.log; exit 1)

# CLOCK TREE AND GLOBAL ROUTE
HOOKS_4_1_cts = $(COMMON)/cts_pre.tcl $(COMMON)/cts_post.tcl $(COMMON)/dont_use.tcl
$(addprefix cts-,$(LEVELS)): cts-%: place-%
	@$(call drop_changed,$(call results,$*)/4_1_cts.odb,$(call HOOKS_4_1_cts,$*))
	$(call orfs,$*) cts
	$(MAKE) -f $(ROOT)/flow/flow.mk $(call results,$*)/4_cts.def

$(addprefix global-route-,$(LEVELS)): global-route-%: cts-%
	$(call orfs,$*) $(call results,$*)/5_1_grt.odb
	$(MAKE) -f $(ROOT)/flow/flow.mk $(call results,$*)/5_1_grt.def

# DETAILED ROUTE AND FINISH
# The routed database, then fill, the final report with extraction, the
# final netlist and the merged GDS. final.def is what sign-off reads.
$(addprefix route-,$(LEVELS)): route-%: global-route-%
	$(call orfs,$*) route
	$(MAKE) -f $(ROOT)/flow/flow.mk $(call results,$*)/5_route.def

$(addprefix final-,$(LEVELS)): final-%: route-%
	$(call orfs,$*) finish
	cmp -s $(call results,$*)/6_final.def $(call results,$*)/final.def \
	  || cp $(call results,$*)/6_final.def $(call results,$*)/final.def

# CHECKS
# The placed design if there is one, else the globally placed one.
placed_def = $(if $(wildcard $(call results,$(1))/3_place.def),$(call results,$(1))/3_place.def,$(call results,$(1))/3_3_place_gp.def)
placed_flags = $(if $(wildcard $(call results,$(1))/3_place.def),,--global-placement)

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	python3 $(ROOT)/scripts/check_floorplan.py $* $(call placed_def,$*) $(call placed_flags,$*)

$(addprefix equivalence-,$(LEVELS)): equivalence-%: global-place-%
	$(call equivalence_level,$*,$(call results,$*)/3_3_place_gp.v,$(BUILD)/$*/equivalence)

$(addprefix early-,$(LEVELS)): early-%:
	signoff run $(ROOT)/signoff/$*.toml --early $(call placed_def,$*)

# The slice runs through global placement, with its own checks on the way.
# Then the floorplan check and the early sign-off read that placement, and the
# equivalence check proves its netlist. All three run, and any failure fails
# the target.
ci-place: global-place-efb_slice
	status=0; \
	python3 $(ROOT)/scripts/check_floorplan.py efb_slice $(call results,efb_slice)/3_3_place_gp.def \
	  --global-placement || status=1; \
	( $(call equivalence_level,efb_slice,$(call results,efb_slice)/3_3_place_gp.v,$(BUILD)/efb_slice/equivalence) ) \
	  || status=1; \
	signoff run $(ROOT)/signoff/efb_slice.toml --early $(call results,efb_slice)/3_3_place_gp.def || status=1; \
	exit $$status

# REPORTS
TIMING_STAGE ?= 3_place
$(addprefix timing-groups-,$(LEVELS)): timing-groups-%:
	TIMING_STAGE=$(TIMING_STAGE) $(call orfs,$*) run RUN_SCRIPT=$(COMMON)/timing_groups.tcl \
	  > $(BUILD)/$*/timing_groups.log 2>&1 || (tail $(BUILD)/$*/timing_groups.log; exit 1)
	head -30 $(BUILD)/$*/reports/$(TIMING_STAGE)_timing_groups.rpt

$(addprefix figures-,$(LEVELS)): figures-%:
	TIMING_STAGE=$(TIMING_STAGE) $(call orfs,$*) run RUN_SCRIPT=$(COMMON)/stage_figures.tcl \
	  > $(BUILD)/$*/figures.log 2>&1 || (tail $(BUILD)/$*/figures.log; exit 1)
	cat $(BUILD)/$*/reports/$(TIMING_STAGE)_figures.txt

# PICTURE
# The routed design if there is one, else the placed one. Cells vanish from a
# picture much narrower than 1000 pixels.
image_def = $(if $(wildcard $(call results,$(1))/final.def),$(call results,$(1))/final.def,$(call placed_def,$(1)))
IMAGE_WIDTH_efb_slice = 1000
IMAGE_WIDTH_efb_resolve = 1000
$(addprefix image-,$(LEVELS)): image-%:
	mkdir -p $(ROOT)/doc/images
	IMAGE_DEF=$(call image_def,$*) IMAGE_PNG=$(ROOT)/doc/images/$*_$(if $(wildcard $(call results,$*)/final.def),routed,placed).png IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	IMAGE_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(ASAP7_LEF)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(ASAP7_LEF)/$(MACROS_$*).lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(COMMON)/save_image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || (tail $(BUILD)/$*/image.log; exit 1)

# CHECK OF THE CHECK
# Each case spoils a copy of the slice's placement in one way. The check must
# pass the placement as it is and fail every case.
CASES = $(wildcard $(ROOT)/tests/cases/check_floorplan/*.sed)
test-check-floorplan: check-floorplan-efb_slice
	for case in $(CASES); do \
	  sed -f $$case $(call placed_def,efb_slice) > $(BUILD)/efb_slice/case.def; \
	  if python3 $(ROOT)/scripts/check_floorplan.py efb_slice $(BUILD)/efb_slice/case.def \
	       $(call placed_flags,efb_slice) > $(BUILD)/efb_slice/case.log; then \
	    echo "$$(basename $$case): passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$(basename $$case): $$(grep -m1 FAIL $(BUILD)/efb_slice/case.log)"; \
	done

# Each case spoils the constraints, a macro or a supply of the slice's global
# placement, and the placement checks must fail on every one.
PLACE_CASES = $(wildcard $(ROOT)/tests/cases/place_checks/*)
test-place-checks:
	for case in $(PLACE_CASES); do \
	  folder=$(BUILD)/efb_slice/case_$$(basename $$case); rm -rf $$folder; mkdir -p $$folder; \
	  ln -s $(call results,efb_slice)/3_3_place_gp.odb $(call results,efb_slice)/2_floorplan.sdc $$folder/; \
	  cat $(ROOT)/constraints/efb_slice_func.sdc > $$folder/1_2_yosys.sdc; \
	  case $$case in *.sdc) cat $$case >> $$folder/1_2_yosys.sdc;; esac; \
	  if $(call orfs,efb_slice) RESULTS_DIR=$$folder LOG_DIR=$$folder REPORTS_DIR=$$folder PLACE_CASE=$$case \
	       run RUN_SCRIPT=$(COMMON)/place_checks_case.tcl > $$folder/run.log 2>&1; then \
	    echo "$$(basename $$case): passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$(basename $$case): $$(grep -m1 'CHECK FAILED' $$folder/run.log)"; \
	done
