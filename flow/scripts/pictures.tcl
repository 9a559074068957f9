read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The drawing runs inside the viewer, which alone shows markers and takes the
# display controls, and closes with it.
proc draw_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  if {[info exists ::env(PICTURE_MARKERS)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] markers $::env(PICTURE_MARKERS)]
    gui::select_marker_category $markers
  }

  # About 900 pixels along the long side of the die or of the area shown.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) eq "spine"} {
    set north [[$block findInst u_bank1] getBBox]
    set south [[$block findInst u_bank2] getBBox]
    set area [list [lindex $area 0] [expr {[$south yMax] / $dbu - 15}] [lindex $area 2] [expr {[$north yMin] / $dbu + 15}]]
  }
  lassign $area x0 y0 x1 y1
  set resolution [expr {max($x1 - $x0, $y1 - $y0) / 900.0}]
  save_image -area $area -resolution $resolution $::env(PICTURE_STEM).png
}

gui::show draw_picture false
