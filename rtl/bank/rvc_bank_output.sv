// Response and presence report registers of a bank.
module rvc_bank_output
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // READ STAGE
  input  logic                      read_valid,
  input  logic                      read_hit,
  input  logic [LINE_ADDR_BITS-1:0] read_line,
  input  logic [META_BITS-1:0]      read_meta,
  input  logic                      read_duplicate,
  input  logic                      read_tag_corrected,
  input  logic                      read_tag_dropped,
  input  logic [SET_BITS-1:0]       read_set,
  input  logic [1:0]                read_count,
  input  logic [LINE_BITS-1:0]      corrected,
  input  logic                      line_correctable,
  input  logic                      line_uncorrectable,

  // PORTS
  output logic                      rsp_valid,
  output logic                      rsp_hit,
  output logic [HDR_BITS-1:0]       rsp_hdr,
  output logic [LINE_BITS-1:0]      rsp_line,
  output logic [STATUS_BITS-1:0]    rsp_status,
  output logic                      pres_valid,
  output logic [SET_BITS-1:0]       pres_set,
  output logic [1:0]                pres_count
);

  logic                      load;
  logic                      line_enable;
  logic                      line_clk;
  logic [LINE_ADDR_BITS-1:0] header_line;
  logic [META_BITS-1:0]      header_meta;
  logic                      header_ue;
  logic [STATUS_BITS-1:0]    status;

  // STATUS
  always_comb begin
    status = '0;
    status[STATUS_LINE_CE] = read_hit && line_correctable;
    status[STATUS_LINE_UE] = read_hit && line_uncorrectable;
    status[STATUS_TAG_CE] = read_tag_corrected;
    status[STATUS_TAG_UE] = read_tag_dropped;
    status[STATUS_DUPLICATE] = read_duplicate;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_status <= '0;
      pres_valid <= 1'b0;
      pres_set <= '0;
      pres_count <= '0;
    end else begin
      rsp_valid <= read_valid;
      rsp_hit <= read_valid && read_hit;
      rsp_status <= read_valid ? status : '0;
      pres_valid <= read_valid;
      pres_set <= read_valid ? read_set : '0;
      pres_count <= read_valid ? read_count : '0;
    end
  end

  // LINE AND HEADER REGISTERS
  // The line registers have no reset. They load on a hit and are cleared in the
  // cycle after it and during reset, so the top can OR the line buses of all banks.
  assign load = rst_n && read_valid && read_hit;
  assign line_enable = load || rsp_hit || !rst_n;

  rvc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    header_line <= load ? read_line : '0;
    header_meta <= load ? read_meta : '0;
    header_ue <= load && (line_uncorrectable || read_duplicate);
    rsp_line <= load ? corrected : '0;
  end

  always_comb begin
    rsp_hdr = '0;
    rsp_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS] = header_line;
    rsp_hdr[HDR_META_LSB +: META_BITS] = header_meta;
    rsp_hdr[HDR_HIT] = rsp_hit;
    rsp_hdr[HDR_UE] = header_ue;
  end

endmodule
