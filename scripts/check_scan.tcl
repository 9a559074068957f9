source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] .. flow scripts scan_common.tcl]
if {![info exists ::env(SCAN_CHECK_LOADED)]} {
  read_db $::env(SCAN_CHECK_DB)
}
if {[info exists ::env(SCAN_CHECK_EDIT)]} {
  source $::env(SCAN_CHECK_EDIT)
}
set block [ord::get_db_block]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# The next stop of the chain behind a net: a scan input, a block's scan
# input or the scan output port, through buffers and inverters. Returns
# the stops found and the inversions on the way to each.
proc next_stops {net} {
  set stops {}
  set pending [list [list $net 0]]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {$net eq "NULL" || [lsearch -exact $visited $net] >= 0} continue
    lappend visited $net
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} {
        lappend stops [list port $port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [scan::is_scan_flop $inst]} {
        lappend stops [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
        lappend stops [list block $iterm $inversions]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^thru_(away|toward)_in(\[\d+\])$} $pin -> side bit]} {
        # A bank's repeater bit is one buffer from its input to its output.
        lappend pending [list [[$inst findITerm "thru_${side}_out$bit"] getNet] $inversions]
      } elseif {[llength [set pins [scan::repeater_pins $inst]]] == 2} {
        lappend pending [list [[lindex $pins 1] getNet] [expr {$inversions + [scan::is_inverter $inst]}]]
      }
    }
  }
  return $stops
}

set block_lengths [scan::block_lengths]
set on_chain [dict create]
set chain_file [open $::env(SCAN_CHECK_CHAINS) w]
set lengths_by_domain [dict create]

# WALK
foreach chain [scan::chains] {
  set index [dict get $chain index]
  set domain [dict get $chain clock]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set wrong_domain {}
  set error ""
  set last_flop ""
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set error "[llength $stops] scan loads after [expr {$last_flop eq "" ? "scan_in\[$index\]" : $last_flop}]"
      break
    }
    lassign [lindex $stops 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        set error "ends at [$object getName]"
      }
      break
    }
    if {$kind eq "block"} {
      set block_chain [regsub {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] {\1}]
      set expected "[dict get $chain block] $block_chain"
      set found "[[$object getInst] getName] $block_chain"
      if {$found ne $expected} {
        set error "passes through $found, not $expected"
        break
      }
      incr length [dict get $block_lengths $block_chain]
      incr inversions [dict get $block_lengths $block_chain]
      set net [[[$object getInst] findITerm "scan_out\[$block_chain\]"] getNet]
      continue
    }
    if {[dict exists $on_chain $object]} {
      set error "[$object getName] reached twice"
      break
    }
    dict set on_chain $object $index
    if {[scan::domain $object] ne $domain} {
      lappend wrong_domain [$object getName]
    }
    incr length
    incr inversions
    set last_flop [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  report [expr {$error eq ""}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($length flops)[expr {$error eq "" ? "" : ": $error"}]"
  report [expr {[llength $wrong_domain] == 0}] "chain $index is on $domain only[expr {[llength $wrong_domain] ? ": [llength $wrong_domain] flops elsewhere, such as [lindex $wrong_domain 0]" : ""}]"
  report [expr {$last_flop eq "" || ![scan::is_sync_first $last_flop]}] "chain $index does not end on a synchronizer's first stage"
  if {$error eq ""} {
    puts $chain_file "$index $domain $length [expr {$inversions % 2}]"
    dict set lengths_by_domain $domain $index $length
  }
}
close $chain_file

# COVERAGE
set missing {}
set kept_off {}
foreach inst [$block getInsts] {
  if {![scan::is_flop $inst]} continue
  if {![scan::is_scan_flop $inst]} {
    if {![scan::excluded [$inst getName]]} {
      lappend kept_off [$inst getName]
    }
  } elseif {![dict exists $on_chain $inst]} {
    lappend missing [$inst getName]
  }
}
report [expr {[llength $missing] == 0}] "every scan flop is on a chain[expr {[llength $missing] ? ": [llength $missing] are not, such as [lindex $missing 0]" : ""}]"
report [expr {[llength $kept_off] == 0}] "every flop off the chains is a listed exception[expr {[llength $kept_off] ? ": [lindex $kept_off 0] is not" : ""}]"

# BALANCE
dict for {domain lengths} $lengths_by_domain {
  set values [dict values $lengths]
  if {[llength $values] < 2} continue
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  report [expr {$spread <= 10.0}] [format "chains on %s within 10%% (%d to %d, %.1f%%)" $domain $shortest $longest $spread]
}

if {$failures > 0} {
  puts "scan check: $failures failures"
  exit 1
}
puts "scan check: every chain passed"
