# Lewis-RVC top level, ECO revision
#
# A configuration cannot override a locked value, so this file restates every
# limit of signoff/lewis_rvc.limits.toml instead of including it, with only the
# two limits of the ECO revision tightened: hold uncertainty 10 ps and max
# transition 90 ps on data (clock nets stay at 60 ps).

kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 cells of the top's own logic
design = "design.json"

# The per-port search of the clock, SDC, constrained and exception checks
# timed out at 60 minutes with the default patience, and takes about 145
# minutes on the base layout.
patience = 10

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% static drop per rail; each bank has 1.0

[timing]
max_slew_ns = 0.090              # max transition, ECO revision
max_delay_ns = 1.0               # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0                 # register port, 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# West edge: mesh stop
[[timing.port]]
name = ["evict_*", "rdreq_*", "rdrsp_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# East edge: link controller
[[timing.port]]
name = ["snp_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# South edge: register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, and every other port while shifting: 40% of the clock's period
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

# Every port: the neighbours' driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# No power.macro_mw: each register file's view already draws 1.345 pJ per
# clock edge on each of its two clocks, 5.4 mW at 1 GHz, above the 2 mW that
# the specification assumes. The banks count with their own runs' power.

[[goal]]
figure = "bench_line_rate_pct"   # FIGURE line_rate_pct: requests that move a line per 100 cycles, steady state
min = 100

[[goal]]
figure = "bench_read_hit_cycles" # FIGURE read_hit_cycles: request transfer to response transfer, uncontended
max = 11

# Outline at RTL freeze: four banks of at most 19,100 um2 and the top's own
# cells and register files at 50% (about 19,750 um2), with the rounding of
# rows and sites.
[[goal]]
figure = "die_area_um2"
max = 96400

[files]
synth = "build/lewis_rvc/synth/lewis_rvc.v"
def = "build/lewis_rvc_eco/final/lewis_rvc.def"
gds = "build/lewis_rvc_eco/final/lewis_rvc.gds"

# FROZEN
# The ECO starts from the routed base revision and repairs hold and slew
# with sizes and buffers alone, reading the banks as the bank ECO left them.
[frozen]
start = "build/lewis_rvc/final/lewis_rvc.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO revision tightens hold uncertainty and data slew after the base revision closes, and the RTL, clock tree, macros and pins stay as they are"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lewis_rvc_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewis_rvc_eco.sdc"]

# MACROS
[[macro]]
name = "rvc_bank"
lef = "build/rvc_bank_eco/views/rvc_bank.lef"
gds = "build/rvc_bank_eco/final/rvc_bank.gds"
lib = { slow = "build/rvc_bank_eco/views/rvc_bank_slow.lib", typical = "build/rvc_bank_eco/views/rvc_bank_typical.lib", fast = "build/rvc_bank_eco/views/rvc_bank_fast.lib" }
report = "build/signoff/rvc_bank_eco/report.json"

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

# ALLOWED
[[allow]]
what = "unread_input"
names = ["evict_hdr[45]", "evict_hdr[46]", "evict_hdr[47]", "evict_hdr[48]", "evict_hdr[49]", "evict_hdr[50]", "evict_hdr[51]", "evict_hdr[52]", "evict_hdr[53]", "evict_hdr[54]", "evict_hdr[55]", "evict_hdr[56]", "evict_hdr[57]", "evict_hdr[58]", "evict_hdr[59]", "evict_hdr[60]", "evict_hdr[61]", "evict_hdr[62]", "evict_hdr[63]", "rdreq_hdr[40]", "rdreq_hdr[41]", "rdreq_hdr[42]", "rdreq_hdr[43]", "rdreq_hdr[44]", "rdreq_hdr[45]", "rdreq_hdr[46]", "rdreq_hdr[47]", "rdreq_hdr[56]", "rdreq_hdr[57]", "rdreq_hdr[58]", "rdreq_hdr[59]", "rdreq_hdr[60]", "rdreq_hdr[61]", "rdreq_hdr[62]", "rdreq_hdr[63]", "snp_hdr[40]", "snp_hdr[41]", "snp_hdr[42]", "snp_hdr[43]", "snp_hdr[44]", "snp_hdr[45]", "snp_hdr[46]", "snp_hdr[47]", "snp_hdr[56]", "snp_hdr[57]", "snp_hdr[58]", "snp_hdr[59]", "snp_hdr[60]", "snp_hdr[61]", "snp_hdr[62]", "snp_hdr[63]"]
reason = "an eviction header carries only line, home, state and dirty, a read or snoop header only line and identifier, and register addresses are word aligned, so the other bits are ignored as the header format says"

[[allow]]
what = "constant_output"
names = ["rdrsp_hdr[45]", "rdrsp_hdr[46]", "rdrsp_hdr[47]", "rdrsp_hdr[58]", "rdrsp_hdr[59]", "rdrsp_hdr[60]", "rdrsp_hdr[61]", "rdrsp_hdr[62]", "rdrsp_hdr[63]", "wb_hdr[45]", "wb_hdr[46]", "wb_hdr[47]", "wb_hdr[59]", "wb_hdr[60]", "wb_hdr[61]", "wb_hdr[62]", "wb_hdr[63]"]
reason = "the header format fixes the spare bits at zero, and a read response never carries the kind bit"

# CROSSINGS
# The register port crosses by a four-phase request and acknowledge, each
# into a two-flop synchronizer, with address, write data and read data held
# stable while a request is outstanding. Both resets enter through reset
# synchronizers; only the functional mode is searched.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge", "u_register_port.request"]
reason = "request and acknowledge of the four-phase register port handshake"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_cross_reset.rst_n", "u_cross_reset.stage", "u_port_reset.rst_n", "u_port_reset.stage"]
modes = ["func"]
reason = "the register-port reset enters through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.rst_n", "u_core_reset.stage", "u_port_core_reset.rst_n", "u_port_core_reset.stage"]
modes = ["func"]
reason = "the core reset enters through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_address", "u_register_port.hold_wdata", "u_register_port.hold_write"]
reason = "held stable from before the request rises until the acknowledge has been seen, and used in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.rdata_hold"]
reason = "read data held stable in the core from before the acknowledge rises until the request falls, and taken on reg_clk only after the synchronized acknowledge"

# SCAN
# The top's chains run through the banks' chains. The RTL ties the banks'
# scan inputs low, and the stitched netlist drives them from the chains, so
# they are held low for the comparison, where scan_en is 0 and a bank ignores
# them. The same holds for the repeater inputs that carry scan nets: the far
# banks' scan inputs at the near banks, and the ends of chains 0 to 7 at
# u_bank2, which reach scan_out through the repeaters.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0, "u_bank1/thru_away_in[336]" = 0, "u_bank1/thru_away_in[337]" = 0, "u_bank2/thru_away_in[336]" = 0, "u_bank2/thru_away_in[337]" = 0, "u_bank2/thru_away_in[371]" = 0, "u_bank2/thru_away_in[372]" = 0, "u_bank2/thru_away_in[373]" = 0, "u_bank2/thru_away_in[374]" = 0, "u_bank2/thru_away_in[375]" = 0, "u_bank2/thru_away_in[376]" = 0, "u_bank2/thru_away_in[377]" = 0, "u_bank2/thru_away_in[378]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
