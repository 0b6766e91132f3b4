include = "signoff/efb_slice.limits.toml"
design = "designs/efb_slice.json"

[files]
synth = "build/efb_slice/synth.v"
def = "build/efb_slice/results/final.def"
gds = "build/efb_slice/results/6_final.gds"

# BOUNDARY BUDGETS
# Every partition port is registered on both sides and keeps 227 ps of the
# period inside the partition, so the outside takes 909 - 27 - 227 = 655 ps in
# func and 10,000 - 27 - 2,500 = 7,473 ps in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.655]
output_ns = [0.0, 0.655]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.473]
output_ns = [0.0, 7.473]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/efb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efb_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or other logic that test mode bypasses, and the pin is kept so that every level has the same test ports"
