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
# Every macro's y is a whole number of M4 pitches, which keeps its M4 pins on
# the M4 tracks. Macros of one column stand MACRO_STACK_GAP apart, because
# the upper macro's lowest pin lies 48 nm above its edge and a wire to it
# breaks the 72 nm spacing to the wide M4 obstruction of an abutting macro.
proc on_grid {value grid} {
  expr {round($value / $grid) * $grid}
}
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set stack_gap $::env(MACRO_STACK_GAP)
set x $core_left
set top [expr {floor([$core yMax] / double($dbu) / $m4_pitch + 1e-6) * $m4_pitch}]
set column_boxes {}
foreach column $columns width $column_widths gap $gaps_after {
  set orientation [lindex $column 0]
  set y [expr {$top + $stack_gap}]
  foreach inst [lrange $column 1 end] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {floor(($y - $stack_gap - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list [on_grid $x $grid] [on_grid $y $grid]] \
      -orientation $orientation -exact -allow_overlap
    $inst setPlacementStatus LOCKED
  }
  lappend column_boxes [list [on_grid $x $grid] [on_grid $y $grid] [on_grid [expr {$x + $width}] $grid]]
  set x [expr {$x + $width + $gap}]
}
puts "Macro gaps: [lmap gap $gaps {format %.2f $gap}] um"

# PIN GAPS
# Every net of an SRAM pin leaves its gap through the mouth on M3 and M5, and
# the gaps are sized for those nets alone. Soft blockages keep the global
# placer's logic out of them. Hold and clock buffers that belong beside the
# SRAM pins are still legalized into the gap rows.
set core_right [expr {[$core xMax] / double($dbu)}]
set pin_gaps [list \
  [list [lindex $column_boxes 0] [lindex $column_boxes 1]] \
  [list [lindex $column_boxes 2] [lindex $column_boxes 3]] \
  [list [lindex $column_boxes 4] [list $core_right 0.0 $core_right]]]
foreach pair $pin_gaps {
  lassign $pair west east
  set x0 [lindex $west 2]
  set x1 [lindex $east 0]
  set y0 [expr {max([lindex $west 1], [lindex $east 1])}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [$core yMax]]
  $blockage setSoft
  puts [format "Soft blockage over the pin gap from %.3f to %.3f um, above %.3f um" $x0 $x1 $y0]
}
