read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# A test case edits the layout before the checks.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set level $::env(DESIGN_NAME)
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# The targets of the specification for each level.
set targets {
  rvc_bank  {utilization 52 top_layer M5}
  lewis_rvc {utilization 50 top_layer M7}
}
set target [dict get $targets $level]

# FLOW SETTINGS
report [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] \
  "routing layers end at $::env(MAX_ROUTING_LAYER), target [dict get $target top_layer]"
report [expr {$::env(FLOORPLAN_UTILIZATION) == [dict get $target utilization]}] \
  "outline utilization $::env(FLOORPLAN_UTILIZATION)%, target [dict get $target utilization]%"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] "no pin above [dict get $target top_layer] ([llength $high_pins] found)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
report [expr {$high_wires == 0}] "no supply wire above [dict get $target top_layer] ($high_wires found)"

# CELLS AND MACROS
set macros {}
set blocks {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq "rvc_bank"} {
      lappend blocks $inst
      set block_area [expr {$block_area + $area}]
    } else {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN} [$master getName]]} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp {^SDFH} [$master getName]]} {
    incr scan_flops
  }
}

# UTILIZATION
# Cells, taps and macros over the core. The top counts its own logic and
# register files over the core that the banks leave free.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $block_area}]
set utilization [expr {$free_area > 0 ? 100.0 * ($cell_area + $macro_area) / $free_area : 1000.0}]
report [expr {$utilization <= [dict get $target utilization]}] \
  [format "utilization %.1f%%, target %d%% at most" $utilization [dict get $target utilization]]

# SCAN
report [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops left [lrange $plain_flops 0 4]"

# MACRO LEGALITY
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst [concat $macros $blocks] {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
}
foreach first [concat $macros $blocks] {
  foreach second [concat $macros $blocks] {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName]/[$second getName]"
    }
  }
}
report [expr {[llength $illegal] == 0}] "macros fixed, on the grid, inside the die and apart ([llength $illegal] faults: [lrange $illegal 0 3])"

# KEEP-OUTS
# No cell may lie in a macro's halo, which the rows leave free.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
report [expr {$halo_x > 0 && $halo_y > 0}] "macro halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
set intruders {}
foreach macro [concat $macros $blocks] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
report [expr {[llength $intruders] == 0}] "no cell in a macro halo ([llength $intruders] found: [lrange $intruders 0 2])"

# PINS
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

# Pins of each bus, in bit order: {bus {bit {x0 y0 x1 y1 layer}}}.
set buses [dict create]
set scalars [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    report 0 "pin [$bterm getName] is placed"
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict set buses $bus $bit [pin_box $bterm]
  } else {
    dict set scalars [$bterm getName] [pin_box $bterm]
  }
}

proc pins_matching {pattern} {
  global buses scalars
  set found {}
  dict for {bus bits} $buses {
    if {[string match $pattern $bus]} {
      dict for {bit box} $bits { lappend found "$bus\[$bit\]" $box }
    }
  }
  dict for {name box} $scalars {
    if {[string match $pattern $name]} { lappend found $name $box }
  }
  return $found
}

proc on_side {box side} {
  global die
  lassign $box x0 y0 x1 y1
  switch $side {
    south { expr {$y0 == [$die yMin]} }
    north { expr {$y1 == [$die yMax]} }
    west { expr {$x0 == [$die xMin]} }
    east { expr {$x1 == [$die xMax]} }
  }
}

proc check_side {pattern side layers} {
  set wrong {}
  foreach {name box} [pins_matching $pattern] {
    if {![on_side $box $side] || [lindex $box 4] ni $layers} {
      lappend wrong $name
    }
  }
  report [expr {[llength $wrong] == 0}] "$pattern pins on the $side edge on $layers ([llength $wrong] wrong: [lrange $wrong 0 3])"
}

# Bits must rise along the edge: with x on south edges, southwards on the
# west and east edges.
proc check_order {bus direction} {
  global buses
  if {![dict exists $buses $bus]} {
    return
  }
  set previous ""
  set wrong 0
  foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
    lassign [dict get $buses $bus $bit] x0 y0 x1 y1
    set position [expr {$direction eq "east" ? $x0 + $x1 : -($y0 + $y1)}]
    if {$previous ne "" && $position <= $previous} {
      incr wrong
    }
    set previous $position
  }
  report [expr {$wrong == 0}] "$bus in ascending bit order towards the $direction ($wrong out of order)"
}

# The repeater pins stand inside the bank, in a band within 8 um under the
# macros (16 rows and the macros' halo), each input on the track beside its
# output.
proc check_repeater_band {macros} {
  global buses dbu
  set band_top [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set band_bottom [expr {$band_top - round(8.0 * $dbu)}]
  set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
  set wrong {}
  set pairs 0
  dict for {bus bits} $buses {
    if {![regexp {^thru_(away|toward)_in$} $bus -> side]} continue
    dict for {bit box} $bits {
      set partner [dict get $buses thru_${side}_out $bit]
      lassign $box x0 y0 x1 y1 layer
      lassign $partner px0 py0 px1 py1 partner_layer
      if {$layer ne "M5" || $partner_layer ne "M5" || $y0 != $py0 || abs($px0 - $x0) != $pitch
          || $y0 < $band_bottom || $y1 > $band_top} {
        lappend wrong "$bus\[$bit\]"
      }
      incr pairs
    }
  }
  report [expr {$pairs > 0 && [llength $wrong] == 0}] \
    "$pairs repeater pin pairs on M5, side by side in the band under the macros ([llength $wrong] wrong: [lrange $wrong 0 3])"
}

if {$level eq "rvc_bank"} {
  foreach pattern {clk rst_n cmd_* rsp_* pres_* scan_*} {
    check_side $pattern south $::env(PIN_LAYERS)
  }
  check_repeater_band $macros
  foreach bus {cmd_data rsp_line} {
    check_order $bus east
  }
} else {
  source [file dirname [info script]]/check_floorplan_top.tcl
}

# MACRO ARRANGEMENT
if {$level eq "rvc_bank"} {
  # Columns from west to east: data, data, check over both tags, data, data,
  # alternately MY and R0 and all hanging from the core's north edge, or from
  # the last M4 track below it, where the edge is off the track grid.
  set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set columns [dict create]
  foreach macro $macros {
    dict lappend columns [[$macro getBBox] xMin] $macro
  }
  set arrangement {}
  foreach x [lsort -integer [dict keys $columns]] {
    set column [dict get $columns $x]
    set masters [lsort [lmap macro $column {[$macro getMaster] getName}]]
    set orients [lsort -unique [lmap macro $column {$macro getOrient}]]
    set top [tcl::mathfunc::max {*}[lmap macro $column {[$macro getBBox] yMax}]]
    lappend arrangement [list $masters $orients [expr {round($core_y1 * $dbu) - $top < $m4_pitch}]]
  }
  set expected [list \
    [list fakeram_256x128 MY 1] \
    [list fakeram_256x128 R0 1] \
    [list {fakeram7_128x64 fakeram7_128x64 fakeram_256x64} MY 1] \
    [list fakeram_256x128 R0 1] \
    [list fakeram_256x128 MY 1]]
  report [expr {$arrangement eq $expected}] "macro columns, orientations and north edge: $arrangement"
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
