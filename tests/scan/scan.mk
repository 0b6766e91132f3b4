SCAN_BUILD   ?= build/scan
SCAN_BENCH   := tests/scan/efb_scan_tb.sv
SCAN_TB      := efb_scan_tb
SCAN_TRACE   := python3 tests/scan/scan_chains.py
SCAN_TIMEOUT ?= 1800
SCAN_LEVELS  := efb_slice efb_resolve top-base top-narrow

.DEFAULT_GOAL := scan-shift

include tests/scan/cells.mk
include tools/sim.mk

# LEVELS
# The top runs flat, linked with the partitions' netlists.
SCAN_MODULE_efb_slice   := efb_slice
SCAN_MODULE_efb_resolve := efb_resolve
SCAN_MODULE_top-base    := efb_top
SCAN_MODULE_top-narrow  := efb_top

SCAN_FILES_efb_slice   := $(NETLIST_efb_slice)
SCAN_FILES_efb_resolve := $(NETLIST_efb_resolve)
SCAN_FILES_top-base    := $(NETLIST_top-base) $(PARTITION_NETLISTS)
SCAN_FILES_top-narrow  := $(NETLIST_top-narrow) $(PARTITION_NETLISTS)

scan_define = SCAN_$(shell echo $(SCAN_MODULE_$(1)) | tr a-z- A-Z_)

.PHONY: scan-shift scan-shift-verilator scan-shift-fault \
        $(addprefix scan-shift-,$(SCAN_LEVELS)) $(addprefix scan-shift-verilator-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# The flat top is left out here, because Verilator had not built it after 30
# minutes.
scan-shift-verilator: scan-shift-verilator-efb_slice scan-shift-verilator-efb_resolve

# CHAINS IN THE NETLIST
# $(1) level, $(2) folder
define scan_trace
$(call need_files,$(SCAN_FILES_$(1)),scan-shift-$(1)); \
mkdir -p $(2); \
$(SCAN_TRACE) --top $(SCAN_MODULE_$(1)) --expect $(2)/chains.txt $(SCAN_FILES_$(1)) > $(2)/chains.log 2>&1; \
traced=$$?; grep 'SCAN\|scan flops' $(2)/chains.log | head -n 20
endef

# $(1) target, $(2) log, $(3) simulator status
define scan_verdict
grep '^chain\|^scan\|SCAN' $(2) | head -n 60; \
echo "$(1): $$(( $$(date +%s) - start )) s"; \
if [ $$traced -eq 0 ] && [ $(3) -eq 0 ] && [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "SCAN PASS" ] \
  && ! grep -q 'SCAN FAIL' $(2); then echo "PASS $(1)"; \
else echo "FAIL $(1) (see $(2))"; exit 1; fi
endef

# SHIFT IN THE SIMULATOR
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(GATE_CELLS)
	@start=$$(date +%s); folder=$(SCAN_BUILD)/$*; \
	$(call scan_trace,$*,$$folder); \
	timeout $(SCAN_TIMEOUT) $(SIM_RUN) $(SIM_GATES) $(SIM_DEFINE)$(call scan_define,$*) $(SCAN_BENCH) \
	  $(GATE_MODELS) $(GATE_CELLS) $(SCAN_FILES_$*) $(SIM_TOP) $(SCAN_TB) +expect=$$folder/chains.txt \
	  > $$folder/shift.log 2>&1; shifted=$$?; \
	$(call scan_verdict,scan-shift-$*,$$folder/shift.log,$$shifted)

# SHIFT IN VERILATOR
# The C++ is built without optimization, which shortens the build, and every
# register starts random, so the flush must set each chain.
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                  -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique --x-assign unique

$(addprefix scan-shift-verilator-,$(SCAN_LEVELS)): scan-shift-verilator-%: $(GATE_CELLS)
	@start=$$(date +%s); folder=$(SCAN_BUILD)/verilator-$*; \
	$(call scan_trace,$*,$$folder); \
	rm -rf $$folder/obj_dir $$folder/shift.log; \
	timeout $(SCAN_TIMEOUT) $(SCAN_VERILATOR) +define+$(call scan_define,$*) --top-module $(SCAN_TB) \
	  -Mdir $$folder/obj_dir -o $(SCAN_TB) $(SCAN_BENCH) $(GATE_MODELS) $(GATE_CELLS) $(SCAN_FILES_$*) \
	  > $$folder/build.log 2>&1 \
	  && timeout $(SCAN_TIMEOUT) $$folder/obj_dir/$(SCAN_TB) +verilator+rand+reset+2 +verilator+seed+1 \
	  +expect=$$folder/chains.txt > $$folder/shift.log 2>&1; shifted=$$?; \
	test -f $$folder/shift.log || tail -n 20 $$folder/build.log > $$folder/shift.log; \
	$(call scan_verdict,scan-shift-verilator-$*,$$folder/shift.log,$$shifted)

# CHECK ON A BROKEN CHAIN
# A copy of the resolve netlist has one link of chain 0 moved past a flop.
# The target passes only when both the netlist trace and the shift, which still
# expects the intact chains, fail on that copy.
SCAN_FAULT_DIR := $(SCAN_BUILD)/fault

scan-shift-fault: $(GATE_CELLS)
	@$(call need_files,$(NETLIST_efb_resolve),scan-shift-fault)
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	$(SCAN_TRACE) --top efb_resolve --expect $(SCAN_FAULT_DIR)/chains.txt $(NETLIST_efb_resolve) \
	  > $(SCAN_FAULT_DIR)/intact.log
	$(SCAN_TRACE) --top efb_resolve --spoil $(SCAN_FAULT_DIR)/efb_resolve.v $(NETLIST_efb_resolve)
	@if $(SCAN_TRACE) --top efb_resolve $(SCAN_FAULT_DIR)/efb_resolve.v > $(SCAN_FAULT_DIR)/chains.log 2>&1; then \
	  echo "FAIL scan-shift-fault: the trace passed the broken chain"; exit 1; \
	elif ! grep -q 'SCAN FAIL scan flop .* is on no chain' $(SCAN_FAULT_DIR)/chains.log; then \
	  echo "FAIL scan-shift-fault: the trace failed without naming the dropped flop"; exit 1; fi
	@timeout $(SCAN_TIMEOUT) $(SIM_RUN) $(SIM_GATES) $(SIM_DEFINE)SCAN_EFB_RESOLVE $(SCAN_BENCH) $(GATE_MODELS) \
	  $(GATE_CELLS) $(SCAN_FAULT_DIR)/efb_resolve.v $(SIM_TOP) $(SCAN_TB) +expect=$(SCAN_FAULT_DIR)/chains.txt \
	  > $(SCAN_FAULT_DIR)/shift.log 2>&1; status=$$?; \
	grep 'SCAN FAIL' $(SCAN_FAULT_DIR)/shift.log | head -n 5; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(SCAN_FAULT_DIR)/shift.log)" = "SCAN PASS" ]; then \
	  echo "FAIL scan-shift-fault: the shift passed the broken chain"; exit 1; \
	elif ! grep -q 'SCAN FAIL chain 0: [0-9]* flops' $(SCAN_FAULT_DIR)/shift.log; then \
	  echo "FAIL scan-shift-fault: the shift failed without measuring chain 0"; exit 1; \
	else echo "PASS scan-shift-fault: the trace and the shift failed on chain 0"; fi
