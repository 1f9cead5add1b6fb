include = "signoff/rdoq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdoq/synth.v"
odb = "build/rdoq/final.odb"
gds = "build/rdoq/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement"
