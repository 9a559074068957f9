// Response unit that takes the banks' responses and steers each line to the read-response register or the writeback buffer.
module rvc_response
  import rvc_pkg::*;
#(
  parameter int ENTRY_INDEX_BITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // BANK RESPONSES
  input  logic [BANKS-1:0]            bank_valid,
  input  logic [BANKS-1:0]            bank_hit,
  input  logic [HDR_BITS-1:0]         bank_hdr [BANKS],
  input  logic [LINE_BITS-1:0]        bank_line [BANKS],
  input  logic [STATUS_BITS-1:0]      bank_status [BANKS],

  // COMMAND AT THE RESPONSE STAGE
  input  logic                        stage_valid,
  input  logic [1:0]                  stage_kind,
  input  logic [ENTRY_INDEX_BITS-1:0] stage_entry,
  input  logic [LINE_ADDR_BITS-1:0]   stage_line,
  input  logic [ID_BITS-1:0]          stage_id,

  // RESPONSE TO RECALL ENGINE
  output logic                        response_hit,
  output logic [LINE_ADDR_BITS-1:0]   response_line,
  output logic [META_BITS-1:0]        response_meta,
  output logic                        response_ue,
  input  logic                        read_queue_empty,
  output logic                        bypass,

  // WRITEBACK BUFFER
  output logic                        write_enable,
  output logic [ENTRY_INDEX_BITS-1:0] write_slot,
  output logic [LINE_BITS-1:0]        write_line,
  input  logic [LINE_BITS-1:0]        read_line,

  // READ RESPONSE REGISTER
  input  logic                        read_queue_load,
  input  logic [REPLY_BITS-1:0]       read_queue_fields,
  input  logic [ENTRY_INDEX_BITS-1:0] read_queue_entry,
  input  logic                        rdrsp_free,
  output logic                        rdrsp_load,
  output logic [REPLY_BITS-1:0]       rdrsp_fields,
  output logic [LINE_BITS-1:0]        rdrsp_line,
  output logic [ENTRY_INDEX_BITS-1:0] rdrsp_entry,

  // WRITEBACK REGISTER
  output logic [LINE_BITS-1:0]        wb_line,

  // EVENTS
  output logic                        read_hit,
  output logic                        read_miss,
  output logic                        snoop_hit,
  output logic                        snoop_miss,
  output logic [2:0]                  line_ce,
  output logic [2:0]                  line_ue,
  output logic [2:0]                  tag_ce,
  output logic [2:0]                  tag_ue,
  output logic                        duplicate,
  output logic                        error_valid,
  output logic [LINE_ADDR_BITS-1:0]   error_line,
  output logic [1:0]                  error_bank,
  output logic                        error_tag
);

  // RESPONSE REGISTER
  // Line and header buses are all zero from a bank without a hit, so the four are ORed.
  logic [LINE_BITS-1:0]      line_any;
  logic [LINE_ADDR_BITS-1:0] address_any;
  logic [META_BITS-1:0]      meta_any;
  logic                      ue_any;

  always_comb begin
    line_any = '0;
    address_any = '0;
    meta_any = '0;
    ue_any = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      line_any = line_any | bank_line[b];
      address_any = address_any | bank_hdr[b][HDR_LINE_LSB +: LINE_ADDR_BITS];
      meta_any = meta_any | bank_hdr[b][HDR_META_LSB +: META_BITS];
      ue_any = ue_any | bank_hdr[b][HDR_UE];
    end
  end

  logic                      line_clk;
  logic [LINE_BITS-1:0]      line_q;
  logic [LINE_ADDR_BITS-1:0] address_q;
  logic [META_BITS-1:0]      meta_q;
  logic                      ue_q;

  rvc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (|bank_hit),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= line_any;
    address_q <= address_any;
    meta_q <= meta_any;
    ue_q <= ue_any;
  end

  logic [BANKS-1:0]       valid_q;
  logic [BANKS-1:0]       hit_q;
  logic [STATUS_BITS-1:0] status_q [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      hit_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        status_q[b] <= '0;
      end
    end else begin
      valid_q <= bank_valid;
      hit_q <= bank_valid & bank_hit;
      for (int b = 0; b < BANKS; b++) begin
        status_q[b] <= bank_valid[b] ? bank_status[b] : '0;
      end
    end
  end

  // SUMMARY
  // Two banks hit at once only after an illegal duplicate eviction, and the
  // ORed line is then marked uncorrectable.
  logic multiple_hits;

  assign multiple_hits = (hit_q & (hit_q - 1'b1)) != '0;
  assign response_hit = |hit_q;
  assign response_line = address_q;
  assign response_meta = meta_q;
  assign response_ue = ue_q || multiple_hits;

  // STEERING
  // Every line is written to its entry's slot. A read line also goes straight
  // to the rdrsp register when no older read is waiting and the register is free.
  logic stage_read;
  logic stage_snoop;

  assign stage_read = stage_valid && stage_kind == KIND_READ;
  assign stage_snoop = stage_valid && stage_kind == KIND_SNOOP;

  assign write_enable = stage_valid && response_hit;
  assign write_slot = stage_entry;
  assign write_line = line_q;

  // The source selects depend on flops only, and rdrsp_ready reaches just the load.
  logic bypass_source;

  assign bypass_source = stage_read && response_hit && read_queue_empty;
  assign bypass = bypass_source && rdrsp_free;

  // READ RESPONSE SOURCES
  logic [REPLY_BITS-1:0] bypass_fields;

  assign bypass_fields = {response_ue, 1'b1, stage_id, response_meta, response_line};
  assign rdrsp_load = bypass || read_queue_load;
  assign rdrsp_fields = bypass_source ? bypass_fields : read_queue_fields;
  assign rdrsp_entry = bypass_source ? stage_entry : read_queue_entry;

  // A response without a line leaves whatever the buffer output holds on the line bus.
  assign rdrsp_line = bypass_source ? line_q : read_line;
  assign wb_line = read_line;

  // EVENTS
  logic [2:0] count_line_ce;
  logic [2:0] count_line_ue;
  logic [2:0] count_tag_ce;
  logic [2:0] count_tag_ue;

  // A response that found more than one copy returns no defined line, so the
  // uncorrectable status of the copies is neither counted nor captured; the
  // response is counted as a duplicate.
  logic       response_duplicate;
  logic       line_ue_counted [BANKS];

  always_comb begin
    response_duplicate = multiple_hits;
    for (int b = 0; b < BANKS; b++) begin
      response_duplicate = response_duplicate | status_q[b][STATUS_DUPLICATE];
    end
    for (int b = 0; b < BANKS; b++) begin
      line_ue_counted[b] = status_q[b][STATUS_LINE_UE] && !response_duplicate;
    end
  end

  always_comb begin
    count_line_ce = 3'd0;
    count_line_ue = 3'd0;
    count_tag_ce = 3'd0;
    count_tag_ue = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      count_line_ce = count_line_ce + {2'b0, status_q[b][STATUS_LINE_CE]};
      count_line_ue = count_line_ue + {2'b0, line_ue_counted[b]};
      count_tag_ce = count_tag_ce + {2'b0, status_q[b][STATUS_TAG_CE]};
      count_tag_ue = count_tag_ue + {2'b0, status_q[b][STATUS_TAG_UE]};
    end
  end

  assign read_hit = stage_read && response_hit;
  assign read_miss = stage_read && !response_hit;
  assign snoop_hit = stage_snoop && response_hit;
  assign snoop_miss = stage_snoop && !response_hit;
  assign line_ce = count_line_ce;
  assign line_ue = count_line_ue;
  assign tag_ce = count_tag_ce;
  assign tag_ue = count_tag_ue;
  assign duplicate = response_duplicate;

  // ERROR CAPTURE
  // The lowest bank with an uncorrectable error is reported. A line error
  // carries the line's own address, a tag error the command's address.
  always_comb begin
    error_valid = 1'b0;
    error_bank = 2'd0;
    error_tag = 1'b0;
    error_line = stage_line;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (line_ue_counted[b] || status_q[b][STATUS_TAG_UE]) begin
        error_valid = 1'b1;
        error_bank = 2'(b);
        error_tag = !line_ue_counted[b];
        error_line = line_ue_counted[b] ? response_line : stage_line;
      end
    end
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
      assert (valid_q == '0 || stage_valid) else $error("bank response without a command");
      assert (!(bypass_source && read_queue_load)) else $error("two loads of the rdrsp register");
      assert (!rdrsp_load || rdrsp_free) else $error("rdrsp register loaded while held");
    end
  end
`endif

endmodule
