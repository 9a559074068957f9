source [file dirname [info script]]/hold_repair.tcl

# ROUTING LAYERS
# The stock flow reads the layer settings at the floorplan, before the banks
# are placed, so the bands' settings are laid again here.
source $::env(FASTROUTE_TCL)

# CROSSING ROUTES
# The nets across a bank are held to a straight run by the router's own
# command, which stands in the tools' hook.
if {[info exists ::env(CROSSING_ROUTE_TCL)] && $::env(CROSSING_ROUTE_TCL) ne ""} {
  source $::env(CROSSING_ROUTE_TCL)
}
