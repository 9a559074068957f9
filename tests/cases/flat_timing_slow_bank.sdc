# u_bank1 as if its cells were 30% slower than its own sign-off saw them.
set_timing_derate -late 1.30 -cell_delay [get_cells u_bank1/*]
