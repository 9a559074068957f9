// West port unit with the eviction and read-request buffers and the read-response register.
module rvc_west_port
  import rvc_pkg::*;
#(
  parameter int ENTRY_INDEX_BITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,

  // EVICTION LINK
  input  logic                        evict_valid,
  output logic                        evict_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_BITS-1:0]         evict_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]        evict_line,

  // READ REQUEST LINK
  input  logic                        rdreq_valid,
  output logic                        rdreq_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_BITS-1:0]         rdreq_hdr,
  /* verilator lint_on UNUSEDSIGNAL */

  // READ RESPONSE LINK
  output logic                        rdrsp_valid,
  input  logic                        rdrsp_ready,
  output logic [HDR_BITS-1:0]         rdrsp_hdr,
  output logic [LINE_BITS-1:0]        rdrsp_line,

  // EVICTION TO ROUTER
  output logic                        evict_head_valid,
  output logic [LINE_ADDR_BITS-1:0]   evict_head_line,
  output logic [META_BITS-1:0]        evict_head_meta,
  output logic [BEAT_BITS-1:0]        evict_head_low,
  output logic [BEAT_BITS-1:0]        evict_other_high,
  output logic [1:0]                  evict_slot_valid,
  output logic [LINE_ADDR_BITS-1:0]   evict_slot_line [2],
  input  logic                        evict_pop,
  output logic                        evict_accepted,

  // READ REQUEST TO ROUTER
  output logic                        read_head_valid,
  output logic [LINE_ADDR_BITS-1:0]   read_head_line,
  output logic [ID_BITS-1:0]          read_head_id,
  output logic                        read_head_slot,
  output logic [LINE_ADDR_BITS-1:0]   read_slot_line [2],
  input  logic                        read_pop,

  // READ RESPONSE FROM RECALL ENGINE
  input  logic                        reply_load,
  input  logic [REPLY_BITS-1:0]       reply_fields,
  input  logic [LINE_BITS-1:0]        reply_line,
  input  logic [ENTRY_INDEX_BITS-1:0] reply_entry,
  output logic                        reply_free,
  output logic                        reply_sent,
  output logic [ENTRY_INDEX_BITS-1:0] reply_sent_entry
);

  localparam int EVICT_BITS = LINE_BITS + META_BITS + LINE_ADDR_BITS;
  localparam int REQUEST_BITS = ID_BITS + LINE_ADDR_BITS;

  // EVICTION BUFFER
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EVICT_BITS-1:0] evict_head;
  logic [EVICT_BITS-1:0] evict_other;
  logic [EVICT_BITS-1:0] evict_slot [2];
  logic                  evict_head_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  rvc_skid_buffer #(
    .WIDTH (EVICT_BITS)
  ) u_evict_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .in_valid    (evict_valid),
    .in_ready    (evict_ready),
    .in_data     ({evict_line, evict_hdr[HDR_META_LSB +: META_BITS], evict_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS]}),
    .head_valid  (evict_head_valid),
    .head_data   (evict_head),
    .other_data  (evict_other),
    .pop         (evict_pop),
    .head_slot   (evict_head_slot),
    .slot_valid  (evict_slot_valid),
    .slot_data   (evict_slot)
  );

  assign evict_head_line = evict_head[0 +: LINE_ADDR_BITS];
  assign evict_head_meta = evict_head[LINE_ADDR_BITS +: META_BITS];
  assign evict_head_low = evict_head[LINE_ADDR_BITS + META_BITS +: BEAT_BITS];
  assign evict_slot_line[0] = evict_slot[0][0 +: LINE_ADDR_BITS];
  assign evict_slot_line[1] = evict_slot[1][0 +: LINE_ADDR_BITS];
  assign evict_other_high = evict_other[LINE_ADDR_BITS + META_BITS + BEAT_BITS +: BEAT_BITS];
  assign evict_accepted = evict_valid && evict_ready;

  // READ REQUEST BUFFER
  logic [REQUEST_BITS-1:0] read_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUEST_BITS-1:0] read_other;
  logic [1:0]              read_slot_valid;
  logic [REQUEST_BITS-1:0] read_slot [2];
  /* verilator lint_on UNUSEDSIGNAL */

  rvc_skid_buffer #(
    .WIDTH (REQUEST_BITS)
  ) u_read_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .in_valid    (rdreq_valid),
    .in_ready    (rdreq_ready),
    .in_data     ({rdreq_hdr[HDR_ID_LSB +: ID_BITS], rdreq_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS]}),
    .head_valid  (read_head_valid),
    .head_data   (read_head),
    .other_data  (read_other),
    .pop         (read_pop),
    .head_slot   (read_head_slot),
    .slot_valid  (read_slot_valid),
    .slot_data   (read_slot)
  );

  assign read_head_line = read_head[0 +: LINE_ADDR_BITS];
  assign read_head_id = read_head[LINE_ADDR_BITS +: ID_BITS];
  assign read_slot_line[0] = read_slot[0][0 +: LINE_ADDR_BITS];
  assign read_slot_line[1] = read_slot[1][0 +: LINE_ADDR_BITS];

  // READ RESPONSE REGISTER
  logic [REPLY_BITS-1:0] rdrsp_fields;

  rvc_output_register #(
    .FIELD_BITS       (REPLY_BITS),
    .ENTRY_INDEX_BITS (ENTRY_INDEX_BITS)
  ) u_rdrsp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (reply_load),
    .load_fields (reply_fields),
    .load_line   (reply_line),
    .load_entry  (reply_entry),
    .free        (reply_free),
    .out_valid   (rdrsp_valid),
    .out_ready   (rdrsp_ready),
    .out_fields  (rdrsp_fields),
    .out_line    (rdrsp_line),
    .sent        (reply_sent),
    .sent_entry  (reply_sent_entry)
  );

  // Fields are held as {ue, hit, id, meta, line}.
  always_comb begin
    rdrsp_hdr = '0;
    rdrsp_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS] = rdrsp_fields[0 +: LINE_ADDR_BITS];
    rdrsp_hdr[HDR_META_LSB +: META_BITS] = rdrsp_fields[LINE_ADDR_BITS +: META_BITS];
    rdrsp_hdr[HDR_ID_LSB +: ID_BITS] = rdrsp_fields[LINE_ADDR_BITS + META_BITS +: ID_BITS];
    rdrsp_hdr[HDR_HIT] = rdrsp_fields[REPLY_BITS - 2];
    rdrsp_hdr[HDR_UE] = rdrsp_fields[REPLY_BITS - 1];
  end

endmodule
