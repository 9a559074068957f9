source $::env(PLATFORM_DIR)/setRC.tcl

# LONG WIRES
# The top's long nets cross the banks, where only M6 and M7 are free, so
# signal wires are estimated on those layers. The platform's average is
# nearly three times as resistive and buffers every far-bank bus several
# times over.
set_wire_rc -signal -layers {M6 M7}

# CLOCK WIRES
# The trunk and the branches cross the banks on M6 and M7 as well.
set_wire_rc -clock -layers {M6 M7}
