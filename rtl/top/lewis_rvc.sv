// Lewis-RVC remote-line victim cache, top level with four bank partitions.
module lewis_rvc
  import rvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // WEST EDGE
  input  logic                 evict_valid,
  output logic                 evict_ready,
  input  logic [HDR_BITS-1:0]  evict_hdr,
  input  logic [LINE_BITS-1:0] evict_line,
  input  logic                 rdreq_valid,
  output logic                 rdreq_ready,
  input  logic [HDR_BITS-1:0]  rdreq_hdr,
  output logic                 rdrsp_valid,
  input  logic                 rdrsp_ready,
  output logic [HDR_BITS-1:0]  rdrsp_hdr,
  output logic [LINE_BITS-1:0] rdrsp_line,

  // EAST EDGE
  input  logic                 snp_valid,
  output logic                 snp_ready,
  input  logic [HDR_BITS-1:0]  snp_hdr,
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [HDR_BITS-1:0]  wb_hdr,
  output logic [LINE_BITS-1:0] wb_line,

  // SOUTH EDGE
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  output logic                 reg_ack,
  input  logic                 reg_we,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]           scan_out
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // CLOCK ACROSS THE BANKS
  // The trunk crosses u_bank3 and u_bank2 on their clock repeater bits, and
  // the branch to u_bank0 crosses u_bank1 on its bit.
  logic clk_south_channel;        // between u_bank3 and u_bank2
  logic clk_spine;                // the core's own registers, u_bank1 and u_bank2
  logic clk_north_channel;        // between u_bank1 and u_bank0

  // RESET SYNCHRONIZERS
  logic core_async_rst_n;         // rst_n in clk, asserted at any time
  logic core_rst_n;               // the same on clk edges, for all core logic
  logic cross_async_rst_n;        // reg_rst_n in clk, asserted at any time
  logic cross_rst_n;              // the same on clk edges, for the core side of the register crossing
  logic port_rst_n;               // reg_rst_n in reg_clk
  logic port_core_async_rst_n;    // rst_n in reg_clk, asserted at any time
  logic port_core_rst_n;          // the same on reg_clk edges

  rvc_reset_sync u_core_reset (
    .clk         (clk_spine),
    .async_rst_n (rst_n),
    .rst_n       (core_async_rst_n)
  );

  rvc_reset_sync u_cross_reset (
    .clk         (clk_spine),
    .async_rst_n (reg_rst_n),
    .rst_n       (cross_async_rst_n)
  );

  rvc_reset_sync u_port_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .rst_n       (port_rst_n)
  );

  rvc_reset_sync u_port_core_reset (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .rst_n       (port_core_async_rst_n)
  );

  // RESET RETIMING
  // A synchronized reset asserts at any time against its clock, so fed
  // straight to synchronous-reset flops it would clear some at one edge and
  // the rest at the next, while the banks, the registers and the other
  // domain keep sampling them. Each of these copies passes two plain flops
  // first, so that every flop that it clears clears at one edge. port_rst_n
  // is not retimed, because the flops that it clears are read elsewhere only
  // through a synchronizer.
  rvc_sync u_core_retime (
    .clk      (clk_spine),
    .rst_n    (1'b1),
    .data_in  (core_async_rst_n),
    .data_out (core_rst_n)
  );

  rvc_sync u_cross_retime (
    .clk      (clk_spine),
    .rst_n    (1'b1),
    .data_in  (cross_async_rst_n),
    .data_out (cross_rst_n)
  );

  rvc_sync u_port_core_retime (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (port_core_async_rst_n),
    .data_out (port_core_rst_n)
  );

`ifndef SYNTHESIS
  // RESET COPY CHECK
  // Each retimed copy may change only in the time step of a rising edge of
  // its own clock. The first change from unknown at power-up is not checked.
  realtime clk_edge_time;
  realtime reg_clk_edge_time;
  logic    core_known;
  logic    cross_known;
  logic    port_core_known;

  initial begin
    clk_edge_time = -1.0;
    reg_clk_edge_time = -1.0;
    core_known = 1'b0;
    cross_known = 1'b0;
    port_core_known = 1'b0;
  end

  // The edge times are taken with blocking assignments, so they are current
  // before the flops update in the same time step.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge reg_clk) reg_clk_edge_time = $realtime;
  /* verilator lint_on BLKSEQ */

  always @(core_rst_n) begin
    if (core_known && $realtime != clk_edge_time) begin
      $error("rst_n copy in clk changed between clk edges");
    end
    core_known = !$isunknown(core_rst_n);
  end

  always @(cross_rst_n) begin
    if (cross_known && $realtime != clk_edge_time) begin
      $error("reg_rst_n copy in clk changed between clk edges");
    end
    cross_known = !$isunknown(cross_rst_n);
  end

  always @(port_core_rst_n) begin
    if (port_core_known && $realtime != reg_clk_edge_time) begin
      $error("rst_n copy in reg_clk changed between reg_clk edges");
    end
    port_core_known = !$isunknown(port_core_rst_n);
  end
`endif

  // BANK RESET PIPELINE
  // One stage in the spine and one copy beside each bank. The input readies
  // stay low until the banks have left reset.
  logic             bank_reset_stage;
  logic [BANKS-1:0] bank_rst_n;
  logic [1:0]       run_delay;
  logic             run;

  always_ff @(posedge clk_spine) begin
    bank_reset_stage <= core_rst_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    always_ff @(posedge clk_spine) begin
      bank_rst_n[b] <= bank_reset_stage;
    end
  end

  always_ff @(posedge clk_spine) begin
    if (!core_rst_n) begin
      run_delay <= 2'b00;
    end else begin
      run_delay <= {run_delay[0], 1'b1};
    end
  end

  assign run = run_delay[1];

  // WEST PORT
  logic                      evict_head_valid;
  logic [LINE_ADDR_BITS-1:0] evict_head_line;
  logic [META_BITS-1:0]      evict_head_meta;
  logic [BEAT_BITS-1:0]      evict_head_low;
  logic [BEAT_BITS-1:0]      evict_other_high;
  logic [1:0]                evict_slot_valid;
  logic [LINE_ADDR_BITS-1:0] evict_slot_line [2];
  logic                      evict_pop;
  logic                      evict_accepted;
  logic                      read_head_valid;
  logic [LINE_ADDR_BITS-1:0] read_head_line;
  logic [ID_BITS-1:0]        read_head_id;
  logic                      read_head_slot;
  logic [LINE_ADDR_BITS-1:0] read_slot_line [2];
  logic                      read_pop;
  logic                      rdrsp_load;
  logic [REPLY_BITS-1:0]     rdrsp_fields;
  logic [LINE_BITS-1:0]      rdrsp_load_line;
  logic [INDEX_BITS-1:0]     rdrsp_entry;
  logic                      rdrsp_free;
  logic                      rdrsp_sent;
  logic [INDEX_BITS-1:0]     rdrsp_sent_entry;

  rvc_west_port #(
    .ENTRY_INDEX_BITS (INDEX_BITS)
  ) u_west (
    .clk              (clk_spine),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (run),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_hdr        (evict_hdr),
    .evict_line       (evict_line),
    .rdreq_valid      (rdreq_valid),
    .rdreq_ready      (rdreq_ready),
    .rdreq_hdr        (rdreq_hdr),
    .rdrsp_valid      (rdrsp_valid),
    .rdrsp_ready      (rdrsp_ready),
    .rdrsp_hdr        (rdrsp_hdr),
    .rdrsp_line       (rdrsp_line),
    .evict_head_valid (evict_head_valid),
    .evict_head_line  (evict_head_line),
    .evict_head_meta  (evict_head_meta),
    .evict_head_low   (evict_head_low),
    .evict_other_high (evict_other_high),
    .evict_slot_valid (evict_slot_valid),
    .evict_slot_line  (evict_slot_line),
    .evict_pop        (evict_pop),
    .evict_accepted   (evict_accepted),
    .read_head_valid  (read_head_valid),
    .read_head_line   (read_head_line),
    .read_head_id     (read_head_id),
    .read_head_slot   (read_head_slot),
    .read_slot_line   (read_slot_line),
    .read_pop         (read_pop),
    .reply_load       (rdrsp_load),
    .reply_fields     (rdrsp_fields),
    .reply_line       (rdrsp_load_line),
    .reply_entry      (rdrsp_entry),
    .reply_free       (rdrsp_free),
    .reply_sent       (rdrsp_sent),
    .reply_sent_entry (rdrsp_sent_entry)
  );

  // EAST PORT
  logic                      snoop_head_valid;
  logic [LINE_ADDR_BITS-1:0] snoop_head_line;
  logic [ID_BITS-1:0]        snoop_head_id;
  logic                      snoop_head_slot;
  logic [1:0]                snoop_slot_valid;
  logic [LINE_ADDR_BITS-1:0] snoop_slot_line [2];
  logic                      snoop_pop;
  logic                      wb_load;
  logic                      wb_kind;
  logic [REPLY_BITS-1:0]     wb_fields;
  logic [LINE_BITS-1:0]      wb_load_line;
  logic [INDEX_BITS-1:0]     wb_entry;
  logic                      wb_free;
  logic                      wb_sent;
  logic                      wb_sent_kind;
  logic [INDEX_BITS-1:0]     wb_sent_entry;

  rvc_east_port #(
    .ENTRY_INDEX_BITS (INDEX_BITS)
  ) u_east (
    .clk              (clk_spine),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (run),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_hdr          (snp_hdr),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_hdr           (wb_hdr),
    .wb_line          (wb_line),
    .snoop_head_valid (snoop_head_valid),
    .snoop_head_line  (snoop_head_line),
    .snoop_head_id    (snoop_head_id),
    .snoop_head_slot  (snoop_head_slot),
    .snoop_slot_valid (snoop_slot_valid),
    .snoop_slot_line  (snoop_slot_line),
    .snoop_pop        (snoop_pop),
    .reply_load       (wb_load),
    .reply_kind       (wb_kind),
    .reply_fields     (wb_fields),
    .reply_line       (wb_load_line),
    .reply_entry      (wb_entry),
    .reply_free       (wb_free),
    .reply_sent       (wb_sent),
    .reply_sent_kind  (wb_sent_kind),
    .reply_sent_entry (wb_sent_entry)
  );

  // PRESENCE FILTER
  logic [BANKS-1:0]    snoop_present;
  logic [BANKS-1:0]    read_present;
  logic [BANKS-1:0]    evict_full;
  logic                fill_valid;
  logic [BANKS-1:0]    fill_bank;
  logic [SET_BITS-1:0] fill_set;
  logic [BANKS-1:0]    pres_valid;
  logic [SET_BITS-1:0] pres_set [BANKS];
  logic [1:0]          pres_count [BANKS];

  rvc_presence u_presence (
    .clk           (clk_spine),
    .rst_n         (core_rst_n),
    .snoop_set     (snoop_head_line[SET_BITS-1:0]),
    .read_set      (read_head_line[SET_BITS-1:0]),
    .evict_set     (evict_head_line[SET_BITS-1:0]),
    .snoop_present (snoop_present),
    .read_present  (read_present),
    .evict_full    (evict_full),
    .fill_valid    (fill_valid),
    .fill_bank     (fill_bank),
    .fill_set      (fill_set),
    .pres_valid    (pres_valid),
    .pres_set      (pres_set),
    .pres_count    (pres_count)
  );

  // REQUEST ROUTER
  logic                      entry_available;
  logic                      read_room;
  logic [ENTRIES-1:0]        entry_read;
  logic [LINE_ADDR_BITS-1:0] entry_line [ENTRIES];
  logic                      issue_valid;
  logic [1:0]                issue_kind;
  logic [LINE_ADDR_BITS-1:0] issue_line;
  logic [ID_BITS-1:0]        issue_id;
  logic [BANKS-1:0]          bank_issue;
  logic                      bank_fill;
  logic [META_BITS-1:0]      bank_meta;

  rvc_router u_router (
    .clk              (clk_spine),
    .rst_n            (core_rst_n),
    .snoop_valid      (snoop_head_valid),
    .snoop_line       (snoop_head_line),
    .snoop_id         (snoop_head_id),
    .snoop_head_slot  (snoop_head_slot),
    .snoop_slot_valid (snoop_slot_valid),
    .snoop_slot_line  (snoop_slot_line),
    .snoop_pop        (snoop_pop),
    .read_valid       (read_head_valid),
    .read_line        (read_head_line),
    .read_id          (read_head_id),
    .read_head_slot   (read_head_slot),
    .read_slot_line   (read_slot_line),
    .read_pop         (read_pop),
    .evict_valid      (evict_head_valid),
    .evict_line       (evict_head_line),
    .evict_meta       (evict_head_meta),
    .evict_slot_valid (evict_slot_valid),
    .evict_slot_line  (evict_slot_line),
    .evict_pop        (evict_pop),
    .snoop_present    (snoop_present),
    .read_present     (read_present),
    .evict_full       (evict_full),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_set         (fill_set),
    .entry_available  (entry_available),
    .read_room        (read_room),
    .entry_read       (entry_read),
    .entry_line       (entry_line),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_line       (issue_line),
    .issue_id         (issue_id),
    .bank_issue       (bank_issue),
    .bank_fill        (bank_fill),
    .bank_meta        (bank_meta)
  );

  // BANK COMMANDS
  logic [BANKS-1:0]          cmd_valid;
  logic [BANKS-1:0]          cmd_fill;
  logic [LINE_ADDR_BITS-1:0] cmd_line [BANKS];
  logic [META_BITS-1:0]      cmd_meta [BANKS];
  logic [BEAT_BITS-1:0]      cmd_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_command
    rvc_bank_command u_command (
      .clk           (clk_spine),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .pending       (snoop_head_valid || read_head_valid || evict_head_valid),
      .evict_pending (evict_head_valid),
      .issue         (bank_issue[b]),
      .issue_fill    (bank_fill),
      .issue_line    (issue_line),
      .issue_meta    (bank_meta),
      .issue_low     (evict_head_low),
      .issue_high    (evict_other_high),
      .cmd_valid     (cmd_valid[b]),
      .cmd_fill      (cmd_fill[b]),
      .cmd_line      (cmd_line[b]),
      .cmd_meta      (cmd_meta[b]),
      .cmd_data      (cmd_data[b])
    );
  end

  // REGISTER PORT CROSSING
  // Flops of the register port whose nets cross u_bank3 and u_bank2 between
  // the south strip and the spine.
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;

  // REPEATER SETS
  // u_bank1 carries the ports of u_bank0, and u_bank2 those of u_bank3. The
  // south strip's nets cross u_bank3 and then u_bank2. u_bank0 carries
  // nothing. Every input that the top does not use is tied low, and unused
  // outputs are left open.
  logic [THRU_AWAY_BITS-1:0]   bank1_away_in;
  logic [THRU_TOWARD_BITS-1:0] bank1_toward_in;
  logic [THRU_AWAY_BITS-1:0]   bank2_away_in;
  logic [THRU_TOWARD_BITS-1:0] bank2_toward_in;
  logic [THRU_AWAY_BITS-1:0]   bank3_away_in;
  logic [THRU_TOWARD_BITS-1:0] bank3_toward_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [THRU_AWAY_BITS-1:0]   bank1_away_out;     // south bits unused
  logic [THRU_TOWARD_BITS-1:0] bank1_toward_out;   // scan and south bits unused
  logic [THRU_AWAY_BITS-1:0]   bank2_away_out;
  logic [THRU_TOWARD_BITS-1:0] bank2_toward_out;   // far scan and south scan bits unused
  logic [THRU_AWAY_BITS-1:0]   bank3_away_out;     // far bits unused
  logic [THRU_TOWARD_BITS-1:0] bank3_toward_out;   // far bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  // u_bank0 over u_bank1
  assign bank1_away_in[AWAY_CMD_VALID] = cmd_valid[0];
  assign bank1_away_in[AWAY_CMD_FILL] = cmd_fill[0];
  assign bank1_away_in[AWAY_CMD_LINE_LSB +: LINE_ADDR_BITS] = cmd_line[0];
  assign bank1_away_in[AWAY_CMD_META_LSB +: META_BITS] = cmd_meta[0];
  assign bank1_away_in[AWAY_CMD_DATA_LSB +: BEAT_BITS] = cmd_data[0];
  assign bank1_away_in[AWAY_RST_N] = bank_rst_n[0];
  assign bank1_away_in[AWAY_SCAN_IN_LSB +: 2] = 2'b00;
  assign bank1_away_in[THRU_AWAY_BITS-1:FAR_AWAY_BITS] = '0;
  assign bank1_toward_in[THRU_TOWARD_BITS-1:FAR_TOWARD_BITS] = '0;

  // u_bank3 over u_bank2, and the south strip's nets on to the spine
  assign bank2_away_in[AWAY_CMD_VALID] = cmd_valid[3];
  assign bank2_away_in[AWAY_CMD_FILL] = cmd_fill[3];
  assign bank2_away_in[AWAY_CMD_LINE_LSB +: LINE_ADDR_BITS] = cmd_line[3];
  assign bank2_away_in[AWAY_CMD_META_LSB +: META_BITS] = cmd_meta[3];
  assign bank2_away_in[AWAY_CMD_DATA_LSB +: BEAT_BITS] = cmd_data[3];
  assign bank2_away_in[AWAY_RST_N] = bank_rst_n[3];
  assign bank2_away_in[AWAY_SCAN_IN_LSB +: 2] = 2'b00;
  assign bank2_away_in[AWAY_REG_ACK] = core_acknowledge;
  assign bank2_away_in[AWAY_REG_RDATA_LSB +: 32] = core_rdata;
  assign bank2_away_in[AWAY_SCAN_OUT_LSB +: 8] = 8'd0;
  assign bank2_toward_in[THRU_TOWARD_BITS-1:FAR_TOWARD_BITS] = bank3_toward_out[THRU_TOWARD_BITS-1:FAR_TOWARD_BITS];

  // South strip's nets over u_bank3
  assign bank3_away_in[FAR_AWAY_BITS-1:0] = '0;
  assign bank3_away_in[THRU_AWAY_BITS-1:FAR_AWAY_BITS] = bank2_away_out[THRU_AWAY_BITS-1:FAR_AWAY_BITS];
  assign bank3_toward_in[FAR_TOWARD_BITS-1:0] = '0;
  assign bank3_toward_in[TOWARD_REG_REQUEST] = port_request;
  assign bank3_toward_in[TOWARD_REG_WRITE] = port_write;
  assign bank3_toward_in[TOWARD_REG_ADDR_LSB +: 8] = port_address;
  assign bank3_toward_in[TOWARD_REG_WDATA_LSB +: 32] = port_wdata;
  assign bank3_toward_in[TOWARD_SCAN_IN_LSB +: 8] = scan_in[7:0];

  // Chains 0 to 7 leave through the repeaters. The stitcher starts chain k
  // from bank2_toward_out[TOWARD_SCAN_IN_LSB + k] and ends it at
  // bank2_away_in[AWAY_SCAN_OUT_LSB + k], tied low here. Chain 8 stays in
  // the south strip.
  assign scan_out[7:0] = bank3_away_out[AWAY_SCAN_OUT_LSB +: 8];
  assign scan_out[8] = 1'b0;

  // BANKS
  // The spine sees each far bank's outputs after the near bank's repeaters.
  logic [BANKS-1:0]       rsp_valid;
  logic [BANKS-1:0]       rsp_hit;
  logic [HDR_BITS-1:0]    rsp_hdr [BANKS];
  logic [LINE_BITS-1:0]   rsp_line [BANKS];
  logic [STATUS_BITS-1:0] rsp_status [BANKS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]             bank_scan_out [1:2];
  /* verilator lint_on UNUSEDSIGNAL */

  assign rsp_valid[0] = bank1_toward_out[TOWARD_RSP_VALID];
  assign rsp_hit[0] = bank1_toward_out[TOWARD_RSP_HIT];
  assign rsp_hdr[0] = bank1_toward_out[TOWARD_RSP_HDR_LSB +: HDR_BITS];
  assign rsp_line[0] = bank1_toward_out[TOWARD_RSP_LINE_LSB +: LINE_BITS];
  assign rsp_status[0] = bank1_toward_out[TOWARD_RSP_STATUS_LSB +: STATUS_BITS];
  assign pres_valid[0] = bank1_toward_out[TOWARD_PRES_VALID];
  assign pres_set[0] = bank1_toward_out[TOWARD_PRES_SET_LSB +: SET_BITS];
  assign pres_count[0] = bank1_toward_out[TOWARD_PRES_COUNT_LSB +: 2];

  assign rsp_valid[3] = bank2_toward_out[TOWARD_RSP_VALID];
  assign rsp_hit[3] = bank2_toward_out[TOWARD_RSP_HIT];
  assign rsp_hdr[3] = bank2_toward_out[TOWARD_RSP_HDR_LSB +: HDR_BITS];
  assign rsp_line[3] = bank2_toward_out[TOWARD_RSP_LINE_LSB +: LINE_BITS];
  assign rsp_status[3] = bank2_toward_out[TOWARD_RSP_STATUS_LSB +: STATUS_BITS];
  assign pres_valid[3] = bank2_toward_out[TOWARD_PRES_VALID];
  assign pres_set[3] = bank2_toward_out[TOWARD_PRES_SET_LSB +: SET_BITS];
  assign pres_count[3] = bank2_toward_out[TOWARD_PRES_COUNT_LSB +: 2];

  rvc_bank u_bank0 (
    .clk             (clk_north_channel),
    .rst_n           (bank1_away_out[AWAY_RST_N]),
    .cmd_valid       (bank1_away_out[AWAY_CMD_VALID]),
    .cmd_fill        (bank1_away_out[AWAY_CMD_FILL]),
    .cmd_line        (bank1_away_out[AWAY_CMD_LINE_LSB +: LINE_ADDR_BITS]),
    .cmd_meta        (bank1_away_out[AWAY_CMD_META_LSB +: META_BITS]),
    .cmd_data        (bank1_away_out[AWAY_CMD_DATA_LSB +: BEAT_BITS]),
    .rsp_valid       (bank1_toward_in[TOWARD_RSP_VALID]),
    .rsp_hit         (bank1_toward_in[TOWARD_RSP_HIT]),
    .rsp_hdr         (bank1_toward_in[TOWARD_RSP_HDR_LSB +: HDR_BITS]),
    .rsp_line        (bank1_toward_in[TOWARD_RSP_LINE_LSB +: LINE_BITS]),
    .rsp_status      (bank1_toward_in[TOWARD_RSP_STATUS_LSB +: STATUS_BITS]),
    .pres_valid      (bank1_toward_in[TOWARD_PRES_VALID]),
    .pres_set        (bank1_toward_in[TOWARD_PRES_SET_LSB +: SET_BITS]),
    .pres_count      (bank1_toward_in[TOWARD_PRES_COUNT_LSB +: 2]),
    .thru_away_in    ('0),
    .thru_away_out   (),
    .thru_toward_in  ('0),
    .thru_toward_out (),
    .thru_clock_in   (1'b0),
    .thru_clock_out  (),
    .scan_en         (scan_en),
    .scan_in         (bank1_away_out[AWAY_SCAN_IN_LSB +: 2]),
    .scan_out        (bank1_toward_in[TOWARD_SCAN_OUT_LSB +: 2])
  );

  rvc_bank u_bank1 (
    .clk             (clk_spine),
    .rst_n           (bank_rst_n[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_fill        (cmd_fill[1]),
    .cmd_line        (cmd_line[1]),
    .cmd_meta        (cmd_meta[1]),
    .cmd_data        (cmd_data[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_hit         (rsp_hit[1]),
    .rsp_hdr         (rsp_hdr[1]),
    .rsp_line        (rsp_line[1]),
    .rsp_status      (rsp_status[1]),
    .pres_valid      (pres_valid[1]),
    .pres_set        (pres_set[1]),
    .pres_count      (pres_count[1]),
    .thru_away_in    (bank1_away_in),
    .thru_away_out   (bank1_away_out),
    .thru_toward_in  (bank1_toward_in),
    .thru_toward_out (bank1_toward_out),
    .thru_clock_in   (clk_spine),
    .thru_clock_out  (clk_north_channel),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (bank_scan_out[1])
  );

  rvc_bank u_bank2 (
    .clk             (clk_spine),
    .rst_n           (bank_rst_n[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_fill        (cmd_fill[2]),
    .cmd_line        (cmd_line[2]),
    .cmd_meta        (cmd_meta[2]),
    .cmd_data        (cmd_data[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_hit         (rsp_hit[2]),
    .rsp_hdr         (rsp_hdr[2]),
    .rsp_line        (rsp_line[2]),
    .rsp_status      (rsp_status[2]),
    .pres_valid      (pres_valid[2]),
    .pres_set        (pres_set[2]),
    .pres_count      (pres_count[2]),
    .thru_away_in    (bank2_away_in),
    .thru_away_out   (bank2_away_out),
    .thru_toward_in  (bank2_toward_in),
    .thru_toward_out (bank2_toward_out),
    .thru_clock_in   (clk_south_channel),
    .thru_clock_out  (clk_spine),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (bank_scan_out[2])
  );

  rvc_bank u_bank3 (
    .clk             (clk_south_channel),
    .rst_n           (bank2_away_out[AWAY_RST_N]),
    .cmd_valid       (bank2_away_out[AWAY_CMD_VALID]),
    .cmd_fill        (bank2_away_out[AWAY_CMD_FILL]),
    .cmd_line        (bank2_away_out[AWAY_CMD_LINE_LSB +: LINE_ADDR_BITS]),
    .cmd_meta        (bank2_away_out[AWAY_CMD_META_LSB +: META_BITS]),
    .cmd_data        (bank2_away_out[AWAY_CMD_DATA_LSB +: BEAT_BITS]),
    .rsp_valid       (bank2_toward_in[TOWARD_RSP_VALID]),
    .rsp_hit         (bank2_toward_in[TOWARD_RSP_HIT]),
    .rsp_hdr         (bank2_toward_in[TOWARD_RSP_HDR_LSB +: HDR_BITS]),
    .rsp_line        (bank2_toward_in[TOWARD_RSP_LINE_LSB +: LINE_BITS]),
    .rsp_status      (bank2_toward_in[TOWARD_RSP_STATUS_LSB +: STATUS_BITS]),
    .pres_valid      (bank2_toward_in[TOWARD_PRES_VALID]),
    .pres_set        (bank2_toward_in[TOWARD_PRES_SET_LSB +: SET_BITS]),
    .pres_count      (bank2_toward_in[TOWARD_PRES_COUNT_LSB +: 2]),
    .thru_away_in    (bank3_away_in),
    .thru_away_out   (bank3_away_out),
    .thru_toward_in  (bank3_toward_in),
    .thru_toward_out (bank3_toward_out),
    .thru_clock_in   (clk),
    .thru_clock_out  (clk_south_channel),
    .scan_en         (scan_en),
    .scan_in         (bank2_away_out[AWAY_SCAN_IN_LSB +: 2]),
    .scan_out        (bank2_toward_in[TOWARD_SCAN_OUT_LSB +: 2])
  );

  // RECALL ENGINE
  logic                      stage_valid;
  logic [1:0]                stage_kind;
  logic [INDEX_BITS-1:0]     stage_entry;
  logic [LINE_ADDR_BITS-1:0] stage_line;
  logic [ID_BITS-1:0]        stage_id;
  logic                      response_hit;
  logic [LINE_ADDR_BITS-1:0] response_line;
  logic [META_BITS-1:0]      response_meta;
  logic                      response_ue;
  logic                      bypass;
  logic                      read_queue_empty;
  logic                      buffer_read;
  logic [INDEX_BITS-1:0]     buffer_slot;
  logic                      queue_rdrsp_load;
  logic [REPLY_BITS-1:0]     queue_rdrsp_fields;
  logic [INDEX_BITS-1:0]     queue_rdrsp_entry;
  logic [ENTRY_BITS-1:0]     entries_in_use;

  rvc_recall #(
    .INDEX_BITS (INDEX_BITS)
  ) u_recall (
    .clk              (clk_spine),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .entry_available  (entry_available),
    .read_room        (read_room),
    .entry_read       (entry_read),
    .entry_line       (entry_line),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_line       (issue_line),
    .issue_id         (issue_id),
    .stage_valid      (stage_valid),
    .stage_kind       (stage_kind),
    .stage_entry      (stage_entry),
    .stage_line       (stage_line),
    .stage_id         (stage_id),
    .response_hit     (response_hit),
    .response_line    (response_line),
    .response_meta    (response_meta),
    .response_ue      (response_ue),
    .bypass           (bypass),
    .read_queue_empty (read_queue_empty),
    .buffer_read      (buffer_read),
    .buffer_slot      (buffer_slot),
    .rdrsp_free       (rdrsp_free),
    .rdrsp_load       (queue_rdrsp_load),
    .rdrsp_fields     (queue_rdrsp_fields),
    .rdrsp_entry      (queue_rdrsp_entry),
    .rdrsp_sent       (rdrsp_sent),
    .rdrsp_sent_entry (rdrsp_sent_entry),
    .wb_free          (wb_free),
    .wb_load          (wb_load),
    .wb_kind          (wb_kind),
    .wb_fields        (wb_fields),
    .wb_entry         (wb_entry),
    .wb_sent          (wb_sent),
    .wb_sent_entry    (wb_sent_entry),
    .entries_in_use   (entries_in_use)
  );

  // RESPONSE UNIT
  logic                      buffer_write;
  logic [INDEX_BITS-1:0]     buffer_write_slot;
  logic [LINE_BITS-1:0]      buffer_write_line;
  logic [LINE_BITS-1:0]      buffer_read_line;
  logic                      event_read_hit;
  logic                      event_read_miss;
  logic                      event_snoop_hit;
  logic                      event_snoop_miss;
  logic [2:0]                event_line_ce;
  logic [2:0]                event_line_ue;
  logic [2:0]                event_tag_ce;
  logic [2:0]                event_tag_ue;
  logic                      event_duplicate;
  logic                      error_valid;
  logic [LINE_ADDR_BITS-1:0] error_line;
  logic [1:0]                error_bank;
  logic                      error_tag;

  rvc_response #(
    .ENTRY_INDEX_BITS (INDEX_BITS)
  ) u_response (
    .clk               (clk_spine),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_valid        (rsp_valid),
    .bank_hit          (rsp_hit),
    .bank_hdr          (rsp_hdr),
    .bank_line         (rsp_line),
    .bank_status       (rsp_status),
    .stage_valid       (stage_valid),
    .stage_kind        (stage_kind),
    .stage_entry       (stage_entry),
    .stage_line        (stage_line),
    .stage_id          (stage_id),
    .response_hit      (response_hit),
    .response_line     (response_line),
    .response_meta     (response_meta),
    .response_ue       (response_ue),
    .read_queue_empty  (read_queue_empty),
    .bypass            (bypass),
    .write_enable      (buffer_write),
    .write_slot        (buffer_write_slot),
    .write_line        (buffer_write_line),
    .read_line         (buffer_read_line),
    .read_queue_load   (queue_rdrsp_load),
    .read_queue_fields (queue_rdrsp_fields),
    .read_queue_entry  (queue_rdrsp_entry),
    .rdrsp_free        (rdrsp_free),
    .rdrsp_load        (rdrsp_load),
    .rdrsp_fields      (rdrsp_fields),
    .rdrsp_line        (rdrsp_load_line),
    .rdrsp_entry       (rdrsp_entry),
    .wb_line           (wb_load_line),
    .read_hit          (event_read_hit),
    .read_miss         (event_read_miss),
    .snoop_hit         (event_snoop_hit),
    .snoop_miss        (event_snoop_miss),
    .line_ce           (event_line_ce),
    .line_ue           (event_line_ue),
    .tag_ce            (event_tag_ce),
    .tag_ue            (event_tag_ue),
    .duplicate         (event_duplicate),
    .error_valid       (error_valid),
    .error_line        (error_line),
    .error_bank        (error_bank),
    .error_tag         (error_tag)
  );

  // WRITEBACK BUFFER
  rvc_wb_buffer #(
    .ENTRY_INDEX_BITS (INDEX_BITS)
  ) u_wb_buffer (
    .clk          (clk_spine),
    .write_enable (buffer_write),
    .write_slot   (buffer_write_slot),
    .write_line   (buffer_write_line),
    .read_enable  (buffer_read),
    .read_slot    (buffer_slot),
    .read_line    (buffer_read_line)
  );

  // REGISTERS
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  rvc_registers u_registers (
    .clk            (clk_spine),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .read_hit       (event_read_hit),
    .read_miss      (event_read_miss),
    .snoop_hit      (event_snoop_hit),
    .snoop_miss     (event_snoop_miss),
    .eviction       (evict_accepted),
    .writeback      (wb_sent && !wb_sent_kind),
    .line_ce        (event_line_ce),
    .line_ue        (event_line_ue),
    .tag_ce         (event_tag_ce),
    .tag_ue         (event_tag_ue),
    .duplicate      (event_duplicate),
    .entries_in_use (entries_in_use),
    .error_valid    (error_valid),
    .error_line     (error_line),
    .error_bank     (error_bank),
    .error_tag      (error_tag)
  );

  rvc_register_port u_register_port (
    .reg_clk          (reg_clk),
    .port_rst_n       (port_rst_n),
    .port_core_rst_n  (port_core_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .clk              (clk_spine),
    .cross_rst_n      (cross_rst_n),
    .core_rst_n       (core_rst_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .request          (port_request),
    .hold_write       (port_write),
    .hold_address     (port_address),
    .hold_wdata       (port_wdata),
    .core_request     (bank2_toward_out[TOWARD_REG_REQUEST]),
    .core_write       (bank2_toward_out[TOWARD_REG_WRITE]),
    .core_address     (bank2_toward_out[TOWARD_REG_ADDR_LSB +: 8]),
    .core_wdata       (bank2_toward_out[TOWARD_REG_WDATA_LSB +: 32]),
    .acknowledge      (core_acknowledge),
    .rdata_hold       (core_rdata),
    .port_acknowledge (bank3_away_out[AWAY_REG_ACK]),
    .port_rdata       (bank3_away_out[AWAY_REG_RDATA_LSB +: 32])
  );

endmodule
