# The held write, address and data are cleared by the register port's reset,
# which asserts between reg_clk edges.
s/^    if (load) begin$/    if (!port_rst_n) begin\n      hold_write <= 1'b0;\n      hold_address <= 8'd0;\n      hold_wdata <= 32'd0;\n    end else if (load) begin/
