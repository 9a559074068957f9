source [file dirname [info script]]/geometry.tcl

# CELLS OUTSIDE THE SPINE
# Global placement leaves a few cells over a bank, pulled between the south
# strip and the spine, and legalization put them into the nearest channel.
# Cells of the core's logic that it left in the strip beside the fence, and
# the cells that repair later rebuilt from them, had 86 nets run between the
# strip and the spine outside the repeater set (run top-signal-pieces). Every
# such cell goes to the spine at its own x before the chains are stitched by
# location. The strip keeps the fence, the flops of its clock domains, the
# ports' buffers and the tie cells, and over a bank these go to the strip.
source [file dirname [info script]]/../scripts/scan_common.tcl
set strip_top [expr {[dict get $bank_bottoms u_bank3] - 1.0}]
set spine_low [expr {$spine_bottom + 1.0}]
set spine_high [expr {$spine_top - 1.0}]
lassign $::env(SOUTH_STRIP_FENCE) fence_west fence_east
set die_bottom [[$block getDieArea] yMin]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc stays_south {inst die_bottom clock_ports} {
  if {[scan::is_flop $inst] && [scan::domain $inst] in $::env(SOUTH_STRIP_DOMAINS)} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach port [$net getBTerms] {
      if {[[$port getBBox] yMin] == $die_bottom && [$port getName] ni $clock_ports} {
        return 1
      }
    }
  }
  return 0
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
  set y [expr {[lindex [$inst getLocation] 1] / $dbu}]
  if {$y >= $spine_low && $y < $spine_high} continue
  set height [expr {[$master getHeight] / $dbu}]
  set x [expr {[lindex [$inst getLocation] 0] / $dbu}]
  if {[stays_south $inst $die_bottom $clock_ports]} {
    if {$y < $strip_top} continue
    set target [expr {$strip_top - $height}]
    set width [expr {[$master getWidth] / $dbu}]
    if {$x + $width > $fence_west && $x < $fence_east} {
      set x [expr {$x - $fence_west < $fence_east - $x ? $fence_west - $width : $fence_east}]
    }
  } else {
    set target [expr {min(max($y, $spine_low), $spine_high - $height)}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($target * $dbu)}]
  incr moved
}
puts "$moved cells moved into the spine or, those that stay south, into the strip"

# The channels' soft blockages go once the cells are placed, since detailed
# placement keeps out of a soft blockage too, and the channel's crossing
# cells and clock buffers were legalized 175 um away into the spine.
foreach {south north} {u_bank3 u_bank2 u_bank1 u_bank0} {
  set low [[[$block findInst $south] getBBox] yMax]
  set high [[[$block findInst $north] getBBox] yMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] == $low && [$box yMax] == $high} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

source [file dirname [info script]]/../scripts/scan_stitch.tcl

# SOUTH EDGE PORT BUFFERS
# The buffers of the south edge's ports, scan ports included, came after the
# fence was laid. They join it now and stand at their pins before repair,
# which otherwise buffers the port's net to where the placer left the buffer,
# in the spine, and back.
set group [$block findGroup south_strip]
set die_bottom [[$block getDieArea] yMin]
set row_bottom [[$block getCoreArea] yMin]
set joined 0
foreach port [$block getBTerms] {
  if {[[$port getBBox] yMin] != $die_bottom || [$port getNet] eq "NULL"} continue
  if {[[$port getNet] getSigType] in {POWER GROUND CLOCK}} continue
  set pin_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[llength [scan::repeater_pins $inst]] == 2 && [$inst getGroup] eq "NULL" && ![$inst isFixed]} {
      $group addInst $inst
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_bottom
      incr joined
    }
  }
}
puts "$joined port buffers of the south edge joined the south strip fence"
