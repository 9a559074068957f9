# A bank floorplan with five faults, applied to the placed bank before the
# floorplan check: a pin on the north edge, a repeater pin moved to the south
# edge, a data macro turned to face the wrong way, a plain flop in place of a
# scan flop and a cell inside a halo.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

place_pin -pin_name {rsp_line[0]} -layer M5 -location [list 10.0 [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
place_pin -pin_name {thru_away_in[0]} -layer M5 -location [list 20.0 0.0] -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    set macro $inst
    break
  }
}

set plain_flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] bad_plain_flop]
$plain_flop setLocation [$die xMin] [$die yMin]

foreach inst [$block getInsts] {
  if {[regexp {^INVx1_} [[$inst getMaster] getName]]} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1080}]
    break
  }
}
