include = "signoff/efb_resolve.limits.toml"
design = "designs/efb_resolve.json"

[files]
synth = "build/efb_resolve/synth.v"
def = "build/efb_resolve/results/final.def"
gds = "build/efb_resolve/results/6_final.gds"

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
sdc = ["constraints/efb_resolve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efb_resolve_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["cfg_base[0]", "cfg_base[1]", "cfg_base[2]", "cfg_base[3]", "cfg_base[4]", "cfg_base[5]", "cfg_base[6]", "cfg_base[7]",
         "cfg_pitch[0]", "cfg_pitch[1]", "cfg_pitch[2]", "cfg_pitch[3]", "cfg_pitch[4]", "cfg_pitch[5]", "cfg_pitch[6]", "cfg_pitch[7]"]
reason = "RT_BASE and RT_PITCH are 256-byte aligned, so their low bytes read 0 and the address arithmetic starts at bit 8"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the resolve has no reset synchronizer or other logic that test mode bypasses, and the pin is kept so that every level has the same test ports"
