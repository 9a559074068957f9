set level [expr {[info exists ::env(SLEW_LEVEL)] ? $::env(SLEW_LEVEL) : "unknown"}]
set mode [expr {[info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : "unknown"}]
set check_name $level:electrical:slew/$mode

proc give_up {message} {
  global check_name
  puts "FAIL $check_name: $message"
  exit 1
}

# INPUTS
foreach name {SLEW_LEVEL SLEW_MODE SLEW_DEF SLEW_SPEF_SLOW SLEW_SPEF_TYPICAL SLEW_SPEF_FAST SLEW_SDC SLEW_OUT
              TECH_LEF SC_LEF SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set, so the session cannot start"
  }
}
if {$mode ni {func shift}} {
  give_up "unknown mode $mode"
}
set extra_sdc [expr {[info exists ::env(SLEW_EXTRA_SDC)] ? [string trim $::env(SLEW_EXTRA_SDC)] : ""}]
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] \
  [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]

set corners {
  SS {libraries SLOW_LIB_FILES spef SLEW_SPEF_SLOW view slow}
  TT {libraries TYPICAL_LIB_FILES spef SLEW_SPEF_TYPICAL view typical}
  FF {libraries FAST_LIB_FILES spef SLEW_SPEF_FAST view fast}
}
set inputs [concat $lefs [list $::env(SLEW_DEF) $::env(SLEW_SDC)] $extra_sdc]
dict for {corner setting} $corners {
  lappend inputs {*}$::env([dict get $setting libraries]) $::env([dict get $setting spef])
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}

# The top times its banks by their hand-off views, not by the bank's build.
if {[info exists ::env(SLEW_BANK_VIEWS)] && $::env(SLEW_BANK_VIEWS) ne ""} {
  set views [file normalize $::env(SLEW_BANK_VIEWS)]
  if {[file normalize $views/rvc_bank.lef] ni [lmap lef $lefs {file normalize $lef}]} {
    give_up "the session does not read the bank's abstract $views/rvc_bank.lef"
  }
  dict for {corner setting} $corners {
    set libraries [lmap library $::env([dict get $setting libraries]) {file normalize $library}]
    set bank_libraries [lsearch -all -inline $libraries */rvc_bank_*.lib]
    if {$bank_libraries ne [list $views/rvc_bank_[dict get $setting view].lib]} {
      give_up "the session reads the bank at $corner from [join $bank_libraries {, }], not from $views"
    }
  }
}

file mkdir $::env(SLEW_OUT)
set stem $::env(SLEW_OUT)/${level}_$mode

# LIBRARIES, LAYOUT AND PARASITICS
define_corners {*}[dict keys $corners]
dict for {corner setting} $corners {
  foreach library $::env([dict get $setting libraries]) {
    if {[catch {read_liberty -corner $corner $library} message]} {
      give_up "cannot read $library: $message"
    }
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "cannot read $lef: $message"
  }
}
if {[catch {read_def $::env(SLEW_DEF)} message]} {
  give_up "cannot read $::env(SLEW_DEF): $message"
}
dict for {corner setting} $corners {
  set spef $::env([dict get $setting spef])
  if {[catch {read_spef -corner $corner $spef} message] || $message ne "1"} {
    give_up "cannot read $spef: $message"
  }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc [concat [list $::env(SLEW_SDC)] $extra_sdc] {
  if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# PARASITICS ANNOTATION
# Outputs without a load have no wire and no parasitics, so only drivers of
# a net with other pins count as missed by the extraction.
proc layout_net {name} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
  }
  set port [$block findBTerm $name]
  return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
}

dict for {corner setting} $corners {
  with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found [0-9]+ unannotated drivers} $text]} {
    give_up "no annotation report for $::env([dict get $setting spef]) at $corner"
  }
  set missed {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
      give_up "cannot parse the annotation report of $::env([dict get $setting spef]): $line"
    }
    set net [layout_net $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missed $name
    }
  }
  if {[llength $missed]} {
    give_up "cannot read $::env([dict get $setting spef]) at $corner in full: [llength $missed] loaded nets have no parasitics, first [lindex $missed 0]"
  }
}

# CLOCK PATH LIMITS
# The timer takes a pin for a clock path only while its clock is ideal, and
# leaves ideal clock pins unchecked, so set_max_transition -clock_path never
# binds in its own check and a propagated tree is held to the design's limit.
# The clock limits are read back as the timer holds them and put on every pin
# of the clock network here.
set written $stem.sdc
write_sdc -no_timestamp -digits 4 $written
set clock_limits [dict create]
set input [open $written]
foreach line [split [read $input] "\n"] {
  if {![string match "set_max_transition *get_clocks*" $line] || [string match "*-data_path*" $line]} continue
  if {![regexp {^set_max_transition\s+(?:-clock_path\s+)?(?:-(?:rise|fall)\s+)?([0-9.]+)\s+\[get_clocks \{([^\}]+)\}\]$} \
          $line -> limit names]} {
    give_up "cannot parse the clock limit in $written: $line"
  }
  foreach name $names {
    if {![dict exists $clock_limits $name] || $limit < [dict get $clock_limits $name]} {
      dict set clock_limits $name $limit
    }
  }
}
close $input

set pins [get_pins -hierarchical *]
set clock_pins [dict create]
foreach pin $pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict set clock_pins [get_full_name $pin] [lmap clock $clocks {get_name $clock}]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_pins [get_full_name $source] [get_name $clock]
  }
}
if {[dict size $clock_limits] && ![dict size $clock_pins]} {
  give_up "the constraints limit clock paths but no pin is on a clock network"
}

# CHECK
# A record is {slack pin slew limit path}, in the timer's units.
set nanoseconds [expr {[sta::unit_scale time] / 1e-9}]
proc in_ns {value} {
  global nanoseconds
  return [format %.4f [expr {$value * $nanoseconds}]]
}
proc limit_in_ns {value} {
  return [string trimright [string trimright [in_ns $value] 0] .]
}
proc pin_figure {record} {
  lassign $record slack pin slew limit
  return "$pin [in_ns $slew] ns (at most [limit_in_ns $limit])"
}

set pin_count [expr {[llength $pins] + [llength [get_ports *]]}]
set failed 0
dict for {corner setting} $corners {
  set name $check_name/$corner
  with_output_to_variable report \
    [list report_check_types -max_slew -scenes $corner -max_count $pin_count -digits 4 -no_line_splits]
  set records {}
  set unparsed {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $line -> pin limit slew]} {
      set path data
      if {[dict exists $clock_pins $pin]} {
        set path clock
        foreach clock [dict get $clock_pins $pin] {
          if {[dict exists $clock_limits $clock]} {
            set limit [expr {min($limit, [dict get $clock_limits $clock])}]
          }
        }
      }
      lappend records [list [expr {$limit - $slew}] $pin $slew $limit $path]
    } elseif {![regexp {^(\s*|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      lappend unparsed $line
    }
  }
  if {[llength $unparsed]} {
    puts "FAIL $name: cannot parse [llength $unparsed] lines of the timer's slew report, first: [lindex $unparsed 0]"
    set failed 1
    continue
  }
  set records [lsort -real -index 0 [lsort -index 1 $records]]
  set clock_records [lsearch -all -inline -exact -index 4 $records clock]
  set other_records [lsearch -all -inline -exact -index 4 $records data]
  puts "CHECKED $name: [llength $records] pins with a slew, [llength $clock_records] of them on clock paths"
  if {![llength $other_records] || ![llength $clock_records]} {
    puts "FAIL $name: nothing to judge, the timer gave a slew for [llength $records] pins, [llength $clock_records] of them on clock paths"
    set failed 1
    continue
  }

  set over {}
  foreach record $records {
    if {[lindex $record 0] >= 0} break
    lappend over $record
  }
  set list [open ${stem}_$corner.txt w]
  puts $list "pin slew_ns limit_ns net path"
  foreach record $over {
    lassign $record slack pin slew limit path
    set net [layout_net $pin]
    puts $list "$pin [in_ns $slew] [limit_in_ns $limit] [expr {$net eq "NULL" ? "-" : [$net getName]}] $path"
  }
  close $list

  if {![llength $over]} {
    puts "PASS $name: no pin over; worst clock pin [pin_figure [lindex $clock_records 0]], worst other pin [pin_figure [lindex $other_records 0]]"
    continue
  }
  set failed 1
  set count [llength $over]
  set clock_count [llength [lsearch -all -exact -index 4 $over clock]]
  set worst [join [lmap record [lrange $over 0 1] {pin_figure $record}] ", "]
  if {$clock_count == 0} {
    set share "none is on a clock path"
  } elseif {$clock_count == $count} {
    set share "$clock_count [expr {$count == 1 ? "is" : "are"}] over the SDC's limit on clock paths"
  } else {
    set share "$clock_count [expr {$clock_count == 1 ? "is" : "are"}] over the SDC's limit on clock paths, [expr {$count - $clock_count}] on other pins"
  }
  puts "FAIL $name: $count [expr {$count == 1 ? "pin" : "pins"}] over; worst $worst; $share"
}
exit $failed
