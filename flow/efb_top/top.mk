include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)

TOP_BUILD = $(BUILD)/efb_top
VIEWS_DIR = $(TOP_BUILD)/views
TOP_VARIANTS = base narrow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VT_TAGS = $(patsubst %VT,%,$(VT_LIST))

.PHONY: top-synth top-views $(addprefix top-floorplan-,$(TOP_VARIANTS)) \
        $(addprefix top-place-,$(TOP_VARIANTS)) $(addprefix top-cts-,$(TOP_VARIANTS)) \
        $(addprefix top-route-,$(TOP_VARIANTS)) $(addprefix top-eco-,$(TOP_VARIANTS)) $(addprefix top-final-,$(TOP_VARIANTS)) \
        $(addprefix top-gds-,$(TOP_VARIANTS)) $(addprefix top-flat-,$(TOP_VARIANTS)) test-check-flat top-bumps top-bumps-check \
        top-pins-check top-image top-congestion-base top-congestion-narrow

# SYNTHESIS
# The partitions stay black boxes, and their views come from their own layouts.
top-synth: $(TOP_BUILD)/synth.v

$(eval $(call content_stamp,$(BUILD)/stamps/synth_efb_top.sha256,$(call SYNTH_SOURCES,efb_top)))
$(TOP_BUILD)/synth.v: $(BUILD)/stamps/synth_efb_top.sha256
	mkdir -p $(TOP_BUILD)
	SYNTH_BLACKBOX="efb_slice efb_resolve" $(call synth_level,efb_top,$(TOP_BUILD))

# PARTITION VIEWS
# The abstract LEF comes from the partition's final DEF, and one timing view
# a corner from OpenSTA on the extraction that sign-off makes of the same
# layout (timing_views.tcl, scripts/liberty_views.py). The router's own view
# writer left the nets that case analysis holds without a transition and
# read other arcs of some cells than OpenSTA does, which made views that the
# abstract check refused.
PARTITION_STAGE ?= 6_final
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

# SIGN-OFF'S EXTRACTION
# A run of sign-off's parasitics check alone extracts a level's final layout
# as its whole run does, one file a corner, and checks that every loaded net
# is annotated. The partitions' views are timed on it before their whole
# sign-off runs; the tops' hand-off views and the flat check read the tops'
# whole runs. check-extraction-LEVEL compares the two extractions of a
# partition once both exist.
EXTRACTION_efb_slice ?= $(BUILD)/signoff/extraction_efb_slice/parasitics
EXTRACTION_efb_resolve ?= $(BUILD)/signoff/extraction_efb_resolve/parasitics
EXTRACTION_base ?= $(BUILD)/signoff/efb_top-base/parasitics
EXTRACTION_narrow ?= $(BUILD)/signoff/efb_top-narrow/parasitics
EXTRACTION_CORES = 4

.PHONY: $(addprefix check-extraction-,efb_slice efb_resolve)
$(BUILD)/signoff/extraction_%/parasitics/SS.spef: $(BUILD)/%/results/final.def
	cd $(ROOT) && signoff run signoff/$*.toml --only parasitics -j $(EXTRACTION_CORES) \
	  --out $(BUILD)/signoff/extraction_$*

# Make would delete these as intermediate files once the views are written,
# and check-extraction compares them with the sign-off runs' afterwards.
.SECONDARY: $(foreach level,efb_slice efb_resolve,$(BUILD)/signoff/extraction_$(level)/parasitics/SS.spef)

# The SPEF's date line aside, the views' extraction must be the whole run's.
$(addprefix check-extraction-,efb_slice efb_resolve): check-extraction-%:
	for corner in SS TT FF; do \
	  grep -v '^\*DATE' $(EXTRACTION_$*)/$$corner.spef > $(BUILD)/signoff/extraction_$*/views_$$corner.spef \
	  && grep -v '^\*DATE' $(BUILD)/signoff/$*/parasitics/$$corner.spef > $(BUILD)/signoff/extraction_$*/run_$$corner.spef \
	  && cmp $(BUILD)/signoff/extraction_$*/views_$$corner.spef $(BUILD)/signoff/extraction_$*/run_$$corner.spef \
	  || { echo "$* $$corner: the views' extraction differs from the sign-off run's"; exit 1; }; \
	  rm $(BUILD)/signoff/extraction_$*/views_$$corner.spef $(BUILD)/signoff/extraction_$*/run_$$corner.spef; \
	done; echo "$*: the views' extraction equals the sign-off run's at SS, TT and FF"

# $(1) level, $(2) corner, $(3) kit corner, $(4) folder, $(5) netlist, $(6) libraries beyond the cells'
define timing_view
VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(4) VIEW_SCRIPTS=$(ROOT)/scripts \
VIEW_LIBS="$(call CORNER_LIBS,$(3)) $(6)" VIEW_BLOCK_LIBS="$(6)" VIEW_NETLIST=$(5) \
VIEW_SPEF=$(EXTRACTION_$(7))/$(3).spef VIEW_SDC=$(ROOT)/constraints/$(1)_func.sdc \
  sta -no_splash -exit $(ROOT)/flow/efb_top/timing_views.tcl > $(4)/$(1)_$(2).log 2>&1 \
  || { tail $(4)/$(1)_$(2).log; exit 1; }
endef

# $(1) level, $(2) folder, $(3) DEF, $(4) LEFs
define abstract_lef
VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_LEFS="$(4)" VIEW_DEF=$(3) \
$(PNR_SCRIPT) $(ROOT)/flow/efb_top/views.tcl > $(2)/$(1)_lef.log 2>&1 \
  || (tail $(2)/$(1)_lef.log; exit 1)
endef

top-views: $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef

# The three corners' sessions run side by side, one thread each. A stage
# before 6_final (the CI's floorplan check, PARTITION_STAGE=2_floorplan)
# has no extraction: its views are the LEF and OpenSTA's frame of the
# stage's netlist without parasitics, which only link the black boxes of
# a floorplan and are never timed against.
ifeq ($(PARTITION_STAGE),6_final)
VIEW_EXTRACTION = $(BUILD)/signoff/extraction_%/parasitics/SS.spef
VIEW_NETLIST_OF = $(BUILD)/$(1)/results/6_final.v
else
VIEW_EXTRACTION =
VIEW_NETLIST_OF = $(VIEWS_DIR)/$(1)_$(PARTITION_STAGE).v
endif

VIEW_SOURCES = $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/flow/efb_top/views.tcl $(ROOT)/flow/efb_top/timing_views.tcl \
  $(ROOT)/scripts/liberty_views.py
$(foreach level,efb_slice efb_resolve,$(eval $(call content_stamp,$(BUILD)/stamps/views_$(level).sha256,$(call VIEW_SOURCES,$(level)))))

$(VIEWS_DIR)/%.lef: $(BUILD)/%/results/$(PARTITION_STAGE).def $(VIEW_EXTRACTION) $(BUILD)/stamps/views_%.sha256
	mkdir -p $(VIEWS_DIR)
	$(if $(VIEW_EXTRACTION),,VIEW_VERILOG=$(call VIEW_NETLIST_OF,$*)) \
	  $(call abstract_lef,$*,$(VIEWS_DIR),$<,$(CELL_LEFS) $(MACRO_LEF_$*))
	( $(if $(VIEW_EXTRACTION),,VIEW_FRAME_ONLY=1) $(call timing_view,$*,slow,SS,$(VIEWS_DIR),$(call VIEW_NETLIST_OF,$*),$(MACRO_LIBS_$*),$*) ) & slow=$$!; \
	( $(if $(VIEW_EXTRACTION),,VIEW_FRAME_ONLY=1) $(call timing_view,$*,typical,TT,$(VIEWS_DIR),$(call VIEW_NETLIST_OF,$*),$(MACRO_LIBS_$*),$*) ) & typical=$$!; \
	( $(if $(VIEW_EXTRACTION),,VIEW_FRAME_ONLY=1) $(call timing_view,$*,fast,FF,$(VIEWS_DIR),$(call VIEW_NETLIST_OF,$*),$(MACRO_LIBS_$*),$*) ) & fast=$$!; \
	status=0; for job in $$slow $$typical $$fast; do wait $$job || status=1; done; exit $$status

# LAYOUT
# $(1) variant
top_results = $(TOP_BUILD)/$(1)/results
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/efb_top/config.mk FLOW_HOME=$(FLOW_HOME) \
  EFB_VARIANT=$(1) VIEWS_DIR=$(VIEWS_DIR) PARTITION_BUILD=$(BUILD) \
  WORK_HOME=$(TOP_BUILD)/$(1) RESULTS_DIR=$(call top_results,$(1)) \
  LOG_DIR=$(TOP_BUILD)/$(1)/logs REPORTS_DIR=$(TOP_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/$(1)/objects \
  SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth.v \
  ASAP7_USE_VT="$(VT_LIST)" DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOL_VARS) \
  -o $(call top_results,$(1))/1_2_yosys.v -o $(call top_results,$(1))/1_2_yosys.sdc \
  $(addprefix -o $(ROOT)/flow/efb_top/,pins.tcl partitions.tcl tapcell.tcl pdn.tcl)

$(TOP_BUILD)/%/results/1_synth.odb: $(TOP_BUILD)/synth.v $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef
	mkdir -p $(call top_results,$*)
	cp -p $(TOP_BUILD)/synth.v $(call top_results,$*)/1_2_yosys.v
	cp -p $(ROOT)/constraints/efb_top_func.sdc $(call top_results,$*)/1_2_yosys.sdc
	$(call top_orfs,$*) do-1_synth

# The first floorplan and global-route steps are built on their own: the
# stages' SDCs copy the SDCs those steps write, for which the stock makefile
# has no rule of its own, so a build from an empty folder stopped there.
# The flow tracks none of the top's hooks, and they source one another, so a
# change in any of them, the settings, the constraints or the routed ECO
# lays the revision out again from its floorplan.
TOP_HOOKS = $(ROOT)/flow/efb_top/config.mk \
  $(filter-out $(addprefix $(ROOT)/flow/efb_top/,flat_reference.tcl flat_timing.tcl image.tcl timing_views.tcl views.tcl), \
    $(wildcard $(ROOT)/flow/efb_top/*.tcl)) \
  $(filter-out $(addprefix $(COMMON)/,place_checks_case.tcl save_image.tcl stage_figures.tcl timing_groups.tcl write_def.tcl), \
    $(wildcard $(COMMON)/*.tcl)) \
  $(ROOT)/constraints/efb_top_func.sdc $(ECO_SCRIPT)

$(addprefix top-floorplan-,$(TOP_VARIANTS)): top-floorplan-%: $(TOP_BUILD)/%/results/1_synth.odb
	@$(call drop_changed,$(call top_results,$*)/2_1_floorplan.odb,$(TOP_HOOKS))
	$(call top_orfs,$*) $(call top_results,$*)/2_1_floorplan.odb
	$(call top_orfs,$*) floorplan
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(call top_results,$*)/2_floorplan.def

$(addprefix top-place-,$(TOP_VARIANTS)): top-place-%: top-floorplan-%
	$(call top_orfs,$*) place
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(call top_results,$*)/3_place.def

$(addprefix top-cts-,$(TOP_VARIANTS)): top-cts-%: top-place-%
	$(call top_orfs,$*) cts
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(call top_results,$*)/4_cts.def

$(addprefix top-route-,$(TOP_VARIANTS)): top-route-%: top-cts-%
	$(call top_orfs,$*) $(call top_results,$*)/5_1_grt.odb
	$(call top_orfs,$*) route
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(call top_results,$*)/5_route.def

# TIMING ECO ON THE ROUTED DATABASE
# Once a route is new, the last timing and slew misses are repaired on its
# extraction, and the finish stage runs again from the result.
.PRECIOUS: $(TOP_BUILD)/%/logs/5_4_eco.log
$(TOP_BUILD)/%/logs/5_4_eco.log: $(TOP_BUILD)/%/results/5_2_route.odb
	$(call top_orfs,$*) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	  || { mv $(TOP_BUILD)/$*/logs/5_4_eco.log $(TOP_BUILD)/$*/logs/5_4_eco.failed.log; exit 1; }
	@if grep -q '^Error\|\[ERROR' $(TOP_BUILD)/$*/logs/5_4_eco.log; then \
	  mv $(TOP_BUILD)/$*/logs/5_4_eco.log $(TOP_BUILD)/$*/logs/5_4_eco.failed.log; exit 1; fi
	rm -f $(call top_results,$*)/6_* $(TOP_BUILD)/$*/logs/6_*

$(addprefix top-eco-,$(TOP_VARIANTS)): top-eco-%: top-route-%
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk $(TOP_BUILD)/$*/logs/5_4_eco.log

$(addprefix top-final-,$(TOP_VARIANTS)): top-final-%: top-eco-%
	$(call top_orfs,$*) finish
	cmp -s $(call top_results,$*)/6_final.def $(call top_results,$*)/final.def \
	  || cp $(call top_results,$*)/6_final.def $(call top_results,$*)/final.def

# GDS OF A LAYOUT THAT DOES NOT EXTRACT
# While the top routes with shorts, extraction refuses it and the final
# report stops before the GDS. This merges the GDS from the final DEF alone.
$(addprefix top-gds-,$(TOP_VARIANTS)): top-gds-%:
	$(call top_orfs,$*) do-gds
	cmp -s $(call top_results,$*)/6_final.def $(call top_results,$*)/final.def \
	  || cp $(call top_results,$*)/6_final.def $(call top_results,$*)/final.def

include $(ROOT)/flow/handoff.mk

# FLAT TIMING, INSERTION DELAY AND SKEW
# Each level's final netlist and sign-off's extraction of its layout, linked
# flat, one OpenSTA session for each corner and mode, FLAT_JOBS at a time.
# The tops' extraction comes from their whole sign-off runs. FLAT_TIMER =
# router runs the same sessions in the router's timer, for comparison only,
# into flat_router/.
FLAT_CORNERS = slow:SS typical:TT fast:FF
FLAT_MODES = func shift
FLAT_JOBS ?= 3
FLAT_TIMER ?= sta
SLICES = u_slice0 u_slice1 u_slice2 u_slice3
flat_dir = $(TOP_BUILD)/$(1)/$(if $(filter router,$(FLAT_TIMER)),flat_router,flat)

# $(1) variant, $(2) corner, $(3) kit corner, $(4) mode
define flat_run
FLAT_CORNER=$(2) FLAT_MODE=$(4) FLAT_REPORT=$(call flat_dir,$(1))/$(2)_$(4).rpt \
$(if $(filter router,$(FLAT_TIMER)),FLAT_LEFS="$(CELL_LEFS) $(MACRO_LEF_efb_slice) $(MACRO_LEF_efb_resolve)") \
FLAT_LIBS="$(call CORNER_LIBS,$(3)) $(MACRO_LIBS_efb_slice) $(MACRO_LIBS_efb_resolve)" \
FLAT_NETLISTS="$(BUILD)/efb_slice/results/6_final.v $(BUILD)/efb_resolve/results/6_final.v $(call top_results,$(1))/6_final.v" \
FLAT_TOP_SPEF=$(EXTRACTION_$(1))/$(3).spef \
FLAT_PARTITION_SPEFS="$(foreach slice,$(SLICES),$(slice) $(EXTRACTION_efb_slice)/$(3).spef) u_resolve $(EXTRACTION_efb_resolve)/$(3).spef" \
FLAT_SDC=$(ROOT)/constraints/efb_top_$(4).sdc \
$(if $(filter router,$(FLAT_TIMER)),$(PNR_SCRIPT),sta -no_splash -exit) $(ROOT)/flow/efb_top/flat_timing.tcl \
  > $(call flat_dir,$(1))/$(2)_$(4).log 2>&1 || { tail $(call flat_dir,$(1))/$(2)_$(4).log; exit 1; }
endef

flat_corner = $(word 1,$(subst :, ,$(1)))
flat_kit = $(word 2,$(subst :, ,$(1)))
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_corner,$(corner))-$(mode)))

# $(1) variant, $(2) corner:kit, $(3) mode
define flat_session_rule
.PHONY: flat-session-$(1)-$(call flat_corner,$(2))-$(3)
flat-session-$(1)-$(call flat_corner,$(2))-$(3):
	@echo "flat timing of $(1), $(call flat_corner,$(2)) corner, $(3) mode, in $(FLAT_TIMER)"
	@$$(call flat_run,$(1),$(call flat_corner,$(2)),$(call flat_kit,$(2)),$(3))
endef
$(foreach variant,$(TOP_VARIANTS),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
  $(eval $(call flat_session_rule,$(variant),$(corner),$(mode))))))

$(addprefix top-flat-,$(TOP_VARIANTS)): top-flat-%:
	rm -rf $(call flat_dir,$*) && mkdir -p $(call flat_dir,$*)
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk -j $(FLAT_JOBS) $(addprefix flat-session-$*-,$(FLAT_SESSIONS))
	python3 $(ROOT)/scripts/check_flat.py $(call flat_dir,$*)

# BUMP POINTS
# The floorplan writes each revision's bump points, and sign-off reads the
# committed copy. top-bumps renews the copies, and top-bumps-check fails if
# a floorplan no longer matches them.
top-bumps:
	for variant in $(TOP_VARIANTS); do \
	  { echo "# Generated by flow/efb_top/bumps.tcl from the $$variant floorplan (make -f flow/efb_top/top.mk top-bumps)."; \
	    cat $(call top_results,$$variant)/power_sources.toml; } > $(ROOT)/signoff/efb_top_power_$$variant.toml; \
	done

top-bumps-check:
	for variant in $(TOP_VARIANTS); do \
	  tail -n +2 $(ROOT)/signoff/efb_top_power_$$variant.toml | cmp - $(call top_results,$$variant)/power_sources.toml \
	    || { echo "bump points of $$variant differ from signoff/efb_top_power_$$variant.toml"; exit 1; }; \
	done

# CHECK OF THE CHECK
# The flat check must pass a clean set of reports and fail one with too much
# skew and one with a line missing.
test-check-flat:
	python3 $(ROOT)/scripts/check_flat.py $(ROOT)/tests/cases/check_flat/good > /dev/null
	for case in skew missing macro_late macro_count unarrived; do \
	  if python3 $(ROOT)/scripts/check_flat.py $(ROOT)/tests/cases/check_flat/$$case > /dev/null; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: $$(python3 $(ROOT)/scripts/check_flat.py $(ROOT)/tests/cases/check_flat/$$case | grep FAIL | head -n 1)"; \
	done

# CHECKS AND PICTURE
top-pins-check:
	python3 $(ROOT)/scripts/check_pins_moved.py \
	  $(call top_results,base)/2_floorplan.def $(call top_results,narrow)/2_floorplan.def

top-image: $(ROOT)/doc/images/efb_top_routed.png

# The global-route overflow of a revision and its map, from the congestion
# report of the last global route (global_route_post.tcl).
top-congestion-base top-congestion-narrow: top-congestion-%:
	python3 $(ROOT)/scripts/congestion_map.py $(TOP_BUILD)/$*/reports/congestion_final.rpt \
	  --def $(call top_results,$*)/final.def --lef $(VIEWS_DIR)/efb_slice.lef --lef $(VIEWS_DIR)/efb_resolve.lef \
	  --png $(ROOT)/doc/images/efb_top_congestion_$*.png > $(TOP_BUILD)/$*/reports/congestion_summary.txt
	cat $(TOP_BUILD)/$*/reports/congestion_summary.txt

$(ROOT)/doc/images/efb_top_routed.png: $(call top_results,base)/final.def
	mkdir -p $(dir $@)
	IMAGE_LEFS="$(CELL_LEFS) $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef" \
	IMAGE_DEF=$< IMAGE_PNG=$(TOP_BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(ROOT)/flow/efb_top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || (tail $(TOP_BUILD)/image.log; exit 1)
	convert $(TOP_BUILD)/placed_full.png -resize 1000x $@
