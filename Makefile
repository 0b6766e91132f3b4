# EMBEDDED FRAMEBUFFER BLOCK
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build

.DEFAULT_GOAL := help

include $(ROOT)/flow/efb_top/top.mk
include $(ROOT)/flow/efb_top/floorplan_check.mk
include $(ROOT)/tb/tb.mk
include $(ROOT)/model/protocol/model.mk

LEVEL_CONFIGS = efb_top efb_slice efb_resolve
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: help ci lock function-efb_top function-efb_slice function-efb_resolve \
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
           top-floorplan-check

ci:
	@failed=""; passed=0; count=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed"; passed=$$((passed + 1)); \
	  else echo "=== $$step FAILED"; failed="$$failed $$step"; count=$$((count + 1)); fi; \
	done; \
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
# level and revision, and our own checks. While the top does not extract,
# its GDS is merged from the final DEF (top-gds). Run it with -k to carry on
# past a level that fails.
signoff: signoff-efb_slice signoff-efb_resolve signoff-efb_top-base signoff-efb_top-narrow signoff-checks

signoff-efb_slice signoff-efb_resolve: signoff-%:
	$(MAKE) -f $(ROOT)/flow/flow.mk final-$*
	cd $(ROOT) && signoff run signoff/$*.toml

signoff-efb_top-base signoff-efb_top-narrow: signoff-efb_top-%: signoff-efb_slice signoff-efb_resolve
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk top-views
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk top-final-$* || $(MAKE) -f $(ROOT)/flow/efb_top/top.mk top-gds-$*
	cd $(ROOT) && signoff run signoff/efb_top.toml -D variant=$*

signoff-checks: signoff-efb_top-base signoff-efb_top-narrow
	$(MAKE) -f $(ROOT)/flow/efb_top/top.mk top-pins-check top-bumps-check test-check-flat top-flat-base top-flat-narrow
	$(MAKE) -f $(ROOT)/tests/scan/scan.mk scan-shift scan-shift-fault
	$(MAKE) -f $(ROOT)/tests/xcheck/xcheck.mk xcheck-top-base xcheck-top-narrow xcheck-netlist-fault
