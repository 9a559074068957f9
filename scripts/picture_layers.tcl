read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The top's M6 and M7 over the banks hide everything below them at the size
# of a picture, so the layers in PICTURE_HIDDEN stay out of this drawing.
proc draw_layers {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer $::env(PICTURE_HIDDEN) {
    gui::set_display_controls "Layers/$layer" visible false
  }

  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  lassign $area x0 y0 x1 y1
  set resolution [expr {max($x1 - $x0, $y1 - $y0) / double($::env(PICTURE_PIXELS))}]
  save_image -area $area -resolution $resolution $::env(PICTURE_STEM).png
}

gui::show draw_layers false
