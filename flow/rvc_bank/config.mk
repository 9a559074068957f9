PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/rvc_bank
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = rvc_bank
export PLATFORM = asap7

# SOURCES AND CONSTRAINTS
# Packages come first.
COMMON_PACKAGES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*_pkg.sv))
export VERILOG_FILES = $(COMMON_PACKAGES) \
                       $(filter-out $(COMMON_PACKAGES),$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rvc_bank.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES
# Three thresholds at both corners. LVT comes first, so taps, ties and fill
# are LVT cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin. The platform's weak cells, scan flops and clock
# gates stay barred, and the hold buffers are freed only for hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# FLOORPLAN
# The outline is derived from the synthesized netlist (outline.tcl), and may
# not pass the locked ceiling of the die area.
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_DIE_AREA_LIMIT = 19100

# The allowance for repair and the clock tree is measured. Placed with 15%,
# the bank's cells came to 23% over the synthesized estimate and filled
# 53.1% of its free core. Routed with 30%, they came to about 38% over it
# (52.8% of the free core), most of the rest being hold buffers at the SRAM
# inputs. With 34% and the scan chains stitched they filled 52.3%, so the
# allowance is 38%.
export FLOORPLAN_GROWTH = 38
export FLOORPLAN_DIE_WIDTH = 124.956
export FLOORPLAN_MARGINS = 0.54 1.08 0.54 0.54
-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_LAYERS = M3 M5
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_BACK_GAP = 0.9

# M3 and M5 give about 48 upright tracks per um. The shared gaps face 534
# and 682 SRAM pins and the east gap 267, so a 7 um east gap leaves each of
# the three at about 80% of its tracks at the mouth.
export MACRO_MIN_GAP = 7
export MACRO_STACK_GAP = 0.096
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# REPEATER SET
# One fixed BUFx16f a bit under its two pins, in a band of whole rows below
# the macro columns (repeaters.tcl), placed before global placement. Three
# rows of pins share the band's depth.
export REPEATER_CELLS = *.u_repeater
export REPEATER_PORTS = thru_*
export REPEATER_PIN_LAYER = M5
export REPEATER_PIN_ROWS = 3
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/repeaters.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62

# SCAN
# Two chains on clk, stitched by location after global placement. The bank's
# flops are split into a west and an east half, one for each chain.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 0 clk, 1 clk
export SCAN_GROUP_AXIS = x
export SCAN_ROW_PITCH = 4.32
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# CLOCK TREE AND REPAIR
# Clock wires are estimated on M5, where the tree is routed. The SRAMs' clock
# pins join the register tree after it is built, on a branch of a repeater, a
# trunk and a buffer beside each pin.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl
export SRAM_MASTERS = $(MACRO_MASTERS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/detach_sram_clocks.tcl
export SRAM_FEED_CELL = BUFx16f_ASAP7_75t_R
export SRAM_TRUNK_CELL = BUFx24_ASAP7_75t_R
export SRAM_BUFFER_CELL = BUFx8_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0

# Hold is repaired 15 ps past the base 5 ps of uncertainty. That leaves the
# ECO's 10 ps at the SRAM inputs met without touching them, and covers the
# few ps that flat timing across both levels loses against the bank alone.
export HOLD_SLACK_MARGIN = 15

# ROUTING
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# VIEWS
# The abstract gives each supply strap as touching pieces of a quarter of
# the strap pitch (write_views.tcl).
export VIEW_SUPPLY_PIECE = 2.7
