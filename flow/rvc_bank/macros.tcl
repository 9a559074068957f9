set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# COLUMNS
# Four data macros and, in the middle, one column that stacks the check-bit
# macro over both tag macros. The tag macros sit lowest, nearest the compare
# and way-select logic. Columns alternate between MY (pins east) and R0 (pins
# west), so pin edges face each other across shared gaps and backs abut.
set data [macros_of $block fakeram_256x128]
set check [macros_of $block fakeram_256x64]
set tags [macros_of $block fakeram7_128x64]
if {[llength $data] != 4 || [llength $check] != 1 || [llength $tags] != 2} {
  error "expected 4 data, 1 check and 2 tag macros, found [llength $data], [llength $check] and [llength $tags]"
}
set columns [list \
  [list MY [lindex $data 0]] \
  [list R0 [lindex $data 1]] \
  [list MY {*}$check [lindex $tags 1] [lindex $tags 0]] \
  [list R0 [lindex $data 2]] \
  [list MY [lindex $data 3]]]

# GAPS
# The width left beside the columns and the two abutting backs is shared out
# in proportion to the pins that face each gap: between columns 0 and 1,
# between 2 and 3, and between column 4 and the east edge.
set back_gap $::env(MACRO_BACK_GAP)
set column_widths {}
set column_pins {}
foreach column $columns {
  set width 0.0
  set pins 0
  foreach inst [lrange $column 1 end] {
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
    incr pins [signal_pins $inst]
  }
  lappend column_widths $width
  lappend column_pins $pins
}
set gap_pins [list \
  [expr {[lindex $column_pins 0] + [lindex $column_pins 1]}] \
  [expr {[lindex $column_pins 2] + [lindex $column_pins 3]}] \
  [lindex $column_pins 4]]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set spare [expr {$core_width - [tcl::mathop::+ {*}$column_widths] - 2 * $back_gap}]
set pin_total [tcl::mathop::+ {*}$gap_pins]
set gaps [lmap pins $gap_pins {expr {$spare * $pins / double($pin_total)}}]

# A gap narrower than MACRO_MIN_GAP would leave its rows too short to keep,
# so it is widened and the others give up that width in proportion.
set narrow [expr {$::env(MACRO_MIN_GAP) - [lindex $gaps 2]}]
if {$narrow > 0} {
  set wide_pins [expr {[lindex $gap_pins 0] + [lindex $gap_pins 1]}]
  set gaps [list \
    [expr {[lindex $gaps 0] - $narrow * [lindex $gap_pins 0] / double($wide_pins)}] \
    [expr {[lindex $gaps 1] - $narrow * [lindex $gap_pins 1] / double($wide_pins)}] \
    $::env(MACRO_MIN_GAP)]
}
set gaps_after [list [lindex $gaps 0] $back_gap [lindex $gaps 1] $back_gap [lindex $gaps 2]]

# PLACEMENT
# Columns hang from the core's north edge, each on the manufacturing grid.
# Macros of one column abut, which the placer would count as an overlap.
proc on_grid {value grid} {
  expr {round($value / $grid) * $grid}
}
set x $core_left
set top [expr {[$core yMax] / double($dbu)}]
foreach column $columns width $column_widths gap $gaps_after {
  set orientation [lindex $column 0]
  set y $top
  foreach inst [lrange $column 1 end] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    place_macro -macro_name [$inst getName] -location [list [on_grid $x $grid] [on_grid $y $grid]] \
      -orientation $orientation -exact -allow_overlap
    $inst setPlacementStatus LOCKED
  }
  set x [expr {$x + $width + $gap}]
}
puts "Macro gaps: [lmap gap $gaps {format %.2f $gap}] um"
