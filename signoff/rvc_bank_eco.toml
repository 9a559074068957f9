# Lewis-RVC bank partition, ECO revision
#
# A configuration cannot override a locked value, so this file restates every
# limit of signoff/rvc_bank.limits.toml instead of including it, with only the
# two limits of the ECO revision tightened: hold uncertainty 10 ps and max
# transition 90 ps on data (clock nets stay at 60 ps).

kind = "block"
kit = "asap7"
cells = 42000                    # twice the planned 21,000 cells of one bank
design = "designs/rvc_bank.json"

[limits]
ir_drop_pct = 1.0                # the bank's share of the 3% static drop per rail; the top has 2.0

[timing]
max_slew_ns = 0.090              # max transition, ECO revision
max_delay_ns = 1.0               # longest bound on an asynchronous input

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
# Added to the power that each view already draws (1.345 pJ per clock edge),
# so every SRAM counts with at least the power that the specification assumes.
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0

# Outline at RTL freeze: the measured 18,421 um2 at 52%, plus the repeater
# set for the traffic that crosses a near bank (about 1,110 strong buffers,
# 356 um2 of cells, 685 um2 at 52%).
[[goal]]
figure = "die_area_um2"
max = 19100

[files]
synth = "build/rvc_bank/synth/rvc_bank.v"
def = "build/rvc_bank_eco/final/rvc_bank.def"
gds = "build/rvc_bank_eco/final/rvc_bank.gds"

# FROZEN
# The ECO starts from the routed base revision and repairs hold and slew
# with sizes and buffers alone.
[frozen]
start = "build/rvc_bank/final/rvc_bank.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO revision tightens hold uncertainty and data slew after the base revision closes, and the RTL, clock tree, macros and pins stay as they are"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rvc_bank_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvc_bank_eco.sdc"]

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
