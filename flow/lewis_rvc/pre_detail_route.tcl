# CROSSING ROUTES
# As for global routing (pre_global_route.tcl).
if {[info exists ::env(CROSSING_ROUTE_TCL)] && $::env(CROSSING_ROUTE_TCL) ne ""} {
  source $::env(CROSSING_ROUTE_TCL)
}
