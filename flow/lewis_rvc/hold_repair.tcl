# SETUP AND HOLD REPAIR
# Each repair of the top runs setup and hold as two calls. The HB delay cells
# are barred from the setup call, which otherwise takes them as plain buffers
# (4,409 of them in the base), and freed for the hold call alone, so every HB
# cell in the layout is a hold buffer. After the tree the setup call keeps
# to the moves that post_cts.tcl names. Without the arguments in
# HOLD_REPAIR_ARGS the hold call also pads ends that already meet the hold
# margin: at global route that took 4,036 of 4,633 hold cells, most on paths
# out of the banks, for the same 600 ends and the same worst slack.
if {[info commands repair_timing_stock_helper] eq ""} {
  rename repair_timing_helper repair_timing_stock_helper
  proc repair_timing_helper {args} {
    set hold_args {}
    if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
      set hold_args $::env(HOLD_REPAIR_ARGS)
    }
    set setup [expr {"-setup" in $args || "-hold" ni $args}]
    set hold [expr {"-hold" in $args || "-setup" ni $args}]
    set common [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]

    set_dont_use $::env(HOLD_BUFFER_CELLS)
    if {$setup} {
      set sequence {}
      if {[info exists ::post_cts_setup_sequence]} {
        set sequence [list -sequence $::post_cts_setup_sequence]
      }
      repair_timing_stock_helper -setup {*}$common {*}$sequence

      # The setup repair sizes cells together at its end and can leave a small
      # driver on a large input (an INVx1 on a CKINVDCx20 read 171 ps at SS,
      # run top-tap-delay), so slew is repaired once more after it.
      repair_design_helper
    }
    if {$hold} {
      unset_dont_use $::env(HOLD_BUFFER_CELLS)
      repair_timing_stock_helper -hold {*}$common {*}$hold_args
      set_dont_use $::env(HOLD_BUFFER_CELLS)
    }
  }
}
