include = "signoff/efb_slice.limits.toml"
design = "designs/efb_slice.json"

[files]
synth = "build/efb_slice/synth.v"
def = "build/efb_slice/results/final.def"
gds = "build/efb_slice/results/6_final.gds"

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
