include = "signoff/efb_resolve.limits.toml"
design = "designs/efb_resolve.json"

[files]
synth = "build/efb_resolve/synth.v"
def = "build/efb_resolve/results/final.def"
gds = "build/efb_resolve/results/6_final.gds"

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
