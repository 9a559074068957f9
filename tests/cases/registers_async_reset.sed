# The registers and the register crossing's core side on the core reset as it
# is asserted, without retiming: the top bench's reset_core run (its
# reset_copy part) must fail.
s/\.rst_n          (register_rst_n),/.rst_n          (core_rst_n),/
s/\.core_rst_n       (register_rst_n),/.core_rst_n       (core_rst_n),/
