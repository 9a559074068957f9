# The bank's clock paths held to 10 ps, under the slew of nearly every clock pin.
set_max_transition 10 -clock_path [get_clocks clk]
