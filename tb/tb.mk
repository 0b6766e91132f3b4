TB_TOP     := efb_tb
TB_LIST    := tb/efb_tb.f
TB_RTL     := $(sort $(wildcard rtl/*.sv))
TB_SOURCES := $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(TB_LIST) $(TB_RTL)
TB_BUILD   := build/tb
TB_RUNS    := workload hazard markers core_reset fabric_reset clear rast_backpressure \
              axi_backpressure registers random random.2 vectors
TB_PERIOD  := 0.909
TB_JOBS    ?= 3

include tools/sim.mk

.PHONY: bench bench-fault sim vectors

# A run named NAME.N is test NAME with seed N.
tb_plusargs = +test=$$(echo $(1) | cut -d. -f1) +seed=$$(echo $(1).1 | cut -d. -f2) +period_ns=$(TB_PERIOD)

# BENCH IN VERILATOR
TB_BINARY := $(TB_BUILD)/obj_dir/$(TB_TOP)

TB_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
  --top-module $(TB_TOP) -o $(TB_TOP) -f $(TB_LIST)

# The binary is rebuilt when the content of a source changes, not its date.
.PHONY: FORCE_TB_STAMP
FORCE_TB_STAMP:
$(TB_BUILD)/sources.sha256: FORCE_TB_STAMP
	@mkdir -p $(TB_BUILD)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(TB_SOURCES) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(TB_BINARY): $(TB_BUILD)/sources.sha256
	mkdir -p $(TB_BUILD)
	$(TB_VERILATE) -Mdir $(TB_BUILD)/obj_dir $(TB_RTL)

bench: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  $(TB_BINARY) $(call tb_plusargs,$$run) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; failed=1; fi; \
	done; exit $$failed

# BENCH ON BROKEN COPIES
# Each case is a patch and the run that must catch it. bank_enable_held holds one bank enable
# of every slice high, which adds only idle reads and leaves every output as it was.
# core_reset_crossing leaves the slave's request standing through a core reset, which only
# delays the first access after it. A case passes only when its run fails with the message on
# the first line of its patch.
TB_FAULT_CASES := bank_enable_held:workload core_reset_crossing:core_reset
TB_FAULT_PATCHES = $(foreach case,$(TB_FAULT_CASES),tests/cases/$(firstword $(subst :, ,$(case))).patch)

bench-fault: $(TB_SOURCES) $(TB_FAULT_PATCHES)
	@failed=0; \
	for case in $(TB_FAULT_CASES); do \
	  name=$${case%%:*}; run=$${case##*:}; patch=tests/cases/$$name.patch; dir=$(TB_BUILD)/fault_$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(TB_RTL) $$dir/rtl/; \
	  patch -s -p1 -d $$dir < $$patch || { echo "FAIL bench-fault $$name: the patch does not apply"; failed=1; continue; }; \
	  if ! $(TB_VERILATE) -Mdir $$dir/obj_dir $(addprefix $$dir/rtl/,$(notdir $(TB_RTL))) > $$dir/build.log 2>&1; then \
	    echo "FAIL bench-fault $$name: the broken copy does not build"; failed=1; continue; fi; \
	  expected="$$(sed -n '1s/^Expect: //p' $$patch)"; log=$$dir/$$run.log; \
	  $$dir/obj_dir/$(TB_TOP) $(call tb_plusargs,$$run) > $$log 2>&1; \
	  if [ -z "$$expected" ]; then echo "FAIL bench-fault $$name: no expected message in $$patch"; failed=1; \
	  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "FAIL bench-fault $$name: the $$run run passed the broken copy"; failed=1; \
	  elif ! grep -q "BENCH FAIL $$expected" $$log; then \
	    echo "FAIL bench-fault $$name: the $$run run failed without \"$$expected\" (see $$log)"; failed=1; \
	  else echo "PASS bench-fault $$name: $$(grep -m 1 'BENCH FAIL' $$log | sed 's/^BENCH FAIL //')"; fi; \
	done; exit $$failed

# SIMULATOR RUNS
sim: $(addprefix sim-,$(TB_RUNS))

sim-%: $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	$(SIM_RUN) -f $(TB_LIST) $(TB_RTL) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) 1 \
	  $(call tb_plusargs,$*) > $(TB_BUILD)/sim-$*.log 2>&1; \
	  status=$$?; tail -n 3 $(TB_BUILD)/sim-$*.log; exit $$status

# VECTORS FROM THE PYTHON MODEL
vectors:
	python3 model/gen_vectors.py
