source [file dirname [info script]]/geometry.tcl

# LAYERS AND TRACKS
# Bus pins take every other track of M4 and M6. Beside a bank M4 belongs to
# the bank, so there the pins are on M6 alone.
proc track_slots {block layer_name bottom top} {
  set dbu [expr {double([$block getDefUnits])}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set slots {}
  foreach y [$grid getGridY] {
    set y [expr {$y / $dbu}]
    if {$y > $bottom && $y < $top} {
      lappend slots [list $y $layer_name]
    }
  }
  set every_other {}
  foreach {slot skipped} $slots {
    lappend every_other $slot
  }
  return $every_other
}

set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set middle_bottom [expr {$die_bottom + 0.25 * ($die_top - $die_bottom)}]
set middle_top [expr {$die_bottom + 0.75 * ($die_top - $die_bottom)}]
set candidates [track_slots $block M6 $middle_bottom $middle_top]
foreach band $top_bands {
  lassign $band bottom top
  set bottom [expr {max($bottom, $middle_bottom) + 0.5}]
  set top [expr {min($top, $middle_top) - 0.5}]
  lappend candidates {*}[track_slots $block M4 $bottom $top]
}

# LINKS
# Each edge lists its links north to south, and each link its handshake, its
# header and its line, bits ascending southwards.
proc link_pins {block link} {
  set names [list ${link}_valid ${link}_ready]
  foreach bus [list ${link}_hdr ${link}_line] {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    foreach bit [lsort -integer $bits] {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

foreach {side links} {west {evict rdreq rdrsp} east {snp wb}} {
  set names {}
  foreach link $links {
    lappend names {*}[link_pins $block $link]
  }

  # The slots nearest the spine's centre, taken from north to south.
  set ranked [lsort -real -index 1 [lmap slot $candidates {
    list $slot [expr {abs([lindex $slot 0] - $spine_centre)}]
  }]]
  if {[llength $ranked] < [llength $names]} {
    error "$side edge: [llength $names] pins, [llength $ranked] slots"
  }
  set slots [lsort -real -decreasing -index 0 [lmap entry [lrange $ranked 0 [llength $names]-1] {lindex $entry 0}]]
  set x [expr {($side eq "west" ? [$die xMin] : [$die xMax]) / $dbu}]
  foreach name $names slot $slots {
    lassign $slot y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "Placed [llength $names] pins on the $side edge from [format %.2f [lindex $slots end 0]] to [format %.2f [lindex $slots 0 0]] um"
}

# SOUTH EDGE
# Clock, resets, register port and scan sit on M5 in the middle of the south
# strip, the clock in the centre.
set south_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(reg_|scan_|rst_n$)} $name]} {
    lappend south_names $name
  }
}
set south_names [lsort -dictionary $south_names]
set half [expr {[llength $south_names] / 2}]
set south_names [linsert $south_names $half clk]
set pitch [expr {2 * [[[ord::get_db_tech] findLayer M5] getPitch] / $dbu}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set first [expr {$centre - $half * $pitch}]
set index 0
foreach name $south_names {
  place_pin -pin_name $name -layer M5 -location [list [expr {$first + $index * $pitch}] $die_bottom] -force_to_die_boundary
  incr index
}
puts "Placed [llength $south_names] pins on the south edge"
