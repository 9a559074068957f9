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

# PORT BUDGETS
# The first boundary budget of the partition: the spine hands over 550 ps
# after the clock and takes responses 550 ps before the next edge.
[[timing.port]]
name = ["cmd_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["rsp_*", "pres_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# The repeater set: one buffer between two pieces of the top's wire, with
# the far bank's own budget at the far side. The early input bound is the
# top's shortest piece, 60 um of M7 behind a BUFx16f. A thru input is driven
# by a BUFx8 with that wire's capacitance, which bounds the slew that the
# top delivers, and a thru output drives about 95 um of M7 and the next
# repeater.
[[timing.port]]
name = ["thru_away_in*", "thru_clock_in"]
modes = ["func"]
input_ns = [0.020, 0.250]

[[timing.port]]
name = ["thru_away_out*", "thru_clock_out"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["thru_toward_in*"]
modes = ["func"]
input_ns = [0.020, 0.550]

[[timing.port]]
name = ["thru_toward_out*"]
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["thru_away_in*", "thru_toward_in*", "thru_clock_in"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["thru_away_out*", "thru_toward_out*", "thru_clock_out"]
load_ff = 24.6

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port of the bank's own logic has the specification's driver and
# load.
[[timing.port]]
name = ["clk", "rst_n", "cmd_*", "rsp_*", "pres_*", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# The top's bench, which tests the bank where it stands, also needs the
# writeback buffer's register file.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ALLOWED
[[allow]]
what = "constant_output"
names = ["rsp_hdr[45]", "rsp_hdr[46]", "rsp_hdr[47]", "rsp_hdr[48]", "rsp_hdr[49]", "rsp_hdr[50]", "rsp_hdr[51]", "rsp_hdr[52]", "rsp_hdr[53]", "rsp_hdr[54]", "rsp_hdr[55]", "rsp_hdr[58]", "rsp_hdr[59]", "rsp_hdr[60]", "rsp_hdr[61]", "rsp_hdr[62]", "rsp_hdr[63]"]
reason = "a bank response never carries the header's identifier, kind or spare bits, which the header format fixes at zero"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# BANK BENCH
[[extra_bench]]
top = "rvc_bank_tb"
files = ["tb/rvc_fault_pkg.sv", "tb/rvc_bank_ref_pkg.sv", "tb/rvc_bank_tb.sv"]
plusargs = ["+test=pairs", "+test=tag_ecc", "+test=posted", "+test=thru", "+test=random +seed=1", "+test=random +seed=2"]
