include = "signoff/mgc.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/asap7/mgc/base/1_synth.v"
odb = "build/flow/results/asap7/mgc/base/6_final.odb"
gds = "build/flow/results/asap7/mgc/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macro/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
