include = ["signoff/efb_top.limits.toml", "signoff/efb_top_power_$variant.toml"]
name = "efb_top-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/efb_top/synth.v"
def = "build/efb_top/$variant/results/final.def"
gds = "build/efb_top/$variant/results/6_final.gds"

# BUDGETS BEYOND THE LOCKED ONES
# fabric_rst_n is the AHB-Lite HRESETn, released synchronously to fabric_clk,
# so it takes the AHB-Lite budget. Scan pins are static in func and get a
# short budget there; in shift every pin takes half the tester period.
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/efb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efb_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "efb_slice"
lef = "build/efb_top/views/efb_slice.lef"
gds = "build/efb_slice/results/6_final.gds"
lib = { slow = "build/efb_top/views/efb_slice_slow.lib", typical = "build/efb_top/views/efb_slice_typical.lib", fast = "build/efb_top/views/efb_slice_fast.lib" }

[[macro]]
name = "efb_resolve"
lef = "build/efb_top/views/efb_resolve.lef"
gds = "build/efb_resolve/results/6_final.gds"
lib = { slow = "build/efb_top/views/efb_resolve_slow.lib", typical = "build/efb_top/views/efb_resolve_typical.lib", fast = "build/efb_top/views/efb_resolve_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
         "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst is 8 beats of 32 bytes, INCR, 256-byte aligned and with all strobes set, so these AXI4 fields are tied as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "quad1_data[551]", "quad1_data[552]", "quad1_data[553]", "quad1_data[554]", "quad1_data[555]",
         "quad1_data[556]", "quad1_data[557]", "quad1_data[558]", "quad1_data[559]"]
reason = "SEQ is taken as NONSEQ and BUSY as IDLE, so only htrans[1] is read, and both markers of a tile carry the same tile index, which is taken from port 0's marker"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_regfile.acknowledge"]
reason = "the request and the acknowledge of the AHB-Lite crossing, each through a two-flop synchronizer (u_regfile.u_req_sync, u_ahb_slave.u_ack_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_reset_sync*.stage2"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop synchronizers u_reset_sync*; the core reset clears the fabric domain's own synchronizer u_ahb_slave.u_core_sync, which releases it on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write"]
reason = "held by the slave from the request until the acknowledge, and loaded in the core only behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data", "u_regfile.answer_error"]
reason = "held by the register file while it acknowledges, and loaded in the fabric domain only behind the acknowledge synchronizer"
