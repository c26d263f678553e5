# Meldorf-IWF sign-off configuration

include = "signoff/meldorf_iwf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes, the first is the main one
[[mode]]
name = "func_opt10"
sdc = ["constraints/func_opt10.sdc"]

[[mode]]
name = "func_opt7"
sdc = ["constraints/func_opt7.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# pool macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# scan ports exist in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan enable of the inserted clock gates are connected after placement"
