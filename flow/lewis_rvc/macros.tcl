source [file dirname [info script]]/geometry.tcl
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / $dbu}]

proc on_grid {value grid} {
  expr {round($value / $grid) * $grid}
}

# BANKS
# Each bank spans the die. The southern pair is mirrored about x, so that
# every bank's pin edge faces the spine or, for the far banks, the channel.
set bank_orientations {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX}
dict for {name orientation} $bank_orientations {
  set bank [$block findInst $name]
  if {$bank eq "NULL"} {
    error "no bank instance $name"
  }
  place_macro -macro_name $name -location [list [expr {[$die xMin] / $dbu}] [on_grid [dict get $bank_bottoms $name] $grid]] \
    -orientation $orientation -exact
  $bank setPlacementStatus LOCKED
}

# WRITEBACK BUFFER
# Nine register files in two rows in the east half of the spine, clear of
# the east port logic. Within a row the files alternate MY (pins east) and R0
# (pins west), so pairs face each other across a gap and backs abut.
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend files [list [$inst getName] $inst]
  }
}
set files [lmap entry [lsort -dictionary -index 0 $files] {lindex $entry 1}]
if {[llength $files] != 9} {
  error "expected 9 register files, found [llength $files]"
}
set file_width [expr {[[[lindex $files 0] getMaster] getWidth] / $dbu}]
set file_height [expr {[[[lindex $files 0] getMaster] getHeight] / $dbu}]
set pin_gap $::env(WB_PIN_GAP)
set back_gap $::env(MACRO_BACK_GAP)
set east_end [expr {[$core xMax] / $dbu - $::env(WB_EAST_CLEARANCE)}]
set rows [list [lrange $files 0 4] [lrange $files 5 8]]
set row_tops [list [expr {$spine_top - $::env(WB_ROW_CLEARANCE)}] \
                   [expr {$spine_bottom + $::env(WB_ROW_CLEARANCE) + $file_height}]]
# Unlike the banks, the files are left to place_macro to set on the tracks.
# Placed exactly, none of their M4 pins had a track, so the router found no
# access point for any of them.
foreach row $rows row_top $row_tops {
  # Rows are laid from the east end, whose file faces east.
  set x $east_end
  set index 0
  foreach file [lreverse $row] {
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    set x [expr {$x - $file_width}]
    place_macro -macro_name [$file getName] -location [list [on_grid $x $grid] [on_grid [expr {$row_top - $file_height}] $grid]] \
      -orientation $orientation
    $file setPlacementStatus LOCKED
    set x [expr {$x - ($index % 2 ? $pin_gap : $back_gap)}]
    incr index
  }
}
