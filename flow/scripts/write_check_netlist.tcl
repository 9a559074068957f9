read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties the scan outputs low until the chains are stitched, and the
# reference leaves them out, so this copy of the netlist drops them as well.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Taps have no function and no model.
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(CHECK_NETLIST)
