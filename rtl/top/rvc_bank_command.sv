// Command registers driving one bank's command bus.
module rvc_bank_command
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // DISPATCH
  input  logic                      pending,      // a request waits at the router
  input  logic                      evict_pending, // an eviction waits at the router
  input  logic                      issue,
  input  logic                      issue_fill,
  input  logic [LINE_ADDR_BITS-1:0] issue_line,
  input  logic [META_BITS-1:0]      issue_meta,
  input  logic [BEAT_BITS-1:0]      issue_low,    // line[287:0] of the eviction sent now
  input  logic [BEAT_BITS-1:0]      issue_high,   // line[575:288] of the eviction sent last cycle

  // BANK COMMAND BUS
  output logic                      cmd_valid,
  output logic                      cmd_fill,
  output logic [LINE_ADDR_BITS-1:0] cmd_line,
  output logic [META_BITS-1:0]      cmd_meta,
  output logic [BEAT_BITS-1:0]      cmd_data
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_fill <= 1'b0;
    end else begin
      cmd_valid <= issue;
      cmd_fill <= issue && issue_fill;
    end
  end

  // ADDRESS
  // The address and data registers load whenever a request could be sent,
  // so their clock gates take flops only. The bank reads them only with
  // cmd_valid and cmd_fill.
  logic address_clk;

  rvc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    cmd_line <= issue_line;
    cmd_meta <= issue_meta;
  end

  // FILL DATA
  // Beat 1 is loaded while the fill is at the bank pins with beat 0.
  logic data_clk;

  rvc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (evict_pending || cmd_fill),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_data <= cmd_fill ? issue_high : issue_low;
  end

endmodule
