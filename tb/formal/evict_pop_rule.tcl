# Proves on the top's RTL that the eviction buffer is popped only while its
# head is valid (u_west.u_evict_buffer: pop implies head_valid), in every
# state: the registers' values are left free (one step from an unknown
# state), and the banks, the memories and the two kit cells are black boxes
# whose outputs are free as well. The properties in skid_buffer_count.sv
# take this as the buffer's pop rule.
#
# Run from the project's root: yosys -c tb/formal/evict_pop_rule.tcl
# ROUTER_FILE, if set, is read in place of rtl/top/rvc_router.sv (the failing
# case of make mutant-proofs-fails).
package require json

set input [open design.json]
set design [json::json2dict [read $input]]
close $input
set files {}
foreach file [dict get $design files] {
  if {$file eq "rtl/top/rvc_router.sv" && [info exists ::env(ROUTER_FILE)]} {
    set file $::env(ROUTER_FILE)
  }
  lappend files $file
}
set macros {rvc_bank fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set models {tb/rvc_fault_pkg.sv models/fakeram_256x128.sv models/fakeram_256x64.sv
  models/fakeram7_128x64.sv models/fakeregfile_64x64.sv}
set black_boxes {}
foreach module [concat $macros {ICGx1_ASAP7_75t_R BUFx16f_ASAP7_75t_R}] {
  lappend black_boxes --blackboxed-module $module
}

yosys read_slang --ignore-assertions {*}$black_boxes --top [dict get $design top] \
  tb/formal/kit_cells.sv {*}$models {*}$files
yosys hierarchy -top [dict get $design top]
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys select -assert-count 1 w:u_west.u_evict_buffer.pop
yosys select -assert-count 1 w:u_west.u_evict_buffer.head_valid
yosys sat -seq 1 -ignore_unknown_cells -verify \
  -set u_west.u_evict_buffer.head_valid 0 -prove u_west.u_evict_buffer.pop 0
