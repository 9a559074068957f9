// Command and fill-data input registers of a bank.
module rvc_bank_input
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cmd_valid,
  input  logic                      cmd_fill,
  input  logic [LINE_ADDR_BITS-1:0] cmd_line,
  input  logic [META_BITS-1:0]      cmd_meta,
  input  logic [BEAT_BITS-1:0]      cmd_data,

  output logic                      slot_valid,
  output logic                      slot_fill,
  output logic [LINE_ADDR_BITS-1:0] slot_line,
  output logic [META_BITS-1:0]      slot_meta,
  output logic [BEAT_BITS-1:0]      beat
);

  logic beat_enable;
  logic beat_clk;

  // COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_fill <= cmd_fill;
    slot_line <= cmd_line;
    slot_meta <= cmd_meta;
  end

  // FILL DATA BEATS
  // Beat 0 comes with the fill and beat 1 in the next cycle, while the fill sits in its slot.
  assign beat_enable = (cmd_valid && cmd_fill) || (slot_valid && slot_fill);

  rvc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= cmd_data;
  end

endmodule
