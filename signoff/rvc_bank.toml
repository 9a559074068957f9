include = "signoff/rvc_bank.limits.toml"
design = "designs/rvc_bank.json"

[files]
synth = "build/rvc_bank/synth/rvc_bank.v"
def = "build/rvc_bank/final/rvc_bank.def"
gds = "build/rvc_bank/final/rvc_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rvc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvc_bank.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/rvc_fault_pkg.sv", "models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
