include = "signoff/ssi.limits.toml"
design = "design.json"

[files]
synth = "build/ssi/synth.v"
odb = "build/ssi/final.odb"
gds = "build/ssi/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement and scan_en is held low in functional runs"
