include = "signoff/lewis_rvc.limits.toml"
design = "design.json"

[files]
synth = "build/lewis_rvc/synth/lewis_rvc.v"
def = "build/lewis_rvc/final/lewis_rvc.def"
gds = "build/lewis_rvc/final/lewis_rvc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lewis_rvc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewis_rvc.sdc"]

# MACROS
[[macro]]
name = "rvc_bank"
lef = "build/rvc_bank/views/rvc_bank.lef"
gds = "build/rvc_bank/final/rvc_bank.gds"
lib = { slow = "build/rvc_bank/views/rvc_bank_slow.lib", typical = "build/rvc_bank/views/rvc_bank_typical.lib", fast = "build/rvc_bank/views/rvc_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/rvc_fault_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
