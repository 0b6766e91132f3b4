.PHONY: top-floorplan-check test-check-top-floorplan $(addprefix check-top-floorplan-,$(TOP_VARIANTS))

# TOP FLOORPLAN RULES
# One revision's floorplan, with the partition views it was made from and its
# bump points.
$(addprefix check-top-floorplan-,$(TOP_VARIANTS)): check-top-floorplan-%:
	python3 $(ROOT)/scripts/check_top_floorplan.py $* $(call top_results,$*)/2_floorplan.def \
	  --lef $(VIEWS_DIR)/efb_slice.lef --lef $(VIEWS_DIR)/efb_resolve.lef \
	  --power $(call top_results,$*)/power_sources.toml

# CHECK OF THE CHECK
# Each case spoils one rule in a copy of a floorplan or of its bump points.
# The name starts with the revision it applies to, and a case named
# *.toml.sed edits the bump points. The check must pass both floorplans as
# they are and fail every case, and fail when the bump points are missing.
TOP_FLOORPLAN_CASES = $(wildcard $(ROOT)/tests/cases/check_top_floorplan/*.sed)
TOP_CASE_DIR = $(TOP_BUILD)/floorplan_cases

test-check-top-floorplan: $(addprefix check-top-floorplan-,$(TOP_VARIANTS))
	rm -rf $(TOP_CASE_DIR) && mkdir -p $(TOP_CASE_DIR)
	for case in $(TOP_FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); variant=$${name%%_*}; \
	  def=$(TOP_BUILD)/$$variant/results/2_floorplan.def; \
	  power=$(TOP_BUILD)/$$variant/results/power_sources.toml; \
	  case $$name in \
	    *.toml) sed -f $$case $$power > $(TOP_CASE_DIR)/case.toml; power=$(TOP_CASE_DIR)/case.toml;; \
	    *) sed -f $$case $$def > $(TOP_CASE_DIR)/case.def; def=$(TOP_CASE_DIR)/case.def;; \
	  esac; \
	  if python3 $(ROOT)/scripts/check_top_floorplan.py $$variant $$def \
	       --lef $(VIEWS_DIR)/efb_slice.lef --lef $(VIEWS_DIR)/efb_resolve.lef \
	       --power $$power > $(TOP_CASE_DIR)/case.log; then \
	    echo "$$name: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m1 FAIL $(TOP_CASE_DIR)/case.log)"; \
	done
	if python3 $(ROOT)/scripts/check_top_floorplan.py base $(call top_results,base)/2_floorplan.def \
	     --lef $(VIEWS_DIR)/efb_slice.lef --lef $(VIEWS_DIR)/efb_resolve.lef \
	     --power $(TOP_CASE_DIR)/missing.toml > $(TOP_CASE_DIR)/case.log; then \
	  echo "base_bumps_missing: passed, but must fail"; exit 1; \
	fi; \
	echo "base_bumps_missing: $$(grep -m1 FAIL $(TOP_CASE_DIR)/case.log)"

# CI STEP
# Both revisions are floorplanned in a folder of their own, from views of the
# partitions' floorplans, so that no routed partition is needed and the views
# and layouts in $(BUILD) are left alone. A partition's floorplan already has
# its final outline and pins, and the views of a partition that is not routed
# use placement estimates. Every check runs, and any failure fails the step.
FLOORPLAN_CHECK_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile \
  BUILD=$(BUILD)/floorplan_check PARTITION_STAGE=2_floorplan

top-floorplan-check:
	$(FLOORPLAN_CHECK_MAKE) floorplan-efb_slice floorplan-efb_resolve
	$(FLOORPLAN_CHECK_MAKE) top-floorplan-base top-floorplan-narrow
	status=0; \
	for target in test-check-top-floorplan top-pins-check top-bumps-check; do \
	  echo "--- $$target"; \
	  $(FLOORPLAN_CHECK_MAKE) $$target || status=1; \
	done; \
	exit $$status
