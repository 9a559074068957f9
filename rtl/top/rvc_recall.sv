// Recall engine with the recall table, the response order on both output links and the writeback buffer's read port.
module rvc_recall
  import rvc_pkg::*;
#(
  parameter int INDEX_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ALLOCATION
  output logic                      entry_available,
  output logic                      read_room,
  output logic [ENTRIES-1:0]        entry_read,
  output logic [LINE_ADDR_BITS-1:0] entry_line [ENTRIES],
  input  logic                      issue_valid,
  input  logic [1:0]                issue_kind,
  input  logic [LINE_ADDR_BITS-1:0] issue_line,
  input  logic [ID_BITS-1:0]        issue_id,

  // RESPONSE STAGE
  output logic                      stage_valid,
  output logic [1:0]                stage_kind,
  output logic [INDEX_BITS-1:0]     stage_entry,
  output logic [LINE_ADDR_BITS-1:0] stage_line,
  output logic [ID_BITS-1:0]        stage_id,
  input  logic                      response_hit,
  input  logic [LINE_ADDR_BITS-1:0] response_line,
  input  logic [META_BITS-1:0]      response_meta,
  input  logic                      response_ue,
  input  logic                      bypass,
  output logic                      read_queue_empty,

  // WRITEBACK BUFFER READ PORT
  output logic                      buffer_read,
  output logic [INDEX_BITS-1:0]     buffer_slot,

  // READ RESPONSES
  input  logic                      rdrsp_free,
  output logic                      rdrsp_load,
  output logic [REPLY_BITS-1:0]     rdrsp_fields,
  output logic [INDEX_BITS-1:0]     rdrsp_entry,
  input  logic                      rdrsp_sent,
  input  logic [INDEX_BITS-1:0]     rdrsp_sent_entry,

  // WRITEBACKS AND SNOOP RESPONSES
  input  logic                      wb_free,
  output logic                      wb_load,
  output logic                      wb_kind,
  output logic [REPLY_BITS-1:0]     wb_fields,
  output logic [INDEX_BITS-1:0]     wb_entry,
  input  logic                      wb_sent,
  input  logic [INDEX_BITS-1:0]     wb_sent_entry,

  // STATUS
  output logic [ENTRY_BITS-1:0]     entries_in_use
);

  // Issue in cycle i, command at the bank pins in i+1, response register in i+6.
  localparam int STAGES = BANK_LATENCY + 2;
  localparam int MARK_BITS = 5;

  // RECALL TABLE
  logic [ENTRIES-1:0]        busy;
  logic [1:0]                kind [ENTRIES];
  logic [LINE_ADDR_BITS-1:0] address [ENTRIES];
  logic [ID_BITS-1:0]        id [ENTRIES];
  logic [META_BITS-1:0]      meta [ENTRIES];
  logic [ENTRIES-1:0]        ue;
  logic [ENTRIES-1:0]        has_line;       // a line came back, and is in the block while the entry is busy
  logic [ENTRIES-1:0]        reading;        // busy with a read
  logic [ENTRIES-1:0]        waiting;        // read miss held behind a line on wb
  logic [MARK_BITS-1:0]      wait_mark [ENTRIES];

  // ALLOCATION
  logic [INDEX_BITS-1:0] free_entry;

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_entry = INDEX_BITS'(e);
      end
    end
  end

  assign entry_available = !(&busy);

  // Reads may hold all but two entries, which stay for evictions and snoops,
  // so that neither ever waits for rdrsp.
  localparam int READ_LIMIT = ENTRIES - 2;

  logic [ENTRY_BITS-1:0] reads_held;
  logic                  read_issue;

  assign read_issue = issue_valid && issue_kind == KIND_READ;
  assign read_room = reads_held < ENTRY_BITS'(READ_LIMIT);
  assign entry_read = reading;
  assign entry_line = address;

  // RESPONSE DELAY LINE
  logic                      pipe_valid [1:STAGES];
  logic [1:0]                pipe_kind [1:STAGES];
  logic [INDEX_BITS-1:0]     pipe_entry [1:STAGES];
  logic [LINE_ADDR_BITS-1:0] stage_line_q;
  logic [ID_BITS-1:0]        stage_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= issue_valid;
      for (int k = 2; k <= STAGES; k++) begin
        pipe_valid[k] <= pipe_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_kind[1] <= issue_kind;
    pipe_entry[1] <= free_entry;
    for (int k = 2; k <= STAGES; k++) begin
      pipe_kind[k] <= pipe_kind[k - 1];
      pipe_entry[k] <= pipe_entry[k - 1];
    end
    stage_line_q <= address[pipe_entry[STAGES - 1]];
    stage_id_q <= id[pipe_entry[STAGES - 1]];
  end

  assign stage_valid = pipe_valid[STAGES];
  assign stage_kind = pipe_kind[STAGES];
  assign stage_entry = pipe_entry[STAGES];
  assign stage_line = stage_line_q;
  assign stage_id = stage_id_q;

  // TABLE CHECK
  // A read that missed every bank is held behind a line waiting for wb. A
  // snoop never meets a read line here, because the router holds it while a
  // read of its line has an entry.
  logic [ENTRIES-1:0] same_line;
  logic               writeback_match;
  logic               read_line_match;

  always_comb begin
    writeback_match = 1'b0;
    read_line_match = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      same_line[e] = busy[e] && has_line[e] && address[e] == stage_line;
      if (same_line[e] && !reading[e]) begin
        writeback_match = 1'b1;
      end
      if (same_line[e] && reading[e]) begin
        read_line_match = 1'b1;
      end
    end
  end

  logic stage_read;
  logic stage_snoop;
  logic stage_fill;

  assign stage_read = stage_valid && stage_kind == KIND_READ;
  assign stage_snoop = stage_valid && stage_kind == KIND_SNOOP;
  assign stage_fill = stage_valid && stage_kind == KIND_FILL;

  // ORDER QUEUES
  logic                  read_push;
  logic                  read_pop;
  logic                  read_two;
  logic [INDEX_BITS-1:0] read_head;
  logic [INDEX_BITS-1:0] read_second;
  logic                  wb_push;
  logic                  wb_pop;
  logic                  wb_empty;
  logic                  wb_two;
  logic [INDEX_BITS-1:0] wb_head;
  logic [INDEX_BITS-1:0] wb_second;

  assign read_push = stage_read && !bypass;
  assign wb_push = stage_snoop || (stage_fill && response_hit);

  rvc_recall_queue #(
    .DEPTH      (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (read_push),
    .push_entry (stage_entry),
    .pop        (read_pop),
    .empty      (read_queue_empty),
    .two        (read_two),
    .head       (read_head),
    .second     (read_second)
  );

  rvc_recall_queue #(
    .DEPTH      (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_wb_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (wb_push),
    .push_entry (stage_entry),
    .pop        (wb_pop),
    .empty      (wb_empty),
    .two        (wb_two),
    .head       (wb_head),
    .second     (wb_second)
  );

  // Responses that have entered the wb order, and those that have left the
  // block. A held read miss records the entered count and waits until as many
  // responses have left on wb.
  logic [MARK_BITS-1:0] wb_entered;
  logic [MARK_BITS-1:0] wb_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_entered <= '0;
      wb_left <= '0;
    end else begin
      if (wb_push) begin
        wb_entered <= wb_entered + 1'b1;
      end
      if (wb_sent) begin
        wb_left <= wb_left + 1'b1;
      end
    end
  end

  // BUFFER OUTPUT
  // The register file's output holds the last slot read until the next read.
  // A link whose head may leave this cycle has the next entry read ahead, so a
  // stream moves one line per cycle. A guess that fails costs one more read.
  logic                  held_valid;
  logic                  held_for_wb;
  logic [INDEX_BITS-1:0] held_entry;
  logic                  read_stalled;
  logic                  wb_stalled;
  logic                  turn_wb;

  logic                  read_holds_head;
  logic                  read_header_ready;
  logic                  read_leaving;
  logic [INDEX_BITS-1:0] read_target;
  logic                  read_target_ok;
  logic                  read_wants;
  logic                  wb_holds_head;
  logic                  wb_header_ready;
  logic                  wb_leaving;
  logic [INDEX_BITS-1:0] wb_target;
  logic                  wb_target_ok;
  logic                  wb_wants;
  logic                  grant_read;
  logic                  grant_wb;

  assign read_holds_head = !read_queue_empty && held_valid && !held_for_wb && held_entry == read_head;
  assign read_header_ready = !read_queue_empty && !has_line[read_head] && !waiting[read_head];
  assign read_leaving = read_holds_head || read_header_ready;
  assign read_target = read_leaving ? read_second : read_head;
  assign read_target_ok = read_leaving ? read_two : !read_queue_empty;
  assign read_wants = read_target_ok && has_line[read_target] && !read_stalled;

  assign wb_holds_head = !wb_empty && held_valid && held_for_wb && held_entry == wb_head;
  assign wb_header_ready = !wb_empty && !has_line[wb_head] && !waiting[wb_head];
  assign wb_leaving = wb_holds_head || wb_header_ready;
  assign wb_target = wb_leaving ? wb_second : wb_head;
  assign wb_target_ok = wb_leaving ? wb_two : !wb_empty;
  assign wb_wants = wb_target_ok && has_line[wb_target] && !wb_stalled;

  assign grant_wb = wb_wants && (turn_wb || !read_wants);
  assign grant_read = read_wants && !grant_wb;

  assign buffer_read = grant_read || grant_wb;
  assign buffer_slot = grant_wb ? wb_target : read_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_for_wb <= 1'b0;
      held_entry <= '0;
      read_stalled <= 1'b0;
      wb_stalled <= 1'b0;
      turn_wb <= 1'b0;
    end else begin
      if (buffer_read) begin
        held_valid <= 1'b1;
        held_for_wb <= grant_wb;
        held_entry <= buffer_slot;
      end else if ((read_holds_head && rdrsp_free) || (wb_holds_head && wb_free)) begin
        held_valid <= 1'b0;
      end
      read_stalled <= !rdrsp_free;
      wb_stalled <= !wb_free;
      if (read_wants && wb_wants) begin
        turn_wb <= !grant_wb;
      end
    end
  end

  // OUTPUT LOADS
  assign rdrsp_load = read_leaving && rdrsp_free;
  assign rdrsp_fields = {ue[read_head], has_line[read_head], id[read_head], meta[read_head], address[read_head]};
  assign rdrsp_entry = read_head;
  assign read_pop = rdrsp_load;

  assign wb_load = wb_leaving && wb_free;
  assign wb_kind = kind[wb_head] == KIND_SNOOP;
  assign wb_fields = {ue[wb_head], has_line[wb_head], id[wb_head], meta[wb_head], address[wb_head]};
  assign wb_entry = wb_head;
  assign wb_pop = wb_load;

  // TABLE UPDATE
  // Each entry's fields sit behind clock gates. The address and response
  // fields load at dispatch and again when a line comes back, and a lookup
  // then reloads its own address from the stage register.
  logic [ENTRIES-1:0]        issue_to;
  logic [ENTRIES-1:0]        line_to;
  logic [LINE_ADDR_BITS-1:0] returned_line;

  assign returned_line = stage_fill ? response_line : stage_line;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                      record_clk;
    logic                      request_clk;
    logic [LINE_ADDR_BITS-1:0] record_address;
    logic [META_BITS-1:0]      record_meta;
    logic                      record_ue;
    logic                      record_line;
    logic [1:0]                request_kind;
    logic [ID_BITS-1:0]        request_id;

    assign issue_to[e] = issue_valid && free_entry == INDEX_BITS'(e);
    assign line_to[e] = stage_valid && response_hit && stage_entry == INDEX_BITS'(e);

    rvc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (issue_to[e] || line_to[e]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (issue_to[e]) begin
        record_address <= issue_line;
        record_meta <= '0;
        record_ue <= 1'b0;
        record_line <= 1'b0;
      end else begin
        record_address <= returned_line;
        record_meta <= response_meta;
        record_ue <= response_ue;
        record_line <= 1'b1;
      end
    end

    rvc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (issue_to[e]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_kind <= issue_kind;
      request_id <= issue_id;
    end

    assign address[e] = record_address;
    assign meta[e] = record_meta;
    assign ue[e] = record_ue;
    assign has_line[e] = record_line;
    assign kind[e] = request_kind;
    assign id[e] = request_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      reading <= '0;
      waiting <= '0;
      reads_held <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (waiting[e] && wait_mark[e] == wb_left) begin
          waiting[e] <= 1'b0;
        end
      end

      if (issue_valid) begin
        busy[free_entry] <= 1'b1;
        reading[free_entry] <= read_issue;
        waiting[free_entry] <= 1'b0;
      end

      if (stage_fill && !response_hit) begin
        busy[stage_entry] <= 1'b0;
      end else if (stage_read && !response_hit) begin
        waiting[stage_entry] <= writeback_match;
      end

      // Every read leaves on rdrsp and nothing else does.
      if (rdrsp_sent) begin
        busy[rdrsp_sent_entry] <= 1'b0;
        reading[rdrsp_sent_entry] <= 1'b0;
      end
      if (wb_sent) begin
        busy[wb_sent_entry] <= 1'b0;
      end

      if (read_issue && !rdrsp_sent) begin
        reads_held <= reads_held + 1'b1;
      end else if (rdrsp_sent && !read_issue) begin
        reads_held <= reads_held - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read && !response_hit) begin
      wait_mark[stage_entry] <= wb_entered;
    end
  end

  // STATUS
  logic [ENTRY_BITS-1:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_count = busy_count + ENTRY_BITS'(busy[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= busy_count;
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
      assert (!issue_valid || entry_available) else $error("request sent without a recall entry");
      assert (!stage_valid || busy[stage_entry]) else $error("response for a free recall entry");
      assert (!(rdrsp_sent && wb_sent && rdrsp_sent_entry == wb_sent_entry)) else $error("entry left on both links");
      assert (!read_issue || read_room) else $error("read sent while reads hold their share of entries");
      assert (reads_held == ENTRY_BITS'($countones(reading))) else $error("read entry count out of step");
      assert (reading == (busy & reading)) else $error("read mark on a free entry");
      assert (!(stage_snoop && read_line_match)) else $error("snoop met a read line still inside");
    end
  end
`endif

endmodule
