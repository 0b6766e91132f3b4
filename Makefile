# EMBEDDED FRAMEBUFFER BLOCK
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build

.DEFAULT_GOAL := help

include $(ROOT)/flow/efb_top/top.mk
include $(ROOT)/flow/efb_top/floorplan_check.mk
include $(ROOT)/flow/cell_classes.mk
include $(ROOT)/tb/tb.mk
include $(ROOT)/model/protocol/model.mk

LEVEL_CONFIGS = efb_top efb_slice efb_resolve
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: congestion test-congestion-map pin-tables test-pin-table signoff-ir-share test-ir-share help ci lock function-efb_top function-efb_slice function-efb_resolve \
        model-test early-efb_resolve-synth early-efb_top-synth tools-check-all \
        signoff signoff-efb_slice signoff-efb_resolve signoff-efb_top-base signoff-efb_top-narrow \
        signoff-checks reset-check

help:
	@echo "make ci            what continuous integration runs"
	@echo "make bench         the testbench in Verilator, every run"
	@echo "make sim           the testbench in the simulator"
	@echo "make model         the protocol models (outside CI)"
	@echo "make place-efb_slice, place-efb_resolve, top-place-base, top-place-narrow"
	@echo "make signoff       every level to GDS, the whole sign-off and our own checks"
	@echo "make handoff       the hand-off views of every level and revision"

# CONTINUOUS INTEGRATION
# Every step runs; the target fails if any of them failed.
CI_STEPS = lock function-efb_top function-efb_slice function-efb_resolve model-test \
           ci-place test-check-floorplan test-check-flat reset-check early-efb_resolve-synth early-efb_top-synth \
           top-floorplan-check bench-fault test-cell-classes test-pin-table test-ir-share test-congestion-map

# Three lanes run side by side on 14 cores, each lane on cores of its own. A
# lane runs its steps in order, each with as many threads as the lane has
# cores. The sign-off command takes its core count from the CPU affinity, so
# taskset also sets its -j. A step that reads another's results stays in that
# step's lane, after it. The top's function step, whose mutants take longest,
# has the widest lane to itself. The last lane takes every step that the
# others leave.
CI_LOG = $(BUILD)/ci
CI_LANES = 1 2 3
CI_CORES_1 = 0-5
CI_STEPS_1 = function-efb_top
CI_CORES_2 = 6-9
CI_STEPS_2 = ci-place test-check-floorplan function-efb_slice function-efb_resolve
CI_CORES_3 = 10-13
CI_STEPS_3 = $(filter-out $(CI_STEPS_1) $(CI_STEPS_2),$(CI_STEPS))

# The floorplan check synthesizes every level again in a folder of its own.
# It is given the resolve and top netlists of the early steps before it in
# its lane, where those passed. The slice is still synthesized twice, because
# ci-place builds its netlist in another lane at the same time.
CI_BEFORE_top-floorplan-check = $(foreach level,efb_resolve efb_top, \
  grep -qx passed $(CI_LOG)/early-$(level)-synth.result 2>/dev/null \
    && mkdir -p $(BUILD)/floorplan_check/$(level) && cp -v $(BUILD)/$(level)/synth.v $(BUILD)/floorplan_check/$(level)/;)

# $(1) cores, $(2) step
define ci_step
start=$$(date +%s); \
if { $(CI_BEFORE_$(2)) taskset -c $(1) $(MAKE) --no-print-directory $(2) \
       THREADS=$(words $(shell seq $(subst -, ,$(1)))); } > $(CI_LOG)/$(2).log 2>&1; \
then result=passed; else result=FAILED; fi; \
seconds=$$(( $$(date +%s) - start )); \
echo $$result > $(CI_LOG)/$(2).result; echo $$seconds > $(CI_LOG)/$(2).seconds; \
{ echo "=== $(2) on cores $(1)"; cat $(CI_LOG)/$(2).log; echo "=== $(2) $$result in $$seconds s"; } \
  | flock $(CI_LOG)/print.lock cat;
endef

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	$(foreach lane,$(CI_LANES),( $(foreach step,$(CI_STEPS_$(lane)),$(call ci_step,$(CI_CORES_$(lane)),$(step))) ) &) \
	wait; \
	echo "=== all steps ended after $$(( $$(date +%s) - start )) s"
	@failed=""; passed=0; count=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_LOG)/$$step.result 2>/dev/null || echo "did not end"); \
	  printf '%-26s %-12s %6s s\n' $$step "$$result" "$$(cat $(CI_LOG)/$$step.seconds 2>/dev/null)"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; count=$$((count + 1)); fi; \
	done; \
	for step in $$failed; do echo "--- last lines of $(CI_LOG)/$$step.log"; tail -n 20 $(CI_LOG)/$$step.log; done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; fi; \
	echo "$$passed passed, $$count failed"; \
	test -z "$$failed"

lock:
	cd $(ROOT) && signoff lock

# FUNCTION AT EVERY LEVEL
# The top runs mutants and coverage too; the partitions are tested where they
# stand in the top's bench, so their runs repeat the same bench.
function-efb_top:
	cd $(ROOT) && signoff run signoff/efb_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_efb_top

function-efb_slice function-efb_resolve: function-%:
	cd $(ROOT) && signoff run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_$*

# FOUR-STATE RESET CHECK
# On the RTL, and on a copy whose tile controller lost a reset, where it must
# fail.
reset-check:
	$(MAKE) -f $(ROOT)/tests/xcheck/xcheck.mk xcheck xcheck-fault

# PIN TABLES
# The integration notes' pin tables, from each revision's final DEF. The
# committed pin DEFs must pass and every bad case must fail.
PIN_TABLE_CASES = $(wildcard $(ROOT)/tests/cases/pin_table/*.def)
pin-tables:
	for variant in base narrow; do \
	  python3 $(ROOT)/scripts/pin_table.py $(BUILD)/efb_top/$$variant/results/final.def \
	    --made-by 'make -f flow/efb_top/top.mk top-final-'$$variant -o $(ROOT)/doc/generated/pins_$$variant.rst || exit 1; \
	done

test-pin-table:
	python3 $(ROOT)/scripts/pin_table.py $(ROOT)/tests/cases/pins_base.def > /dev/null
	python3 $(ROOT)/scripts/pin_table.py $(ROOT)/tests/cases/pins_narrow.def > /dev/null
	for case in $(PIN_TABLE_CASES); do \
	  if python3 $(ROOT)/scripts/pin_table.py $$case > /dev/null 2> $(BUILD)/pin_table_case.log; then \
	    echo "$$(basename $$case): passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$(basename $$case): $$(tail -n 1 $(BUILD)/pin_table_case.log)"; \
	done

# GLOBAL-ROUTE OVERFLOW
# Each level's overflow from the congestion report of its last global route,
# the one whose routes detailed routing starts from, and a map of each top
# revision (doc/images). The committed good case must read as 8 tracks, and
# every bad case must fail.
congestion:
	for level in efb_slice efb_resolve; do \
	  python3 $(ROOT)/scripts/congestion_map.py $(BUILD)/$$level/reports/congestion_post_recover_power.rpt \
	    > $(BUILD)/$$level/reports/congestion_summary.txt || exit 1; \
	  cat $(BUILD)/$$level/reports/congestion_summary.txt; \
	done
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk top-congestion-base top-congestion-narrow

CONGESTION_CASES = $(ROOT)/tests/cases/congestion_map
test-congestion-map:
	python3 $(ROOT)/scripts/congestion_map.py $(CONGESTION_CASES)/good.rpt | grep -q '^overflow: 8 tracks on 3 gcell edges'
	for case in unread_line no_box no_track_over foreign_line box_first missing; do \
	  if python3 $(ROOT)/scripts/congestion_map.py $(CONGESTION_CASES)/$$case.rpt > /dev/null 2> $(BUILD)/congestion_case.log; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: $$(tail -n 1 $(BUILD)/congestion_case.log)"; \
	done

# REFERENCE MODEL
model-test:
	cd $(ROOT) && python3 -m unittest discover -s model/tests -v

# EARLY SIGN-OFF OF THE LEVELS THAT CI DOES NOT PLACE
early-efb_resolve-synth: $(BUILD)/efb_resolve/synth.v
	cd $(ROOT) && signoff run signoff/efb_resolve.toml --early $(BUILD)/efb_resolve/synth.v \
	  --out $(SIGNOFF_OUT)/early_efb_resolve

early-efb_top-synth: $(BUILD)/efb_top/synth.v
	cd $(ROOT) && signoff run signoff/efb_top.toml --early $(BUILD)/efb_top/synth.v \
	  --out $(SIGNOFF_OUT)/early_efb_top

# SIGN-OFF
# Every level from the committed files to GDS, the whole sign-off of each
# level and revision, and our own checks, in four phases on 15 cores:
#   1. both partitions' layouts (8 and 6 threads), then sign-off's
#      extraction of each (2 cores) and its timing views (3 sessions)
#   2. the partitions' sign-off (4 and 3 cores) beside both tops' layouts
#      (4 threads each), then our own checks on the tops
#   3. both tops' sign-off (7 cores each)
#   4. the flat timing of each revision, on the extraction of its sign-off
#      run (3 sessions each)
# Make runs it with four jobs, so no phase takes more than 15 cores. A stage
# that fails stops its level, and the run goes on with the others (-k).
SIGNOFF_JOBS = 4
THREADS_efb_slice = 8
THREADS_efb_resolve = 6
SIGNOFF_CORES_efb_slice = 4
SIGNOFF_CORES_efb_resolve = 3
TOP_LAYOUT_THREADS = 4
TOP_SIGNOFF_CORES = 7
CHECK_THREADS = 2

.PHONY: layout-efb_slice layout-efb_resolve layout-top-views layout-efb_top-base layout-efb_top-narrow

signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-efb_slice signoff-efb_resolve \
	  signoff-efb_top-base signoff-efb_top-narrow signoff-checks signoff-ir-share \
	  signoff-flat-base signoff-flat-narrow signoff-extraction

layout-efb_slice layout-efb_resolve: layout-%:
	$(MAKE) -f $(ROOT)/flow/flow.mk THREADS=$(THREADS_$*) final-$*

signoff-efb_slice signoff-efb_resolve: signoff-%: layout-%
	cd $(ROOT) && signoff run signoff/$*.toml -j $(SIGNOFF_CORES_$*) --record

# The views and the top's synthesis are shared by both revisions, so they
# are built once, ahead of the two layouts.
layout-top-views: layout-efb_slice layout-efb_resolve
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk THREADS=$(TOP_LAYOUT_THREADS) top-views top-synth

layout-efb_top-base layout-efb_top-narrow: layout-efb_top-%: layout-top-views
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk THREADS=$(TOP_LAYOUT_THREADS) top-final-$*

signoff-efb_top-base signoff-efb_top-narrow: signoff-efb_top-%: layout-efb_top-% signoff-efb_slice signoff-efb_resolve
	cd $(ROOT) && signoff run signoff/efb_top.toml -D variant=$* -j $(TOP_SIGNOFF_CORES) --record

# FLAT TIMING AND CLOCK
# On the final netlists of every level and the extraction of each level's
# sign-off run, in OpenSTA, once the top's run has extracted its layout.
.PHONY: signoff-flat-base signoff-flat-narrow signoff-extraction
signoff-flat-base signoff-flat-narrow: signoff-flat-%: signoff-efb_top-%
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk top-flat-$*

# The partitions' views were timed on an extraction made ahead of their
# sign-off runs: it must equal the runs' own.
signoff-extraction: signoff-efb_slice signoff-efb_resolve
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk check-extraction-efb_slice check-extraction-efb_resolve

# IR DROP OVER THE LEVELS
# A partition's drop and the top's add up at the partition's cells, so each
# sum is held to the block's budget, from the sign-off reports.
signoff-ir-share: signoff-efb_slice signoff-efb_resolve signoff-efb_top-base signoff-efb_top-narrow
	python3 $(ROOT)/scripts/check_ir_share.py $(SIGNOFF_OUT)

IR_SHARE_CASES = $(ROOT)/tests/cases/check_ir_share
test-ir-share:
	python3 $(ROOT)/scripts/check_ir_share.py $(IR_SHARE_CASES)/good > /dev/null
	for case in over_budget missing_level ir_not_passed; do \
	  if python3 $(ROOT)/scripts/check_ir_share.py $(IR_SHARE_CASES)/$$case > $(BUILD)/ir_share_case.log; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m1 FAIL $(BUILD)/ir_share_case.log)"; \
	done

# OWN CHECKS
# Floorplan targets of each level, scan shift through every chain, the
# four-state reset check, cell classes and SLVT share, and the pins and bumps
# of both revisions. Flat timing, insertion delay and skew over every sink
# follow the tops' sign-off runs (signoff-flat-VARIANT).
signoff-checks: layout-efb_top-base layout-efb_top-narrow
	$(MAKE) -f $(ROOT)/flow/flow.mk check-floorplan-efb_slice check-floorplan-efb_resolve
	$(MAKE) THREADS=$(CHECK_THREADS) check-top-floorplan-base check-top-floorplan-narrow \
	  top-pins-check top-bumps-check test-check-flat
	$(MAKE) -f $(ROOT)/tests/scan/scan.mk scan-shift scan-shift-fault
	$(MAKE) -f $(ROOT)/tests/xcheck/xcheck.mk xcheck-top-base xcheck-top-narrow xcheck-netlist-fault
	$(MAKE) cell-classes
	$(MAKE) congestion
