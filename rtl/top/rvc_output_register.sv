// Output register of a valid/ready link carrying a header and a line.
module rvc_output_register
  import rvc_pkg::*;
#(
  parameter int FIELD_BITS = 55,
  parameter int ENTRY_INDEX_BITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // LOAD
  input  logic                        load,
  input  logic [FIELD_BITS-1:0]       load_fields,
  input  logic [LINE_BITS-1:0]        load_line,
  input  logic [ENTRY_INDEX_BITS-1:0] load_entry,
  output logic                        free,          // a load this cycle is taken

  // LINK
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [FIELD_BITS-1:0]       out_fields,
  output logic [LINE_BITS-1:0]        out_line,

  // DEPARTURE
  output logic                        sent,
  output logic [ENTRY_INDEX_BITS-1:0] sent_entry
);

  logic                        line_clk;
  logic [ENTRY_INDEX_BITS-1:0] entry;

  assign free = !out_valid || out_ready;
  assign sent = out_valid && out_ready;
  assign sent_entry = entry;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (free) begin
      out_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load && free) begin
      out_fields <= load_fields;
      entry <= load_entry;
    end
  end

  // LINE
  rvc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load && free),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    out_line <= load_line;
  end

`ifndef SYNTHESIS
  // CHECKS
  // They start once the unit has taken its reset. After power-up the core's
  // retimed reset arrives two edges late, and the flops hold any value until
  // then.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on = 1'b1;
    end
  end
  /* verilator lint_on BLKSEQ */

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!load || free) else $error("load into a held output register");
    end
  end
`endif

endmodule
