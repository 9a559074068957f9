// East port unit with the snoop buffer and the writeback register.
module rvc_east_port
  import rvc_pkg::*;
#(
  parameter int ENTRY_INDEX_BITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,

  // SNOOP LINK
  input  logic                        snp_valid,
  output logic                        snp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_BITS-1:0]         snp_hdr,
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITEBACK LINK
  output logic                        wb_valid,
  input  logic                        wb_ready,
  output logic [HDR_BITS-1:0]         wb_hdr,
  output logic [LINE_BITS-1:0]        wb_line,

  // SNOOP TO ROUTER
  output logic                        snoop_head_valid,
  output logic [LINE_ADDR_BITS-1:0]   snoop_head_line,
  output logic [ID_BITS-1:0]          snoop_head_id,
  output logic                        snoop_head_slot,
  output logic [1:0]                  snoop_slot_valid,
  output logic [LINE_ADDR_BITS-1:0]   snoop_slot_line [2],
  input  logic                        snoop_pop,

  // WRITEBACK FROM RECALL ENGINE
  input  logic                        reply_load,
  input  logic                        reply_kind,
  input  logic [REPLY_BITS-1:0]       reply_fields,
  input  logic [LINE_BITS-1:0]        reply_line,
  input  logic [ENTRY_INDEX_BITS-1:0] reply_entry,
  output logic                        reply_free,
  output logic                        reply_sent,
  output logic                        reply_sent_kind,
  output logic [ENTRY_INDEX_BITS-1:0] reply_sent_entry
);

  localparam int REQUEST_BITS = ID_BITS + LINE_ADDR_BITS;

  // SNOOP BUFFER
  logic [REQUEST_BITS-1:0] snoop_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUEST_BITS-1:0] snoop_other;
  logic [REQUEST_BITS-1:0] snoop_slot [2];
  /* verilator lint_on UNUSEDSIGNAL */

  rvc_skid_buffer #(
    .WIDTH (REQUEST_BITS)
  ) u_snoop_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .in_valid    (snp_valid),
    .in_ready    (snp_ready),
    .in_data     ({snp_hdr[HDR_ID_LSB +: ID_BITS], snp_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS]}),
    .head_valid  (snoop_head_valid),
    .head_data   (snoop_head),
    .other_data  (snoop_other),
    .pop         (snoop_pop),
    .head_slot   (snoop_head_slot),
    .slot_valid  (snoop_slot_valid),
    .slot_data   (snoop_slot)
  );

  assign snoop_head_line = snoop_head[0 +: LINE_ADDR_BITS];
  assign snoop_head_id = snoop_head[LINE_ADDR_BITS +: ID_BITS];
  assign snoop_slot_line[0] = snoop_slot[0][0 +: LINE_ADDR_BITS];
  assign snoop_slot_line[1] = snoop_slot[1][0 +: LINE_ADDR_BITS];

  // WRITEBACK REGISTER
  logic [REPLY_BITS:0] wb_fields;

  rvc_output_register #(
    .FIELD_BITS       (REPLY_BITS + 1),
    .ENTRY_INDEX_BITS (ENTRY_INDEX_BITS)
  ) u_wb (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (reply_load),
    .load_fields ({reply_kind, reply_fields}),
    .load_line   (reply_line),
    .load_entry  (reply_entry),
    .free        (reply_free),
    .out_valid   (wb_valid),
    .out_ready   (wb_ready),
    .out_fields  (wb_fields),
    .out_line    (wb_line),
    .sent        (reply_sent),
    .sent_entry  (reply_sent_entry)
  );

  // Fields are held as {kind, ue, hit, id, meta, line}.
  always_comb begin
    wb_hdr = '0;
    wb_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS] = wb_fields[0 +: LINE_ADDR_BITS];
    wb_hdr[HDR_META_LSB +: META_BITS] = wb_fields[LINE_ADDR_BITS +: META_BITS];
    wb_hdr[HDR_ID_LSB +: ID_BITS] = wb_fields[LINE_ADDR_BITS + META_BITS +: ID_BITS];
    wb_hdr[HDR_HIT] = wb_fields[REPLY_BITS - 2];
    wb_hdr[HDR_UE] = wb_fields[REPLY_BITS - 1];
    wb_hdr[HDR_KIND] = wb_fields[REPLY_BITS];
  end

  assign reply_sent_kind = wb_fields[REPLY_BITS];

endmodule
