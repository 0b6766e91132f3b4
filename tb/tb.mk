TB_TOP     := efb_tb
TB_LIST    := tb/efb_tb.f
TB_RTL     := $(sort $(wildcard rtl/*.sv))
TB_SOURCES := $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(TB_LIST) $(TB_RTL)
TB_BUILD   := build/tb
TB_RUNS    := workload hazard markers core_reset fabric_reset clear rast_backpressure \
              axi_backpressure registers random random.2 vectors
TB_PERIOD  := 0.909

include tools/sim.mk

.PHONY: bench sim vectors

# A run named NAME.N is test NAME with seed N.
tb_plusargs = +test=$$(echo $(1) | cut -d. -f1) +seed=$$(echo $(1).1 | cut -d. -f2) +period_ns=$(TB_PERIOD)

# BENCH IN VERILATOR
TB_BINARY := $(TB_BUILD)/obj_dir/$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj_dir -o $(TB_TOP) -f $(TB_LIST) $(TB_RTL)

bench: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  $(TB_BINARY) $(call tb_plusargs,$$run) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; failed=1; fi; \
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
