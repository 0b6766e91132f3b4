XCHECK_TOP    := efb_xcheck_tb
XCHECK_BENCH  := tests/xcheck/efb_xcheck_tb.sv
XCHECK_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/icg_cell.sv
XCHECK_FILES  ?= $(sort $(wildcard rtl/*.sv))
XCHECK_BUILD  ?= build/xcheck
XCHECK_OPTIONS ?=

include tools/xcheck.mk

.PHONY: xcheck xcheck-fault

# CHECK OF THE DESIGN
xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(XCHECK_SIM) $(XCHECK_OPTIONS) $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_FILES) $(XCHECK_SIM_TOP) $(XCHECK_TOP) \
	  > $(XCHECK_BUILD)/xcheck.log 2>&1; status=$$?; \
	grep 'XCHECK\|^xcheck' $(XCHECK_BUILD)/xcheck.log | head -n 12; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_BUILD)/xcheck.log)" = "XCHECK PASS" ]; then \
	  echo "PASS xcheck"; else echo "FAIL xcheck (see $(XCHECK_BUILD)/xcheck.log)"; exit 1; fi

# CHECK ON A BROKEN COPY
# The tile controller's copy loses the reset of its done flags, so rast_valid stays unknown after
# reset. The target passes only when the check fails on that copy.
XCHECK_FAULT_DIR := $(XCHECK_BUILD)/fault

xcheck-fault:
	rm -rf $(XCHECK_FAULT_DIR)
	mkdir -p $(XCHECK_FAULT_DIR)/rtl
	cp $(XCHECK_FILES) $(XCHECK_FAULT_DIR)/rtl/
	sed '/record_done *<= *2.b00;/d' rtl/efb_tile_ctrl.sv > $(XCHECK_FAULT_DIR)/rtl/efb_tile_ctrl.sv
	@if cmp -s rtl/efb_tile_ctrl.sv $(XCHECK_FAULT_DIR)/rtl/efb_tile_ctrl.sv; then \
	  echo "FAIL xcheck-fault: the reset line to remove was not found"; exit 1; fi
	@if $(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck XCHECK_BUILD=$(XCHECK_FAULT_DIR) \
	  XCHECK_FILES="$(addprefix $(XCHECK_FAULT_DIR)/rtl/,$(notdir $(XCHECK_FILES)))"; then \
	  echo "FAIL xcheck-fault: the check passed a tile controller without reset"; exit 1; \
	elif ! grep -q 'XCHECK FAIL rast_valid unknown' $(XCHECK_FAULT_DIR)/xcheck.log; then \
	  echo "FAIL xcheck-fault: the check failed without naming rast_valid"; exit 1; \
	else echo "PASS xcheck-fault: the check failed on rast_valid"; fi

# CHECK OF THE FINAL NETLISTS
# The partitions' netlists run inside the RTL of the top, and each revision's
# top netlist runs flat with them. Every flop of a netlist starts unknown.
include tests/scan/cells.mk

XCHECK_TOP_RTL := $(filter-out rtl/efb_slice.sv rtl/efb_resolve.sv,$(XCHECK_FILES))

.PHONY: xcheck-partitions xcheck-top-base xcheck-top-narrow xcheck-netlist-fault

xcheck-partitions: $(GATE_CELLS)
	@$(call need_files,$(PARTITION_NETLISTS),$@)
	@$(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck XCHECK_BUILD=$(XCHECK_BUILD)/partitions \
	  XCHECK_OPTIONS=$(XCHECK_GATES) XCHECK_FILES="$(GATE_CELLS) $(XCHECK_TOP_RTL) $(PARTITION_NETLISTS)"
	@echo "PASS $@"

xcheck-top-base xcheck-top-narrow: xcheck-top-%: $(GATE_CELLS)
	@$(call need_files,$(NETLIST_top-$*) $(PARTITION_NETLISTS),$@)
	@$(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck XCHECK_BUILD=$(XCHECK_BUILD)/top-$* \
	  XCHECK_OPTIONS=$(XCHECK_GATES) XCHECK_FILES="$(GATE_CELLS) $(NETLIST_top-$*) $(PARTITION_NETLISTS)"
	@echo "PASS $@"

# CHECK ON A NETLIST WITHOUT RESET
# The resolve's copy has its reset input buffer driven unknown, so its AXI4
# controls, and the top's behind them, stay unknown. The target passes only
# when the check fails on axi_awvalid.
XCHECK_NETLIST_FAULT_DIR := $(XCHECK_BUILD)/netlist-fault

xcheck-netlist-fault: $(GATE_CELLS)
	@$(call need_files,$(PARTITION_NETLISTS),$@)
	rm -rf $(XCHECK_NETLIST_FAULT_DIR)
	mkdir -p $(XCHECK_NETLIST_FAULT_DIR)
	sed "s/\.A(core_rst_n)/.A(1'bx)/" $(NETLIST_efb_resolve) > $(XCHECK_NETLIST_FAULT_DIR)/efb_resolve.v
	@if cmp -s $(NETLIST_efb_resolve) $(XCHECK_NETLIST_FAULT_DIR)/efb_resolve.v; then \
	  echo "FAIL xcheck-netlist-fault: no reset input buffer found in the resolve netlist"; exit 1; fi
	@if $(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck XCHECK_BUILD=$(XCHECK_NETLIST_FAULT_DIR) \
	  XCHECK_OPTIONS=$(XCHECK_GATES) \
	  XCHECK_FILES="$(GATE_CELLS) $(XCHECK_TOP_RTL) $(NETLIST_efb_slice) $(XCHECK_NETLIST_FAULT_DIR)/efb_resolve.v"; then \
	  echo "FAIL xcheck-netlist-fault: the check passed a resolve without reset"; exit 1; \
	elif ! grep -q 'XCHECK FAIL axi_awvalid unknown' $(XCHECK_NETLIST_FAULT_DIR)/xcheck.log; then \
	  echo "FAIL xcheck-netlist-fault: the check failed without naming axi_awvalid"; exit 1; \
	else echo "PASS xcheck-netlist-fault: the check failed on axi_awvalid"; fi
