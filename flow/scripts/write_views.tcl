# LIBRARIES
# One corner a session, or the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The driving cells of the constraints stay out of the model's arcs.
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The views are taken from the routed bank with its tree propagated, so that
# they carry its insertion delay (min_clock_tree_path, max_clock_tree_path)
# and the top's tree can reach each bank's pin that much early.
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# SUPPLY PIN PIECES
# Each supply strap is written as a row of touching pieces of about
# VIEW_SUPPLY_PIECE um, so that the top's drop analysis takes the block's
# current all along the strap instead of at its middle.
if {$corner eq "slow" && [info exists ::env(VIEW_SUPPLY_PIECE)]} {
  set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  set piece [expr {round($::env(VIEW_SUPPLY_PIECE) * 1000)}]
  set input [open $lef_file]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set output [list [lindex $lines 0] \
    "# supply pins cut into pieces of $::env(VIEW_SUPPLY_PIECE) um by flow/scripts/write_views.tcl"]
  set pin ""
  set supply 0
  set straps 0
  set pieces 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set supply 0
    }
    if {!$supply || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend output $line
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}] x0 y0 x1 y1
    set count [expr {max(1, round(double($y1 - $y0) / $piece))}]
    if {$y1 - $y0 <= $x1 - $x0 || $count == 1} {
      lappend output $line
      continue
    }
    incr straps
    for {set index 0} {$index < $count} {incr index} {
      set low [expr {$y0 + round(double($y1 - $y0) * $index / $count)}]
      set high [expr {$y0 + round(double($y1 - $y0) * ($index + 1) / $count)}]
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
        [expr {$x0 / 1000.0}] [expr {$low / 1000.0}] [expr {$x1 / 1000.0}] [expr {$high / 1000.0}]]
      incr pieces
    }
  }
  set result [open $lef_file w]
  puts $result [join $output "\n"]
  close $result
  puts "Cut $straps supply straps of $lef_file into $pieces pieces"
}
