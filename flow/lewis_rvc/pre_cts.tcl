# The stand-in latency on the banks' clock pins comes off before the tree is
# built, so that the tree is timed with each bank's own insertion delay.
unset_clock_latency [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]

source [file dirname [info script]]/../scripts/detach_sram_clocks.tcl

source [file dirname [info script]]/hold_repair.tcl
