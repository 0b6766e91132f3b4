# HAND-OFF VIEWS
# Every level and revision: GDS, abstract LEF, one Liberty view a corner,
# netlist, one extraction file a corner and both modes' constraints,
# gathered in one folder each with a manifest.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
PARTITION_VIEW_LIBS = $(VIEWS_DIR)/efb_slice_$(1).lib $(VIEWS_DIR)/efb_resolve_$(1).lib
corner_name = $(word 1,$(subst :, ,$(1)))
kit_corner = $(word 2,$(subst :, ,$(1)))

# One session a corner, the three side by side.
# $(1) variant, $(2) corner, $(3) kit corner
define top_view
$(call timing_view,efb_top,$(2),$(3),$(HANDOFF_DIR)/efb_top-$(1),$(call top_results,$(1))/6_final.v,$(call PARTITION_VIEW_LIBS,$(2)),$(1))
endef

# The extraction files are sign-off's, one a corner (the kit has one set of
# RC rules, so they are alike but for their date lines).
# $(1) folder, $(2) cell, $(3) results folder, $(4) extraction folder
define handoff_copy
cp $(3)/6_final.gds $(1)/$(2).gds
cp $(3)/6_final.v $(1)/$(2).v
cp $(4)/SS.spef $(1)/$(2)_slow.spef
cp $(4)/TT.spef $(1)/$(2)_typical.spef
cp $(4)/FF.spef $(1)/$(2)_fast.spef
cp $(ROOT)/constraints/$(2)_func.sdc $(ROOT)/constraints/$(2)_shift.sdc $(1)/
endef

.PHONY: handoff $(addprefix handoff-,efb_slice efb_resolve $(TOP_VARIANTS))
handoff: $(addprefix handoff-,efb_slice efb_resolve $(TOP_VARIANTS))

$(addprefix handoff-,efb_slice efb_resolve): handoff-%: $(VIEWS_DIR)/%.lef
	@test "$(PARTITION_STAGE)" = 6_final || { echo "hand-off views come from 6_final, not $(PARTITION_STAGE)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$* && mkdir -p $(HANDOFF_DIR)/$*
	cp $(VIEWS_DIR)/$*.lef $(VIEWS_DIR)/$*_slow.lib $(VIEWS_DIR)/$*_typical.lib $(VIEWS_DIR)/$*_fast.lib \
	  $(HANDOFF_DIR)/$*/
	$(call handoff_copy,$(HANDOFF_DIR)/$*,$*,$(BUILD)/$*/results,$(EXTRACTION_$*))
	python3 $(ROOT)/scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/$* --cell $* --name $* \
	  --results $(BUILD)/$*/results --stage $(PARTITION_STAGE) --views $(VIEWS_DIR) --root $(ROOT) \
	  --extraction $(EXTRACTION_$*)

$(addprefix handoff-,$(TOP_VARIANTS)): handoff-%:
	rm -rf $(HANDOFF_DIR)/efb_top-$* && mkdir -p $(HANDOFF_DIR)/efb_top-$* $(HANDOFF_LOGS)
	( $(call top_view,$*,slow,SS) ) & slow=$$!; ( $(call top_view,$*,typical,TT) ) & typical=$$!; \
	( $(call top_view,$*,fast,FF) ) & fast=$$!; \
	status=0; for job in $$slow $$typical $$fast; do wait $$job || status=1; done; exit $$status
	$(call abstract_lef,efb_top,$(HANDOFF_DIR)/efb_top-$*,$(call top_results,$*)/6_final.def,$(CELL_LEFS) $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef)
	mkdir -p $(HANDOFF_LOGS)/efb_top-$*
	cd $(HANDOFF_DIR)/efb_top-$* && mv efb_top_lef.log $(foreach corner,slow typical fast,efb_top_$(corner).log \
	  efb_top_$(corner).frame.lib efb_top_$(corner).grid.tsv efb_top_$(corner).tree.tsv \
	  efb_top_$(corner).clocks.tcl efb_top_$(corner).sdc) \
	  $(HANDOFF_LOGS)/efb_top-$*/
	$(call handoff_copy,$(HANDOFF_DIR)/efb_top-$*,efb_top,$(call top_results,$*),$(EXTRACTION_$*))
	python3 $(ROOT)/scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/efb_top-$* --cell efb_top \
	  --name efb_top-$* --results $(call top_results,$*) --stage 6_final --root $(ROOT) --extraction $(EXTRACTION_$*)

# ABSTRACT CHECK
# What an integrator runs before accepting an abstract: its LEF against the
# routed DEF and GDS, its Liberty against the level's own timing at every
# corner, a trial integration in a parent at the specification's budgets,
# and for the top the narrow revision's pins against the base's. Every part
# runs, and the target fails if any part failed or could not run.
ABSTRACT_DIR = $(HANDOFF_DIR)/abstract_check
ABSTRACT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
# Derived in the integration notes.
ABSTRACT_TOLERANCE_PS = 1.0
ABSTRACT_LEVELS = efb_slice efb_resolve $(TOP_VARIANTS)

# Each level's views, layout and libraries. The partitions are checked in
# the views that the top reads, each revision of the top in its hand-off.
abstract_cell = $(if $(filter $(TOP_VARIANTS),$(1)),efb_top,$(1))
abstract_views = $(if $(filter $(TOP_VARIANTS),$(1)),$(HANDOFF_DIR)/efb_top-$(1),$(VIEWS_DIR))
abstract_results = $(if $(filter $(TOP_VARIANTS),$(1)),$(call top_results,$(1)),$(BUILD)/$(1)/results)
abstract_stage = $(if $(filter $(TOP_VARIANTS),$(1)),6_final,$(PARTITION_STAGE))
abstract_extraction = $(EXTRACTION_$(1))
abstract_layers = $(if $(filter $(TOP_VARIANTS),$(1)),M1 M2 M3 M4 M5 M6 M7 M8 M9,M1 M2 M3 M4 M5 M6)
# $(1) level, $(2) corner, $(3) kit corner
abstract_libs = $(call CORNER_LIBS,$(3)) \
  $(if $(filter $(TOP_VARIANTS),$(1)),$(call PARTITION_VIEW_LIBS,$(2)),$(MACRO_LIBS_$(1)))

# $(1) level, $(2) corner, $(3) kit corner
define abstract_arcs
python3 $(ROOT)/scripts/abstract_check_liberty.py points $(call abstract_views,$(1))/$(call abstract_cell,$(1))_$(2).lib \
  $(call abstract_cell,$(1)) $(ABSTRACT_DIR)/$(1)/points_$(2).tcl > $(ABSTRACT_DIR)/$(1)/points_$(2).log \
  && ARCS_THREADS=$(THREADS) ARCS_LEVEL=$(call abstract_cell,$(1)) ARCS_LIBS="$(call abstract_libs,$(1),$(2),$(3))" \
  ARCS_NETLIST=$(call abstract_results,$(1))/$(call abstract_stage,$(1)).v \
  ARCS_SPEF=$(call abstract_extraction,$(1))/$(3).spef \
  ARCS_SDC=$(ROOT)/constraints/$(call abstract_cell,$(1))_func.sdc ARCS_SDC_COPY=$(ABSTRACT_DIR)/$(1)/arcs_$(2).sdc \
  ARCS_POINTS=$(ABSTRACT_DIR)/$(1)/points_$(2).tcl ARCS_REPORT=$(ABSTRACT_DIR)/$(1)/arcs_$(2).tsv \
  sta -no_splash -exit $(ROOT)/flow/abstract/arcs.tcl > $(ABSTRACT_DIR)/$(1)/arcs_$(2).log 2>&1
endef

# $(1) level, $(2) views folder, $(3) corner, $(4) kit corner, $(5) folder
define abstract_trial
python3 $(ROOT)/scripts/abstract_parent.py write --root $(ROOT) --level $(call abstract_cell,$(1)) \
  --lef $(2)/$(call abstract_cell,$(1)).lef --liberty $(2)/$(call abstract_cell,$(1))_$(3).lib \
  --out $(5)/trial_$(3) > $(5)/trial_$(3).log \
  && TRIAL_LEVEL=$(call abstract_cell,$(1)) TRIAL_PARENT=$(5)/trial_$(3) TRIAL_REPORT=$(5)/trial_$(3).rpt \
  TRIAL_LEFS="$(CELL_LEFS) $(2)/$(call abstract_cell,$(1)).lef" \
  TRIAL_LIBS="$(call CORNER_LIBS,$(4)) $(2)/$(call abstract_cell,$(1))_$(3).lib" \
  openroad -no_splash -exit -threads $(THREADS) $(ROOT)/flow/abstract/trial.tcl >> $(5)/trial_$(3).log 2>&1 \
  && python3 $(ROOT)/scripts/abstract_parent.py judge $(5)/trial_$(3).rpt $(3)
endef

# $(1) level, $(2) views folder, $(3) folder
define abstract_lef_check
python3 $(ROOT)/scripts/abstract_check_lef.py --level $(call abstract_cell,$(1)) --lef $(2)/$(call abstract_cell,$(1)).lef \
  --def $(call abstract_results,$(1))/$(call abstract_stage,$(1)).def --gds $(call abstract_results,$(1))/6_final.gds \
  --lyt $(ABSTRACT_LYT) --layers $(call abstract_layers,$(1)) > $(3)/lef.log 2>&1
endef

# $(1) level, $(2) views folder, $(3) folder
define abstract_liberty_check
python3 $(ROOT)/scripts/abstract_check_liberty.py compare --cell $(call abstract_cell,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(call corner_name,$(corner)) \
    $(2)/$(call abstract_cell,$(1))_$(call corner_name,$(corner)).lib $(ABSTRACT_DIR)/$(1)/arcs_$(call corner_name,$(corner)).tsv) \
  --lef $(2)/$(call abstract_cell,$(1)).lef --netlist $(call abstract_results,$(1))/$(call abstract_stage,$(1)).v \
  --tolerance-ps $(ABSTRACT_TOLERANCE_PS) --tolerance-relative 0 > $(3)/liberty.log 2>&1
endef

# $(1) narrow LEF, $(2) folder
define abstract_revisions_check
python3 $(ROOT)/scripts/abstract_check_revisions.py $(HANDOFF_DIR)/efb_top-base/efb_top.lef $(1) > $(2)/revisions.log 2>&1
endef

# $(1) part, $(2) its log, $(3) its command
define abstract_part
echo "=== $(1)"; if $(3); then tail -n 1 $(2); else echo "$(1) FAILED"; grep -h "FAIL\|rror" $(2) | head -n 20; status=1; fi
endef

.PHONY: $(addprefix abstract-check-,$(ABSTRACT_LEVELS)) test-abstract-check
$(addprefix abstract-check-,$(ABSTRACT_LEVELS)): abstract-check-%:
	rm -rf $(ABSTRACT_DIR)/$* && mkdir -p $(ABSTRACT_DIR)/$*
	@status=0; \
	$(call abstract_part,LEF,$(ABSTRACT_DIR)/$*/lef.log,$(call abstract_lef_check,$*,$(call abstract_views,$*),$(ABSTRACT_DIR)/$*)); \
	echo "=== timing of the layout"; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call abstract_arcs,$*,$(call corner_name,$(corner)),$(call kit_corner,$(corner))) \
	  || { echo "arcs at $(call corner_name,$(corner)) did not run"; tail -n 5 $(ABSTRACT_DIR)/$*/arcs_$(call corner_name,$(corner)).log; };) \
	$(call abstract_part,Liberty,$(ABSTRACT_DIR)/$*/liberty.log,$(call abstract_liberty_check,$*,$(call abstract_views,$*),$(ABSTRACT_DIR)/$*)); \
	$(foreach corner,$(HANDOFF_CORNERS),$(call abstract_part,trial $(call corner_name,$(corner)),$(ABSTRACT_DIR)/$*/trial_$(call corner_name,$(corner)).log,$(call abstract_trial,$*,$(call abstract_views,$*),$(call corner_name,$(corner)),$(call kit_corner,$(corner)),$(ABSTRACT_DIR)/$*) >> $(ABSTRACT_DIR)/$*/trial_$(call corner_name,$(corner)).log 2>&1);) \
	$(if $(filter $(TOP_VARIANTS),$*),$(call abstract_part,revisions,$(ABSTRACT_DIR)/$*/revisions.log,$(call abstract_revisions_check,$(HANDOFF_DIR)/efb_top-narrow/efb_top.lef,$(ABSTRACT_DIR)/$*));) \
	if [ $$status -ne 0 ]; then echo "abstract check of $*: FAIL"; exit 1; fi; echo "abstract check of $*: PASS"

# CHECK OF THE CHECK
# Each case spoils one copy in one way: the slice's LEF or slow Liberty as
# the top reads them, or the narrow top's LEF. Every part must pass the
# views as they are and fail every spoiled copy. The Liberty cases reuse
# the timing that abstract-check-efb_slice measured.
ABSTRACT_CASES = $(ROOT)/tests/cases/abstract_check
ABSTRACT_TEST = $(ABSTRACT_DIR)/test
ABSTRACT_CASE_FILES = $(sort $(wildcard $(addprefix $(ABSTRACT_CASES)/,lef_* lib_* trial_* revisions_*)))

# $(1) part, $(2) folder with the views to check
define abstract_test_part
$(if $(filter lef,$(1)),$(call abstract_lef_check,efb_slice,$(2),$(2)) && tail -n 1 $(2)/lef.log) \
$(if $(filter lib,$(1)),python3 $(ROOT)/scripts/abstract_check_liberty.py compare --cell efb_slice \
  --corner slow $(2)/efb_slice_slow.lib $(ABSTRACT_DIR)/efb_slice/arcs_slow.tsv --lef $(2)/efb_slice.lef \
  --netlist $(BUILD)/efb_slice/results/$(PARTITION_STAGE).v --tolerance-ps $(ABSTRACT_TOLERANCE_PS) \
  --tolerance-relative 0 > $(2)/liberty.log 2>&1 && tail -n 1 $(2)/liberty.log) \
$(if $(filter trial,$(1)),$(call abstract_trial,efb_slice,$(2),slow,SS,$(2)) >> $(2)/trial_slow.log 2>&1 \
  && tail -n 1 $(2)/trial_slow.log) \
$(if $(filter revisions,$(1)),$(call abstract_revisions_check,$(2)/efb_top.lef,$(2)) && tail -n 1 $(2)/revisions.log)
endef

# $(1) folder
define abstract_test_copies
mkdir -p $(1) && cp $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_slice_slow.lib $(1)/ \
  && cp $(HANDOFF_DIR)/efb_top-narrow/efb_top.lef $(1)/efb_top.lef
endef

# $(1) case file
define abstract_test_case
folder=$(ABSTRACT_TEST)/$(notdir $(basename $(1))); $(call abstract_test_copies,$$folder) || exit 1; \
target=$$folder/$(if $(filter lef_%,$(notdir $(1))),efb_slice.lef,$(if $(filter revisions_%,$(notdir $(1))),efb_top.lef,efb_slice_slow.lib)); \
cp $$target $$folder/unspoiled; \
case $(1) in *.sed) sed -f $(1) $$folder/unspoiled > $$target;; *.py) PYTHONPATH=$(ABSTRACT_CASES) python3 $(1) $$folder/unspoiled $$target;; esac; \
if cmp -s $$folder/unspoiled $$target; then echo "$(notdir $(1)): the recipe changed nothing"; status=1; \
elif ( $(call abstract_test_part,$(firstword $(subst _, ,$(notdir $(1)))),$$folder) ) > $$folder/verdict.txt 2>&1; then \
  echo "$(notdir $(1)): passed, but must fail"; status=1; \
else echo "$(notdir $(1)): $$(grep -h -m 1 '^FAIL' $$folder/*.log)"; fi
endef

test-abstract-check:
	rm -rf $(ABSTRACT_TEST) && mkdir -p $(ABSTRACT_TEST)
	@status=0; \
	$(call abstract_test_copies,$(ABSTRACT_TEST)/unspoiled) || exit 1; \
	$(foreach part,lef lib trial revisions,if ( $(call abstract_test_part,$(part),$(ABSTRACT_TEST)/unspoiled) ); then :; \
	  else echo "$(part): the views as they are fail"; status=1; fi;) \
	$(foreach case,$(ABSTRACT_CASE_FILES),$(call abstract_test_case,$(case));) \
	test -n "$(ABSTRACT_CASE_FILES)" || { echo "no cases in $(ABSTRACT_CASES)"; status=1; }; \
	exit $$status

# HELD NETS
# The late clock-to-output arcs that the abstract check finds optimistic,
# and the hold arcs of AHB-Lite inputs that it finds pessimistic, read by
# OpenSTA and by the router's timer, with and without the case analysis of
# the functional constraints (runs/abstract_check.rst).
HELD_PORTS = quad1_ready quad0_ready rast_valid axi_awvalid axi_wvalid axi_bready
HELD_INPUTS = ahb_hwdata[2] ahb_hwdata[4] ahb_hwdata[8]
HELD_DIR = $(ABSTRACT_DIR)/held-$(1)
# $(1) variant, $(2) 1 to keep the case analysis
held_env = HELD_LEVEL=efb_top HELD_LIBS="$(call abstract_libs,$(1),slow,SS)" \
  HELD_NETLIST=$(call top_results,$(1))/6_final.v HELD_SPEF=$(call top_results,$(1))/6_final.spef \
  HELD_SDC=$(ROOT)/constraints/efb_top_func.sdc HELD_PORTS="$(HELD_PORTS)" HELD_CASE=$(2) \
  HELD_INPUTS="$(HELD_INPUTS)" HELD_INPUT_CLOCK=fabric_clk

.PHONY: $(addprefix held-slews-,$(TOP_VARIANTS))
$(addprefix held-slews-,$(TOP_VARIANTS)): held-slews-%:
	rm -rf $(call HELD_DIR,$*) && mkdir -p $(call HELD_DIR,$*)
	$(foreach case,1 0,$(call held_env,$*,$(case)) HELD_REPORT=$(call HELD_DIR,$*)/opensta_case$(case).tsv \
	  sta -no_splash -exit $(ROOT)/flow/abstract/held_slews.tcl > $(call HELD_DIR,$*)/opensta_case$(case).log 2>&1 \
	  || { tail -n 5 $(call HELD_DIR,$*)/opensta_case$(case).log; exit 1; };)
	$(foreach case,1 0,$(call held_env,$*,$(case)) HELD_REPORT=$(call HELD_DIR,$*)/router_case$(case).tsv \
	  $(PNR_SCRIPT) $(ROOT)/flow/abstract/held_slews.tcl > $(call HELD_DIR,$*)/router_case$(case).log 2>&1 \
	  || { tail -n 5 $(call HELD_DIR,$*)/router_case$(case).log; exit 1; };)
	@for file in opensta_case1 opensta_case0 router_case1 router_case0; do \
	  awk -F'\t' -v name=$$file 'NR > 1 && !seen[$$1]++ { printf "%-15s %-14s %8s ps, capture clock %s ps\n", name, $$1, $$2, $$3 }' $(call HELD_DIR,$*)/$$file.tsv; \
	done | tee $(call HELD_DIR,$*)/summary.txt
