set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set bank_master [[ord::get_db] findMaster rvc_bank]
set bank_height [expr {[$bank_master getHeight] / $dbu}]
set bank_width [expr {[$bank_master getWidth] / $dbu}]

# STRIP FROM SOUTH TO NORTH
# The south strip, u_bank3, a channel, u_bank2, the spine, u_bank1, a channel
# and u_bank0. The spine takes whatever height the outline leaves.
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set bank_bottoms [dict create]
dict set bank_bottoms u_bank3 [expr {$core_bottom + $::env(FLOORPLAN_SOUTH_STRIP)}]
dict set bank_bottoms u_bank2 [expr {[dict get $bank_bottoms u_bank3] + $bank_height + $::env(FLOORPLAN_CHANNEL)}]
dict set bank_bottoms u_bank0 [expr {$core_top - $bank_height}]
dict set bank_bottoms u_bank1 [expr {[dict get $bank_bottoms u_bank0] - $::env(FLOORPLAN_CHANNEL) - $bank_height}]
set spine_bottom [expr {[dict get $bank_bottoms u_bank2] + $bank_height}]
set spine_top [dict get $bank_bottoms u_bank1]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
if {$spine_top <= $spine_bottom} {
  error "the outline leaves no spine between u_bank2 and u_bank1"
}

# Heights where the top owns M4 at the die edge: everything but the banks.
set top_bands [list \
  [list $core_bottom [dict get $bank_bottoms u_bank3]] \
  [list [expr {[dict get $bank_bottoms u_bank3] + $bank_height}] [dict get $bank_bottoms u_bank2]] \
  [list $spine_bottom $spine_top] \
  [list [expr {[dict get $bank_bottoms u_bank1] + $bank_height}] [dict get $bank_bottoms u_bank0]]]
