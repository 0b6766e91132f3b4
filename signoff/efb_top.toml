include = ["signoff/efb_top.limits.toml", "signoff/efb_top_power_$variant.toml"]
name = "efb_top-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/efb_top/$variant/synth.v"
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
