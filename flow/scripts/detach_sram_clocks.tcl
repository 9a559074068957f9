# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers around them, which costs hold buffers at every SRAM
# input. Their clock pins leave the clock net here and join the register
# tree once it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(SRAM_MASTERS) [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![get_property [sta::find_pin [$iterm getName]] is_clock]} continue
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::detached_clock_pins] SRAM clock pins off the clock net"
