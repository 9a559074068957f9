# The core's logic takes its synchronized reset straight from the reset
# synchronizer, whose assertion falls between clk edges.
/^  logic core_rst_n; /a\
  logic core_retimed_unused;\
  assign core_rst_n = core_async_rst_n;
s/\.data_out (core_rst_n)/.data_out (core_retimed_unused)/
