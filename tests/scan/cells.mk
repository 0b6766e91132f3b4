# CELL MODELS
# The kit models the RVT cells only, so the LVT and SLVT flavours are renamed
# copies made in the build folder. The kit's ICGx1_ASAP7_75t_R gives way to the
# model in tb/models.
# Every flop output gets a 10 ps delay in the copies. The clock tree has no
# delay in these runs, and without it a flop clocked one buffer later can take
# the value that its neighbour in the chain has just stored.
FLOW_HOME   ?= /opt/orfs/flow
KIT_CELLS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_DIR    ?= build/cells
GATE_CELLS  := $(CELL_DIR)/asap7_R.v $(CELL_DIR)/asap7_L.v $(CELL_DIR)/asap7_SL.v
GATE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/icg_cell.sv
FLOP_DELAY  := s/buf (\(QN*, int_fwire_IQN*\));/buf \#(0.01) (\1);/

$(CELL_DIR)/asap7_R.v: $(KIT_CELLS)
	@test -n "$(KIT_CELLS)" || { echo "FAIL no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(CELL_DIR)
	sed -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' -e '$(FLOP_DELAY)' $(KIT_CELLS) > $@

$(CELL_DIR)/asap7_L.v $(CELL_DIR)/asap7_SL.v: $(CELL_DIR)/asap7_%.v: $(KIT_CELLS)
	@test -n "$(KIT_CELLS)" || { echo "FAIL no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(CELL_DIR)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '$(FLOP_DELAY)' $(KIT_CELLS) > $@

# FINAL NETLISTS
NETLIST_ROOT        ?= build
NETLIST_efb_slice   := $(NETLIST_ROOT)/efb_slice/results/6_final.v
NETLIST_efb_resolve := $(NETLIST_ROOT)/efb_resolve/results/6_final.v
NETLIST_top-base    := $(NETLIST_ROOT)/efb_top/base/results/6_final.v
NETLIST_top-narrow  := $(NETLIST_ROOT)/efb_top/narrow/results/6_final.v
PARTITION_NETLISTS  := $(NETLIST_efb_slice) $(NETLIST_efb_resolve)

# $(1) files that must exist, $(2) target
define need_files
for file in $(1); do \
  test -f $$file || { echo "FAIL $(2): no file $$file"; exit 1; }; \
done
endef
