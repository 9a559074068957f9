source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The tree is routed on M5, which has less than half the resistance of the
# platform's clock estimate.
set_wire_rc -clock -layer M5
