# PROTOCOL MODELS
MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/../..)
MODEL_BUILD ?= $(or $(BUILD),$(MODEL_ROOT)/build)/model
MODEL_NAMES := tile slice_pipe
MODEL_FAULTS := $(sort $(wildcard $(MODEL_ROOT)/tests/cases/tile_*.patch $(MODEL_ROOT)/tests/cases/slice_*.patch))
MODEL_LIMIT := 300
MODEL_CHECKER := rumur --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "FAIL: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "FAIL: no C compiler"; exit 1; }

# Every model must pass in under five minutes with two threads.
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  $(MODEL_CHECKER) --threads 2 --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_BUILD)/$$name.log); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "PASS: $$name, $$states states, $$seconds s"; \
	  else \
	    grep -v "states explored\|liveness constraints" $(MODEL_BUILD)/$$name.log | tail -60; \
	    echo "FAIL: $$name (exit $$status after $$seconds s, log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done

# Each broken variant must fail with the message named on its first line. One thread
# keeps the search order, and so the first error, the same from run to run.
model-faults: model-tools
	@mkdir -p $(MODEL_BUILD)/faults
	@test -n "$(MODEL_FAULTS)" || { echo "FAIL: no broken variants in tests/cases"; exit 1; }
	@failed=0; \
	for patch in $(MODEL_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  base=$$(sed -n 's/^+++ b\/\(.*\)/\1/p' $$patch); \
	  expected=$$(sed -n '1s/^Expect: //p' $$patch); \
	  out=$(MODEL_BUILD)/faults/$$name; \
	  patch -s -p1 -d $(MODEL_ROOT) -o - < $$patch > $$out.m || { echo "FAIL: $$name does not apply to $$base"; failed=1; continue; }; \
	  $(MODEL_CHECKER) --threads 1 --output $$out.c $$out.m > /dev/null || { echo "FAIL: $$name does not translate"; failed=1; continue; }; \
	  $(MODEL_CC) -o $$out $$out.c -lpthread || { echo "FAIL: $$name does not compile"; failed=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1; \
	  found=$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;}' $$out.log); \
	  if [ -n "$$expected" ] && [ "$$found" = "$$expected" ]; then \
	    echo "PASS: $$name fails as expected: $$found"; \
	  else \
	    echo "FAIL: $$name expected \"$$expected\", got \"$$found\" (log in $$out.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
