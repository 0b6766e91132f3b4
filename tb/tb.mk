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

$(TB_BINARY): $(TB_SOURCES)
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

# BENCH ON A BROKEN COPY
# The copy holds one bank enable of every slice high, which adds only idle reads and leaves
# every output as it was. The target passes only when the bench fails with the message on
# the first line of the patch.
TB_FAULT_PATCH := tests/cases/bank_enable_held.patch
TB_FAULT_DIR    = $(TB_BUILD)/fault

bench-fault: $(TB_SOURCES) $(TB_FAULT_PATCH)
	rm -rf $(TB_FAULT_DIR)
	mkdir -p $(TB_FAULT_DIR)/rtl
	cp $(TB_RTL) $(TB_FAULT_DIR)/rtl/
	patch -s -p1 -d $(TB_FAULT_DIR) < $(TB_FAULT_PATCH)
	$(TB_VERILATE) -Mdir $(TB_FAULT_DIR)/obj_dir $(addprefix $(TB_FAULT_DIR)/rtl/,$(notdir $(TB_RTL))) \
	  > $(TB_FAULT_DIR)/build.log 2>&1 || { echo "FAIL bench-fault: the broken copy does not build"; exit 1; }
	@expected="$$(sed -n '1s/^Expect: //p' $(TB_FAULT_PATCH))"; \
	log=$(TB_FAULT_DIR)/workload.log; \
	$(TB_FAULT_DIR)/obj_dir/$(TB_TOP) $(call tb_plusargs,workload) > $$log 2>&1; \
	if [ -z "$$expected" ]; then echo "FAIL bench-fault: no expected message in $(TB_FAULT_PATCH)"; exit 1; \
	elif [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	  echo "FAIL bench-fault: the bench passed a slice with a bank enable held high"; exit 1; \
	elif ! grep -q "BENCH FAIL $$expected" $$log; then \
	  echo "FAIL bench-fault: the bench failed without \"$$expected\" (see $$log)"; exit 1; \
	else echo "PASS bench-fault: $$(grep -m 1 'BENCH FAIL' $$log | sed 's/^BENCH FAIL //')"; fi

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
