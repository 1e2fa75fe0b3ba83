include = "signoff/yucca_bf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/yucca_bf.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yucca_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yucca_bf.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
