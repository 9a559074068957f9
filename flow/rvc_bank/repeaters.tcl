set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pin_layer [$tech findLayer $::env(REPEATER_PIN_LAYER)]
set pin_width [$pin_layer getWidth]

# REPEATERS
set pairs {}
foreach inst [$block getInsts] {
  if {![string match $::env(REPEATER_CELLS) [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_port [lindex [[$iterm getNet] getBTerms] 0]
    } elseif {[$iterm isOutputSignal]} {
      set out_port [lindex [[$iterm getNet] getBTerms] 0]
    }
  }
  lappend pairs [list [$in_port getName] $inst $in_port $out_port]
}
set pairs [lmap entry [lsort -dictionary -index 0 $pairs] {lrange $entry 1 end}]
if {[llength $pairs] == 0} {
  error "no instance matches REPEATER_CELLS ($::env(REPEATER_CELLS))"
}

# ORDER ACROSS THE BAND
# A bit that serves a far bank stands at the x of that bank's own pin, which
# is this bank's pin of the same name (pins.tcl), so that the top's wires
# between the two run straight. The fields follow the package's bit order
# and take their widths from the ports. The bits beyond them cross to and
# from the south strip, whose pins are in the middle of its edge, and they
# stand together at the middle.
set far_fields [dict create \
  away {cmd_valid cmd_fill cmd_line cmd_meta cmd_data rst_n scan_in} \
  toward {rsp_valid rsp_hit rsp_hdr rsp_line rsp_status pres_valid pres_set pres_count scan_out}]
set widths [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  } else {
    dict set widths $name 0
  }
}
set far_ports [dict create]
dict for {direction fields} $far_fields {
  set bit 0
  foreach field $fields {
    set width [dict get $widths $field]
    if {$width == 0} {
      dict set far_ports $direction,$bit $field
      incr bit
      continue
    }
    for {set index 0} {$index < $width} {incr index} {
      dict set far_ports $direction,$bit "$field\[$index\]"
      incr bit
    }
  }
}

# The clock repeater bit stands at the x of the bank's own clock pin, where
# the top's trunk crosses.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set south_rank 0
set keyed {}
foreach pair $pairs {
  set name [[lindex $pair 1] getName]
  if {$name eq "thru_clock_in"} {
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $pair]
    continue
  }
  if {![regexp {^thru_(away|toward)_in\[(\d+)\]$} $name -> direction bit]} {
    error "repeater input $name is not a thru_away_in, thru_toward_in or thru_clock_in bit"
  }
  if {[dict exists $far_ports $direction,$bit]} {
    set box [[lindex [[$block findBTerm [dict get $far_ports $direction,$bit]] getBPins] 0] getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } else {
    set key [expr {$middle + 1e-3 * [incr south_rank]}]
  }
  lappend keyed [list $key $pair]
}
set pairs [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]

# BAND
# Whole rows below the macro band, and in x the stretches under the macro
# columns. No net leaves an SRAM pin gap there, so the pins block no M5
# track that the gaps' nets need. Columns closer than MACRO_MIN_GAP belong
# to one stretch.
set macro_bottom [$core yMax]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  lappend spans [list [$box xMin] [$box xMax]]
}
set min_gap [expr {round($::env(MACRO_MIN_GAP) * $dbu)}]
set stretches {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $stretches] && $x0 - [lindex $stretches end 1] < $min_gap} {
    lset stretches end 1 [expr {max([lindex $stretches end 1], $x1)}]
  } else {
    lappend stretches [list $x0 $x1]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax] && [$box yMax] <= $macro_bottom} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]

# Taps and end caps already stand in the rows.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# SLOTS
# Row by row from the macros down, each stretch is filled from the west,
# cell against cell, around the taps.
set master [[lindex $pairs 0 0] getMaster]
set cell_width [$master getWidth]
set slots {}
set band_rows {}
foreach row $rows {
  if {[llength $slots] >= [llength $pairs]} break
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taken {}
  foreach cell $fixed_cells {
    lassign $cell x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set row_slots {}
  foreach stretch $stretches {
    lassign $stretch low high
    set x [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $site_width)) * $site_width}]
    while {$x + $cell_width <= $high} {
      set clash ""
      foreach span $taken {
        if {[lindex $span 0] < $x + $cell_width && [lindex $span 1] > $x} {
          set clash [lindex $span 1]
          break
        }
      }
      if {$clash ne ""} {
        set x [expr {[$box xMin] + int(ceil(double($clash - [$box xMin]) / $site_width)) * $site_width}]
        continue
      }
      lappend row_slots [list $x [llength $band_rows]]
      incr x $cell_width
    }
  }
  lappend band_rows $row
  lappend slots {*}$row_slots
}
if {[llength $slots] < [llength $pairs]} {
  error "the band holds [llength $slots] repeaters under the macro columns, [llength $pairs] needed"
}

# The lowest row keeps only the cells that are left over, spread evenly
# across it.
set last [expr {[llength $band_rows] - 1}]
set lowest [lsearch -all -inline -integer -index 1 $slots $last]
set slots [lsearch -all -inline -not -integer -index 1 $slots $last]
set needed [expr {[llength $pairs] - [llength $slots]}]
for {set index 0} {$index < $needed} {incr index} {
  lappend slots [lindex $lowest [expr {int(($index + 0.5) * [llength $lowest] / $needed)}]]
}

# PLACEMENT
# Slots are taken in x order, so that the bits keep their order across the
# band whatever their row.
set slots [lsort -integer -index 1 $slots]
set slots [lsort -integer -index 0 $slots]
set placed {}
foreach pair $pairs slot $slots {
  lassign $pair inst in_port out_port
  lassign $slot x rank
  set row [lindex $band_rows $rank]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend placed [list $x $rank $in_port $out_port]
}

# PINS
# The band is split into REPEATER_PIN_ROWS rows of pins, each above the
# repeaters whose rows lie in it, and each input stands beside its output
# on the next track. The pins are tall, so that the top's M6 can reach each
# one past a pair of its own supply straps (0.672 um, and 0.072 um of
# spacing each side).
set band_top [[[lindex $band_rows 0] getBBox] yMax]
set band_bottom [[[lindex $band_rows end] getBBox] yMin]
set pin_rows $::env(REPEATER_PIN_ROWS)
set wide_spacing [expr {round(0.072 * $dbu)}]
set pin_gap $wide_spacing
set pin_pitch [expr {($band_top - $band_bottom) / double($pin_rows)}]
set pin_height [expr {(int($pin_pitch) - $pin_gap) / 2 * 2}]

# Tracks clear of the supply straps by their spacing to a wide shape, and
# inside the stretches.
set clearance [expr {$wide_spacing + $pin_width / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} continue
      if {[$wire yMin] < $band_top && [$wire yMax] > $band_bottom} {
        lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
}
set grid [$block findTrackGrid $pin_layer]
set track_pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set tracks {}
foreach x [$grid getGridX] {
  set inside 0
  foreach stretch $stretches {
    if {$x - $pin_width / 2 >= [lindex $stretch 0] && $x + $pin_width / 2 <= [lindex $stretch 1]} {
      set inside 1
    }
  }
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set inside 0
    }
  }
  if {$inside} {
    lappend tracks $x
  }
}
set track_count [llength $tracks]

# A pair takes two neighbouring tracks, and a third is left free after it
# where the tracks allow. The room at a track counts the pairs that fit from
# there on.
proc pair_start {tracks track_pitch index} {
  expr {$index >= 0 && $index + 1 < [llength $tracks] &&
        [lindex $tracks [expr {$index + 1}]] - [lindex $tracks $index] == $track_pitch}
}

proc pair_room {tracks track_pitch step} {
  set count [llength $tracks]
  set room [lrepeat [expr {$count + $step + 1}] 0]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set best [lindex $room [expr {$index + 1}]]
    if {[pair_start $tracks $track_pitch $index]} {
      set best [expr {max($best, 1 + [lindex $room [expr {$index + $step}]])}]
    }
    lset room $index $best
  }
  return $room
}

set widest 0
set pin_count 0
for {set pin_row 0} {$pin_row < $pin_rows} {incr pin_row} {
  set row_top [expr {$band_top - round($pin_row * $pin_pitch)}]
  set center_y [expr {$row_top - $pin_gap / 2 - $pin_height / 2}]
  set members {}
  foreach entry $placed {
    lassign $entry x rank
    set row_box [[lindex $band_rows $rank] getBBox]
    set row_center [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {$row_center <= $row_top && $row_center > $row_top - $pin_pitch} {
      lappend members $entry
    }
  }
  set members [lsort -integer -index 0 $members]
  set step 3
  set room [pair_room $tracks $track_pitch $step]
  if {[lindex $room 0] < [llength $members]} {
    set step 2
    set room [pair_room $tracks $track_pitch $step]
  }
  if {[lindex $room 0] < [llength $members]} {
    error "pin row $pin_row holds [lindex $room 0] pairs of pins, [llength $members] needed"
  }

  set next 0
  set left [llength $members]
  foreach entry $members {
    lassign $entry x rank in_port out_port
    set target [expr {$x + $cell_width / 2 - $track_pitch / 2}]

    # Nearest pair of tracks to the cell at or after the last one taken,
    # moved back as far as the pairs still to come need.
    set index [expr {max([lsearch -bisect -integer $tracks $target], $next)}]
    set best ""
    for {set candidate $index} {$candidate < $track_count} {incr candidate} {
      if {[pair_start $tracks $track_pitch $candidate]} {
        set best $candidate
        break
      }
    }
    for {set candidate [expr {$index - 1}]} {$candidate >= $next} {incr candidate -1} {
      if {[pair_start $tracks $track_pitch $candidate]} {
        if {$best eq "" || abs($target - [lindex $tracks $candidate]) < abs([lindex $tracks $best] - $target)} {
          set best $candidate
        }
        break
      }
    }
    if {$best eq ""} {
      set best [expr {$track_count - 1}]
    }
    while {![pair_start $tracks $track_pitch $best] || 1 + [lindex $room [expr {$best + $step}]] < $left} {
      incr best -1
    }

    set in_x [lindex $tracks $best]
    set out_x [lindex $tracks [expr {$best + 1}]]
    foreach port [list $in_port $out_port] pin_x [list $in_x $out_x] {
      place_pin -pin_name [$port getName] -layer [$pin_layer getName] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$center_y / double($dbu)}]] \
        -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_height / double($dbu)}]]
      incr pin_count
    }
    set widest [expr {max($widest, abs($in_x - $target))}]
    set next [expr {$best + $step}]
    incr left -1
  }
  puts [format "Repeater pin row %d: %d pairs, %d tracks apart, among %d free tracks, %.3f um tall at y %.3f um" \
    $pin_row [llength $members] $step $track_count [expr {$pin_height / double($dbu)}] \
    [expr {$center_y / double($dbu)}]]
}

puts [format "Placed %d repeaters in %d rows from %.3f to %.3f um, under %d stretches of macro columns" \
  [llength $pairs] [llength $band_rows] [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] \
  [llength $stretches]]
puts [format "Placed %d repeater pins on %s, at most %.3f um from their cells in x" \
  $pin_count [$pin_layer getName] [expr {$widest / double($dbu)}]]
