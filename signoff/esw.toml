include = "signoff/esw.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7_m7/esw/base/1_synth.v"
def = "build/flow/results/asap7_m7/esw/base/6_final.def"
gds = "build/flow/results/asap7_m7/esw/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
