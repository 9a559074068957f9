# CROSSING ROUTES
# The nets that cross a bank as one piece carry the bank_crossing rule. With
# its six-fold M7 spacing laypnr's router hunted for room across the bank:
# in top-final the trunk's piece over u_bank3 ran 158 um of M7 and 120 um of
# M6 in steps between free tracks, and read 137.6 ps at SS. set_net_routing
# -max_length holds each such net to the span of its pins and a few microns,
# and such nets are routed first and give way last.
set held 0
set dbu [[ord::get_db_block] getDefUnits]
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "bank_crossing"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set_net_routing -max_length [expr {$span + 5.0}] [get_nets [$net getName]]
  incr held
}
puts "$held nets across a bank held to their span"
