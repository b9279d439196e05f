# Caserta-UMVE sign-off configuration
include = "signoff/umve.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/umve.v"
def = "build/flow/final/umve.def"
gds = "build/flow/final/umve.gds"

[[mode]]
name = "func"
sdc = ["constraints/umve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umve_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# The specification's port budgets name no driver or load for the clock, reset and scan ports, nor
# for any port in scan shift. Every port gets the same driver and load as the functional interfaces.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
