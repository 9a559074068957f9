PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/lewis_rvc
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
BANK_VIEWS := $(PROJECT_DIR)/build/rvc_bank/views

export DESIGN_NAME = lewis_rvc
export PLATFORM = asap7

# SOURCES AND CONSTRAINTS
# The banks are hardened, so the top reads their views instead of their RTL.
COMMON_PACKAGES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*_pkg.sv))
export VERILOG_FILES = $(COMMON_PACKAGES) \
                       $(filter-out $(COMMON_PACKAGES),$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/lewis_rvc.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_MASTERS = fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(BANK_VIEWS)/rvc_bank.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/rvc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/rvc_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/rvc_bank_typical.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rvc_bank/final/rvc_bank.gds

# DFFHQx4 has no scan twin. The platform's weak cells, scan flops and clock
# gates stay barred, and the hold buffers are freed only for hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# FLOORPLAN
# The outline is derived from the synthesized netlist and the banks' size
# (outline.tcl). South to north: a strip for the clock root, reset and
# register port, u_bank3, a channel, u_bank2, the spine, u_bank1, a channel
# and u_bank0.
export FLOORPLAN_UTILIZATION = 50

# The top's allowance for repair and the clock tree is measured, not the 15%
# of the first estimate. Placed, its cells came to 50% over the synthesized
# estimate: port buffers, and repeaters that timing-driven placement puts on
# the far banks' buses and the long spine nets. The clock tree and hold
# buffers are expected to add about 6% more. With 15% the spine ran out of
# room, and its logic spilled into the channels. Routed with 56% and the
# chains stitched, the 13-entry top filled 52.3% of the core that the banks
# leave, so the allowance was raised to 63%. With it the top of run
# top-chain-aim filled 50.003%, 0.55 um2 of cells over the plan's 50%, and
# 63.5% added the row pair that the layout of record has. The allowance is
# now 62.5%, which keeps that outline (770.04 um of core) for the netlist
# with the read-behind-snoop compare and the registers' reset copy; 63.5%
# adds two row pairs and puts the die over its ceiling.
export FLOORPLAN_GROWTH = 62.5
export FLOORPLAN_DIE_WIDTH = 124.956
export FLOORPLAN_MARGINS = 0 0.54 0 0.54
export FLOORPLAN_SOUTH_STRIP = 6
export FLOORPLAN_CHANNEL = 8
export FLOORPLAN_DIE_AREA_LIMIT = 96400
-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_BACK_GAP = 0.9
export WB_PIN_GAP = 6
export WB_ROW_CLEARANCE = 2
export WB_EAST_CLEARANCE = 12
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
# Every flop on reg_clk is fenced in the middle of the south strip, between
# x = 32 and 93 um (south_strip.tcl), with the logic that serves it alone and
# the buffers of the south edge's ports. The reset synchronizers on clk stay
# in the spine: four clk flops in the strip, alone across u_bank3 from the
# rest of clk, had the tree builder build the whole tree for 1.6 times its
# slew limits, as the far banks' clock pins did. The two channels between
# the banks get soft blockages, so that only the channel repeaters, the
# crossing cells and the tree stand there.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/pre_global_place.tcl
export SOUTH_STRIP_DOMAINS = reg_clk
export SOUTH_STRIP_FENCE = 32 93
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# SCAN
# Chains 0 to 7 on clk each pass through one bank chain, and chain 8 holds
# the reg_clk flops. The top's flops are cut into bands from south to north,
# so that the chains through the northern banks take the northern flops.
# The reset synchronizers' flops have an asynchronous reset, which no scan
# flop has, and stay off the chains.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/channel_repeaters.tcl
export SCAN_CHAINS = 0 clk u_bank0 0, 1 clk u_bank0 1, 2 clk u_bank1 0, 3 clk u_bank1 1, \
                     4 clk u_bank2 0, 5 clk u_bank2 1, 6 clk u_bank3 0, 7 clk u_bank3 1, \
                     8 reg_clk
export SCAN_BLOCK_REPORT = $(PROJECT_DIR)/build/rvc_bank/reports/asap7/rvc_bank/base/scan_chains.rpt
# Chains 0 to 7 reach the spine from the south edge through the repeaters of
# u_bank3 and u_bank2, and the far banks' chains through their near bank's.
# Each entry names the repeater pin that stands in for a scan port or for a
# far bank's scan pin (the bit positions are the repeater set's fields).
export SCAN_STAND_INS = scan_in[0] u_bank2/thru_toward_out[701], \
                        scan_in[1] u_bank2/thru_toward_out[702], \
                        scan_in[2] u_bank2/thru_toward_out[703], \
                        scan_in[3] u_bank2/thru_toward_out[704], \
                        scan_in[4] u_bank2/thru_toward_out[705], \
                        scan_in[5] u_bank2/thru_toward_out[706], \
                        scan_in[6] u_bank2/thru_toward_out[707], \
                        scan_in[7] u_bank2/thru_toward_out[708], \
                        scan_out[0] u_bank2/thru_away_in[371], \
                        scan_out[1] u_bank2/thru_away_in[372], \
                        scan_out[2] u_bank2/thru_away_in[373], \
                        scan_out[3] u_bank2/thru_away_in[374], \
                        scan_out[4] u_bank2/thru_away_in[375], \
                        scan_out[5] u_bank2/thru_away_in[376], \
                        scan_out[6] u_bank2/thru_away_in[377], \
                        scan_out[7] u_bank2/thru_away_in[378], \
                        u_bank0/scan_in[0] u_bank1/thru_away_in[336], \
                        u_bank0/scan_out[0] u_bank1/thru_toward_out[657], \
                        u_bank0/scan_in[1] u_bank1/thru_away_in[337], \
                        u_bank0/scan_out[1] u_bank1/thru_toward_out[658], \
                        u_bank3/scan_in[0] u_bank2/thru_away_in[336], \
                        u_bank3/scan_out[0] u_bank2/thru_toward_out[657], \
                        u_bank3/scan_in[1] u_bank2/thru_away_in[337], \
                        u_bank3/scan_out[1] u_bank2/thru_toward_out[658]
export SCAN_EXCLUDED = *_reset.stage* *_reset.rst_n*
export SCAN_SYNC_FIRST = *_sync.stage*
export SCAN_GROUP_AXIS = y
export SCAN_ROW_PITCH = 4.32
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# CHANNEL REPEATERS
# One strong buffer in the channel on every net between two banks. The far
# bank's own output drivers are sized for a short pin load, and the piece on
# from the channel over the next bank is about 95 um of M7.
export CHANNEL_REPEATER_CELL = BUFx12f_ASAP7_75t_R

# Tied repeater inputs that lie side by side share one tie cell. A group of
# 32 spans about 1.5 um of the band.
export TIE_GROUP_SIZE = 32

# CLOCK TREE AND REPAIR
# The banks' views give the tree each bank's insertion delay, so their clock
# pins are reached that much early. The register files' clock pins leave the
# clock net before the tree and join the register tree after it.
export SRAM_MASTERS = $(MACRO_MASTERS)
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/pre_detail_route.tcl
export SRAM_TRUNK_CELL = BUFx16f_ASAP7_75t_R
export SRAM_BUFFER_CELL = BUFx8_ASAP7_75t_R

# The far banks' clock pins are left out of the tree and hang on it after
# it is built, each on a branch of its own (post_cts.tcl). A branch across a
# near bank took 130 to 150 ps at SS, so it is fed FAR_BANK_BRANCH_SLACK
# ahead of the pin's aim where the tree allows, and the bank's delay makes up
# the rest, with up to BANK_DELAY_LIMIT cells, since a pin on the trunk in
# the south channel is reached about 280 ps early.
export FAR_BANKS = u_bank0 u_bank3
export FAR_BANK_BRANCH_SLACK = 130
export BANK_DELAY_LIMIT = 24

# Clock repeater bits in use, the repeater half way up the spine on the
# branch to u_bank0, and the cells that delay the rest of the spine's tree
# behind that branch.
export CLOCK_BIT_BANKS = u_bank3 u_bank2 u_bank1
export SPINE_REPEATER_CELL = BUFx16f_ASAP7_75t_R
export BANK_TAP_CELLS = BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# CONTROL NETS ACROSS THE BANKS
# The scan enable and the two reset inputs, from the south edge to their
# synchronizers in the spine, cross each bank as one straight piece from a
# strong driver to a small receiver (crossings.tcl). The clock trunk and the
# branch to u_bank0 cross u_bank3, u_bank2 and u_bank1 through the banks'
# clock repeater bits, as the RTL connects them.
export CROSSING_SOURCES = scan_en rst_n reg_rst_n
export CROSSING_DRIVER_CELL = BUFx24_ASAP7_75t_R
export CROSSING_RECEIVER_CELL = BUFx8_ASAP7_75t_R
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_R
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# Mean clock arrival at the bank's flops behind its clock pin, measured on the
# routed bank at SS and FF. The tree balances the pins by the SRAMs' later
# path, so each pin is delayed after the tree until its flops meet the top's,
# weighed by the inter-level skew bounds that the Makefile passes on.
export BANK_FLOP_LATENCY_SLOW = 229
export BANK_FLOP_LATENCY_FAST = 101
export BANK_DELAY_CELL = BUFx4_ASAP7_75t_R

# The chains are chosen on placement estimates. On the routed top of run
# top-port-buffers each bank's flops came later against the top's flops
# than those estimates said, by the figures below (ps at SS and FF), and
# u_bank3 ended 0.8 ps over the bound at FF. The chains now aim that much
# early.
export BANK_ROUTED_LATE = u_bank0 4.3 6.3 u_bank1 16.1 14.5 u_bank2 16.8 15.3 u_bank3 34.8 26.1

# Slew on estimated wires above which a tree buffer is raised one size, 10 ps
# under the limit. In run top-hold-closure the routed leaves, read on the
# extraction that sign-off uses, came out no slower than estimated after the
# tree (1,436 clock pins over 60 ps against 1,727).
export CLOCK_SIZING_SLEW = 50
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# Setup repair after the tree takes out no buffers. One that did was taken
# back whole, as it ended 263 ps short on the reset inputs' bound, which
# crosses two banks, when timed in full. Without the move it closed setup.
# At global route the repair keeps all its moves (hold_repair.tcl).
export POST_CTS_SETUP_SEQUENCE = size,buffer,swap,vt_swap,remap
