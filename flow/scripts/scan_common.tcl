namespace eval scan {
  variable domains [dict create]
}

# CELL CLASSES
proc scan::is_flop {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc scan::is_scan_flop {inst} {
  return [expr {[is_flop $inst] && [[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# A buffer or an inverter: one signal input and one output. Returns the
# input and output terminals, or nothing.
proc scan::repeater_pins {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc scan::is_inverter {inst} {
  return [string match -nocase {*INV*} [[$inst getMaster] getName]]
}

proc scan::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAIN
# The clock port that reaches a flop's clock pin, traced back through clock
# gates, buffers and inverters.
proc scan::domain {inst} {
  variable domains
  set net [[$inst findITerm CLK] getNet]
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $domains $net]} {
      set port [dict get $domains $net]
      break
    }
    lappend seen $net
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set port [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set port none
      break
    }
    set cell [$driver getInst]
    set gate_clock [$cell findITerm CLK]
    if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[[$driver getMTerm] getName] eq "thru_clock_out"} {
      set net [[$cell findITerm thru_clock_in] getNet]
    } elseif {[llength [set pins [repeater_pins $cell]]] == 2} {
      set net [[lindex $pins 0] getNet]
    } else {
      set port none
      break
    }
  }
  if {$net eq "NULL"} {
    set port none
  }
  foreach traced $seen {
    dict set domains $traced $port
  }
  return $port
}

# SETTINGS
# SCAN_CHAINS lists each chain as index, clock port, and for a chain through
# a hardened block the block's instance and its chain there.
proc scan::chains {} {
  set chains {}
  foreach entry [split [string trim $::env(SCAN_CHAINS)] ","] {
    set fields [string trim $entry]
    if {$fields eq ""} continue
    lassign $fields index clock block block_chain
    lappend chains [dict create index $index clock $clock block $block block_chain $block_chain]
  }
  return $chains
}

# Each block chain's length, read from the block's own chain report.
proc scan::block_lengths {} {
  set lengths [dict create]
  if {![info exists ::env(SCAN_BLOCK_REPORT)] || $::env(SCAN_BLOCK_REPORT) eq ""} {
    return $lengths
  }
  set report [open $::env(SCAN_BLOCK_REPORT)]
  while {[gets $report line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+)\s} $line -> index length]} {
      dict set lengths $index $length
    }
  }
  close $report
  if {[dict size $lengths] == 0} {
    error "no chain lengths in $::env(SCAN_BLOCK_REPORT)"
  }
  return $lengths
}

# SCAN_STAND_INS names a pin that takes the place of a scan port or of a
# block's scan pin, where the chain reaches it through a hardened block's
# repeaters: an output pin for a chain's or a block chain's input side, an
# input pin for its output side.
proc scan::stand_in {name} {
  if {![info exists ::env(SCAN_STAND_INS)]} {
    return NULL
  }
  foreach entry [split [string trim $::env(SCAN_STAND_INS)] ","] {
    lassign [string trim $entry] key pin
    if {$key ne $name} continue
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the scan stand-in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "no pin $pin for the scan stand-in of $name"
    }
    return $iterm
  }
  return NULL
}

# A scan port or a block's scan pin, or the pin that stands in for it.
proc scan::end_pin {name} {
  set iterm [stand_in $name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    return [$block findBTerm $name]
  }
  return [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
}

proc scan::excluded {name} {
  foreach pattern [split [string trim [expr {[info exists ::env(SCAN_EXCLUDED)] ? $::env(SCAN_EXCLUDED) : ""}]]] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan::is_sync_first {name} {
  foreach pattern [split [string trim [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]]] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
