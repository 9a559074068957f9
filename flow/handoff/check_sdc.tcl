# HAND-OFF CONSTRAINTS CHECK
# Times a routed level at the three corners with one set of constraints and
# prints what a comparison needs: worst slack and total negative slack of
# setup and hold, the count of check_setup's findings, and the five worst
# endpoints of each. The make target runs it once with the project's
# constraints and once with the written SDC of the same mode, and the two
# outputs must agree.
#
# HANDOFF_DEF, HANDOFF_SPEF  routed layout and its extraction
# HANDOFF_MODE               func or shift (SIGNOFF_MODE for the project's SDC)
# CHECK_SDC                  the constraints to read
# CHECK_OUT                  the file to write
set corners {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
define_corners {*}[dict keys $corners]
dict for {corner variable} $corners {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set output [open $::env(CHECK_OUT) w]
foreach command {
  {report_worst_slack -max -digits 2}
  {report_worst_slack -min -digits 2}
  {report_tns -max -digits 2}
  {report_tns -min -digits 2}
  {report_checks -path_delay max -format end -group_path_count 5}
  {report_checks -path_delay min -format end -group_path_count 5}
} {
  with_output_to_variable text $command
  puts $output $text
}
with_output_to_variable text {check_setup -verbose}
set findings [split [string trim $text] \n]
puts $output "check_setup findings: [llength $findings] lines, the first of them:"
puts $output [join [lrange $findings 0 19] \n]
close $output
