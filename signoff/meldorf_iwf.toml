# Meldorf-IWF sign-off configuration

include = ["signoff/meldorf_iwf.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml", "signoff/crossings.toml"]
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

# The specification budgets the scan ports in scan shift only. In the
# functional modes the chain ends carry nothing, and the SDC gives them half
# of their chain clock's period so that every port stays constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_opt10", "func_opt7"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
