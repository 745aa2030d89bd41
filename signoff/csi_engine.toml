include = "signoff/csi_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/csi_engine/synth/csi_engine.v"
def = "build/csi_engine/final/csi_engine.def"
gds = "build/csi_engine/final/csi_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
