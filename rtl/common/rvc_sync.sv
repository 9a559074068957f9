// Two-flop synchronizer for signals entering a clock domain.
module rvc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      data_out <= '0;
    end else begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule
