// Posted fill registers holding one line until a free slot writes it.
module rvc_bank_posted
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FILL
  input  logic                      load,           // fill in its slot, beat 0 in the beat register
  input  logic                      load_high,      // fill one cycle later, beat 1 in the beat register
  input  logic [LINE_ADDR_BITS-1:0] line,
  input  logic [META_BITS-1:0]      meta,
  input  logic [TAG_CHECK_BITS-1:0] check,
  input  logic [BEAT_BITS-1:0]      beat,
  input  logic                      victim,

  // RETIRE
  input  logic                      cancel,
  input  logic                      write,

  output logic                      posted_valid,
  output logic [LINE_ADDR_BITS-1:0] posted_line,
  output logic [META_BITS-1:0]      posted_meta,
  output logic [TAG_CHECK_BITS-1:0] posted_check,
  output logic                      posted_way,
  output logic [LINE_BITS-1:0]      posted_data,
  output logic                      replaced        // posted_data still shows the line replaced last cycle
);

  logic                 replace;
  logic                 low_clk;
  logic                 high_clk;
  logic                 keep_clk;
  logic [BEAT_BITS-1:0] low_half;
  logic [BEAT_BITS-1:0] high_half;
  logic [BEAT_BITS-1:0] kept_half;

  // VALID
  // A fill that arrives while another is posted replaces it, and the old one
  // is written in that fill's slot.
  assign replace = load && posted_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_valid <= 1'b0;
    end else if (load) begin
      posted_valid <= 1'b1;
    end else if (cancel || write) begin
      posted_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaced <= 1'b0;
    end else begin
      replaced <= replace;
    end
  end

  // ADDRESS AND FIRST HALF
  rvc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    posted_line <= line;
    posted_meta <= meta;
    posted_check <= check;
    low_half <= beat;
  end

  // WAY AND SECOND HALF
  rvc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    posted_way <= victim;
    high_half <= beat;
  end

  // OLD FIRST HALF
  // The replacing fill loads its first beat in its slot, one cycle before the
  // old line goes to the data arrays or to a lookup that hit it, so the old
  // first half is kept for that cycle. The second half changes a cycle later.
  rvc_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (replace),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    kept_half <= low_half;
  end

  assign posted_data = {high_half, replaced ? kept_half : low_half};

endmodule
