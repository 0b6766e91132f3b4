XCHECK_TOP    := efb_xcheck_tb
XCHECK_BENCH  := tests/xcheck/efb_xcheck_tb.sv
XCHECK_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/icg_cell.sv
XCHECK_FILES  ?= $(sort $(wildcard rtl/*.sv))
XCHECK_BUILD  ?= build/xcheck

include tools/xcheck.mk

.PHONY: xcheck xcheck-fault

# CHECK OF THE DESIGN
xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(XCHECK_SIM) $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_FILES) $(XCHECK_SIM_TOP) $(XCHECK_TOP) \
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
