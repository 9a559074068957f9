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
