source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# CELL AREA
# Flops are counted at the scan flop's area because every flop becomes one
# after the floorplan. The repeater set's cells are fixed and never repaired,
# so they are counted at their own area, without the growth allowance.
set scan_flop_area 0.3645
set flops 0
set other_cells 0
set other_area 0.0
set macro_area 0.0
set repeaters 0
set repeater_area 0.0
set repeater_pattern [expr {[info exists ::env(REPEATER_CELLS)] ? $::env(REPEATER_CELLS) : ""}]
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {$repeater_pattern ne "" && [string match $repeater_pattern [$inst getName]]} {
    incr repeaters
    set repeater_area [expr {$repeater_area + $area}]
  } elseif {[$master isBlock]} {
    if {[$master getName] eq "rvc_bank"} {
      lappend blocks $inst
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  } else {
    incr other_cells
    set other_area [expr {$other_area + $area}]
  }
}
set average_other [expr {$other_cells ? $other_area / $other_cells : 0.0}]
set cell_area [expr {$flops * $scan_flop_area + $other_cells * $average_other}]
set grown_area [expr {$cell_area * (1.0 + $::env(FLOORPLAN_GROWTH) / 100.0)}]
set free_area [expr {($grown_area + $repeater_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]

# OUTLINE
lassign $::env(FLOORPLAN_MARGINS) margin_left margin_bottom margin_right margin_top
set die_width $::env(FLOORPLAN_DIE_WIDTH)
set core_width [expr {floor(($die_width - $margin_left - $margin_right) / $site_width + 1e-6) * $site_width}]
set margin_right [expr {$die_width - $margin_left - $core_width}]

# A bank fills its free area alone. The top adds its four banks, the channels
# between them and the south strip, and its own logic fills the rest.
set fixed_height 0.0
if {[llength $blocks]} {
  set bank_height [expr {[[[lindex $blocks 0] getMaster] getHeight] / double($dbu)}]
  set fixed_height [expr {[llength $blocks] * $bank_height}]
}
set core_height [expr {$fixed_height + $free_area / $core_width}]
set row_pair [expr {2 * $row_height}]
set core_height [expr {ceil($core_height / $row_pair) * $row_pair}]

# The top's M6 supply straps run in pairs (pdn.tcl: pitch 10.8 um, two
# straps of 0.288 um with 0.096 um between). A pair that lies across a bank's
# pin edge shorted the nets that drop onto the pins, so every pair must keep
# 0.1 um below each pin edge and 0.4 um above it. The core once grew by row
# pairs until the pairs at a fixed offset of 2.7 um cleared the two northern
# edges, which took 2.7 um of height and put the die over its ceiling. The
# pairs' offset is chosen instead, in row pairs from 2.7 um, so that they
# clear all four edges.
set strap_offset 2.7
if {[llength $blocks]} {
  set strap_pitch 10.8
  set pair_height 0.672
  set core_top [expr {$margin_bottom + $core_height}]
  set south_strip $::env(FLOORPLAN_SOUTH_STRIP)
  set channel $::env(FLOORPLAN_CHANNEL)
  set pin_edges [list \
    [expr {$margin_bottom + $south_strip + $bank_height}] \
    [expr {$margin_bottom + $south_strip + 2 * $bank_height + $channel}] \
    [expr {$core_top - 2 * $bank_height - $channel}] \
    [expr {$core_top - $bank_height}]]
  set clear 0
  for {set step 0} {$step < 20} {incr step} {
    set strap_offset [expr {2.7 + $step * $row_pair}]
    set pair_start [expr {$margin_bottom + $strap_offset - 0.144}]
    set clear 1
    foreach edge $pin_edges {
      set phase [expr {fmod($edge - $pair_start + 10 * $strap_pitch, $strap_pitch)}]
      if {$phase < $pair_height + 0.1 || $phase > $strap_pitch - 0.4} {
        set clear 0
      }
    }
    if {$clear} break
  }
  if {!$clear} {
    error "no offset of the M6 strap pairs keeps them off the banks' pin edges"
  }
}
set die_height [expr {$margin_bottom + $core_height + $margin_top}]
set die_area [expr {$die_width * $die_height}]
if {[info exists ::env(FLOORPLAN_DIE_AREA_LIMIT)] && $die_area > $::env(FLOORPLAN_DIE_AREA_LIMIT)} {
  error [format "the outline of %.1f um2 is over the ceiling of %s um2" $die_area $::env(FLOORPLAN_DIE_AREA_LIMIT)]
}

set core_x1 [expr {$margin_left + $core_width}]
set core_y1 [expr {$margin_bottom + $core_height}]

puts [format "OUTLINE flops %d, other cells %d (average %.4f um2), cell area %.1f um2, grown %.1f um2, macros %.1f um2" \
  $flops $other_cells $average_other $cell_area $grown_area $macro_area]
if {$repeaters} {
  puts [format "OUTLINE repeaters %d, %.1f um2" $repeaters $repeater_area]
}
puts [format "OUTLINE die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, M6 strap offset %.3f um" \
  $die_width $die_height $die_area $core_width $core_height $strap_offset]

set outline [open $::env(WORK_HOME)/outline.mk w]
puts $outline [format "# %d flops, %d other cells of %.4f um2 on average, %.1f um2 of macros" \
  $flops $other_cells $average_other $macro_area]
if {$repeaters} {
  puts $outline [format "# %d repeaters, %.1f um2" $repeaters $repeater_area]
}
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "export STRAP_OFFSET = %.3f" $strap_offset]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_left $margin_bottom $core_x1 $core_y1]
close $outline
