# Over the banks only M6 and M7 are the top's, and they carry long straight
# runs to the repeater pins: about 1,000 nets over each near bank, which
# converge on the three stretches of the repeater band. With the platform's
# 25% held back there, the router counted fewer M7 tracks than nets above
# the band (run top-repeaters-grt). The spine's layers keep the platform's
# share.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPEATER BANDS
# The nets of a near bank meet its repeater pins in three rows of pins a few
# microns deep, and each jogs on M6 onto its pin. With M6 there counted like
# the rest, the detailed router found more nets than tracks just beside the
# band (288 markers left on M6, run top-repeaters). Half of M6 is held back
# over each band and 3 um either side of it, so the jogs spread further out.
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster rvc_bank]
set pin_low 1e18
set pin_high -1e18
foreach mterm [$bank_master getMTerms] {
  if {![string match thru_* [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [$box yMin])}]
      set pin_high [expr {max($pin_high, [$box yMax])}]
    }
  }
}
set margin [expr {round(3.0 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set low [expr {[$box yMax] - $pin_high}]
    set high [expr {[$box yMax] - $pin_low}]
  } else {
    set low [expr {[$box yMin] + $pin_low}]
    set high [expr {[$box yMin] + $pin_high}]
  }
  set dbu [$block getDefUnits]
  set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {($low - $margin) / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {($high + $margin) / double($dbu)}]] -layer M6 -adjustment 0.5
}
