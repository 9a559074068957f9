# HOLD REPAIR
# Without the arguments in HOLD_REPAIR_ARGS the repair also pads ends that
# already meet the hold margin. At global route that took 4,036 of 4,633
# hold cells, most on paths out of the banks, for the same 600 ends and the
# same worst slack.
if {[info exists ::env(HOLD_REPAIR_ARGS)] && $::env(HOLD_REPAIR_ARGS) ne ""
    && [info commands repair_timing_stock_helper] eq ""} {
  rename repair_timing_helper repair_timing_stock_helper
  proc repair_timing_helper {args} {
    repair_timing_stock_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
