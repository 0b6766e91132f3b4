# EMBEDDED FRAMEBUFFER BLOCK
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build

.DEFAULT_GOAL := help

include $(ROOT)/flow/efb_top/top.mk
include $(ROOT)/tb/tb.mk
include $(ROOT)/model/protocol/model.mk

LEVEL_CONFIGS = efb_top efb_slice efb_resolve
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: help ci lock function-efb_top function-efb_slice function-efb_resolve \
        model-test early-efb_resolve-synth early-efb_top-synth tools-check-all

help:
	@echo "make ci            what continuous integration runs"
	@echo "make bench         the testbench in Verilator, every run"
	@echo "make sim           the testbench in the simulator"
	@echo "make model         the protocol models (outside CI)"
	@echo "make place-efb_slice, place-efb_resolve, top-place-base, top-place-narrow"

# CONTINUOUS INTEGRATION
# Every step runs; the target fails if any of them failed.
CI_STEPS = lock function-efb_top function-efb_slice function-efb_resolve model-test \
           ci-place test-check-floorplan early-efb_resolve-synth early-efb_top-synth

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
