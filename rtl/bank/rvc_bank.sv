// Bank partition holding two ways of every set with tag and line ECC.
module rvc_bank
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // COMMAND
  input  logic                      cmd_valid,
  input  logic                      cmd_fill,
  input  logic [LINE_ADDR_BITS-1:0] cmd_line,
  input  logic [META_BITS-1:0]      cmd_meta,
  input  logic [BEAT_BITS-1:0]      cmd_data,

  // RESPONSE
  output logic                      rsp_valid,
  output logic                      rsp_hit,
  output logic [HDR_BITS-1:0]       rsp_hdr,
  output logic [LINE_BITS-1:0]      rsp_line,
  output logic [STATUS_BITS-1:0]    rsp_status,

  // PRESENCE REPORT
  output logic                      pres_valid,
  output logic [SET_BITS-1:0]       pres_set,
  output logic [1:0]                pres_count,

  // REPEATER SET
  input  logic [THRU_AWAY_BITS-1:0]   thru_away_in,
  output logic [THRU_AWAY_BITS-1:0]   thru_away_out,
  input  logic [THRU_TOWARD_BITS-1:0] thru_toward_in,
  output logic [THRU_TOWARD_BITS-1:0] thru_toward_out,
  input  logic                        thru_clock_in,   // the top's clock on its way across the bank
  output logic                        thru_clock_out,

  // SCAN
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                scan_in,        // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                scan_out
);

  localparam int DATA_MACROS = WORDS / 2;
  localparam int DATA_BITS = WORD_BITS - 8;
  localparam int TAG_STORED_BITS = TAG_DATA_BITS + TAG_CHECK_BITS;

  // SLOT STAGE
  logic                      slot_valid;
  logic                      slot_fill;
  logic [LINE_ADDR_BITS-1:0] slot_line;
  logic [META_BITS-1:0]      slot_meta;
  logic [BEAT_BITS-1:0]      beat;
  logic [SET_BITS-1:0]       slot_set;
  logic [WAYS-1:0]           slot_ways_valid;
  logic                      slot_lru;
  logic                      spill_possible;
  logic                      through;        // fill arriving while a fill is posted
  logic                      posted_write;
  logic                      write_way;

  // TAG ARRAYS
  logic [WAYS-1:0]           tag_read;
  logic [WAYS-1:0]           tag_write;
  logic [SET_BITS-1:0]       tag_address;
  logic [TAG_CHECK_BITS-1:0] tag_check;
  logic [TAG_WORD_BITS-1:0]  tag_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data;  // bits above the check bits are unused
  /* verilator lint_on UNUSEDSIGNAL */

  // COMPARE STAGE
  logic                      compare_valid;
  logic                      compare_fill;
  logic [LINE_ADDR_BITS-1:0] compare_line;
  logic [WAYS-1:0]           compare_ways_read;
  logic                      compare_lru;
  logic [WAYS-1:0]           bypass_clear;
  logic [WAYS-1:0]           bypass_write;
  logic [SET_BITS-1:0]       compare_set;
  logic [TAG_BITS-1:0]       compare_tag;
  logic [WAYS-1:0]           compare_ways_valid;
  logic [WAYS-1:0]           match;
  logic [WAYS-1:0]           tag_correctable;
  logic [WAYS-1:0]           tag_uncorrectable;
  logic [WAYS-1:0][TAG_BITS-1:0]  corrected_tag;
  logic [WAYS-1:0][META_BITS-1:0] corrected_meta;
  logic                      posted_in_set;
  logic                      posted_match;
  logic                      victim;
  logic                      hit;
  logic                      data_read;
  logic                      data_way;
  logic                      from_posted;
  logic                      duplicate;
  logic                      tag_corrected;
  logic                      tag_dropped;
  logic [WAYS-1:0]           clear_ways;
  logic                      cancel;
  logic [1:0]                count;

  // DATA ARRAYS
  logic                      posted_data_write;
  logic [SET_BITS-1:0]       data_write_set;
  logic                      data_write_way;
  logic                      data_enable;
  logic [SET_BITS:0]         data_address;
  logic [DATA_MACROS-1:0][127:0] data_write_data;
  logic [WORDS-1:0][7:0]     check_write_data;
  logic [DATA_MACROS-1:0][127:0] data_read_data;
  logic [WORDS-1:0][7:0]     check_read_data;

  // READ STAGE
  logic                      read_valid;
  logic                      read_hit;
  logic                      read_from_posted;
  logic                      read_duplicate;
  logic                      read_tag_corrected;
  logic                      read_tag_dropped;
  logic [1:0]                read_count;
  logic [SET_BITS-1:0]       read_set;
  logic [LINE_ADDR_BITS-1:0] read_line;
  logic [META_BITS-1:0]      read_meta;
  logic [LINE_BITS-1:0]      corrected;
  logic                      line_correctable;
  logic                      line_uncorrectable;

  // POSTED FILL
  logic                      posted_valid;
  logic [LINE_ADDR_BITS-1:0] posted_line;
  logic [META_BITS-1:0]      posted_meta;
  logic [TAG_CHECK_BITS-1:0] posted_check;
  logic                      posted_way;
  logic [LINE_BITS-1:0]      posted_data;
  logic [SET_BITS-1:0]       posted_set;
  logic                      replaced;       // the fill in the compare stage took a posted fill's place

  assign scan_out = '0;

  // INPUT REGISTERS
  rvc_bank_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_fill   (cmd_fill),
    .cmd_line   (cmd_line),
    .cmd_meta   (cmd_meta),
    .cmd_data   (cmd_data),
    .slot_valid (slot_valid),
    .slot_fill  (slot_fill),
    .slot_line  (slot_line),
    .slot_meta  (slot_meta),
    .beat       (beat)
  );

  assign slot_set = slot_line[SET_BITS-1:0];

  // VALID AND LRU FLOPS
  rvc_bank_state u_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_set   (slot_set),
    .read_valid (slot_ways_valid),
    .read_lru   (slot_lru),
    .clear_set  (compare_set),
    .clear_ways (clear_ways),
    .fill_write (posted_write),
    .fill_keep  (!cancel),
    .fill_set   (posted_set),
    .fill_way   (write_way)
  );

  // SLOT STAGE
  // A fill spills only when both ways are still valid in its compare cycle. The
  // victim is then the LRU way, so that is the only tag it needs to read. A
  // fill that meets a posted fill always finds a free way and reads no tag.
  assign spill_possible = slot_ways_valid == '1 && !posted_valid;

  // The posted tag is written in a slot without a command, or in the slot of
  // the next fill, which reads no victim tag. When that slot directly follows
  // the fill, the victim is still being chosen in the compare stage.
  assign through = slot_valid && slot_fill && posted_valid;
  assign posted_write = posted_valid && (!slot_valid || slot_fill);
  assign write_way = (compare_valid && compare_fill) ? victim : posted_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_control
    assign tag_read[w] = slot_valid && (!slot_fill || (spill_possible && slot_lru == 1'(w)));
    assign tag_write[w] = posted_write && write_way == 1'(w);
  end

  assign tag_address = posted_write ? posted_set : slot_set;

  // The check bits are formed in the fill's slot and posted with the tag.
  rvc_tag_encode u_tag_encode (
    .data  ({slot_meta, slot_line[LINE_ADDR_BITS-1:SET_BITS]}),
    .check (tag_check)
  );

  always_comb begin
    tag_write_data = '0;
    tag_write_data[TAG_BITS-1:0] = posted_line[LINE_ADDR_BITS-1:SET_BITS];
    tag_write_data[TAG_DATA_BITS-1:TAG_BITS] = posted_meta;
    tag_write_data[TAG_STORED_BITS-1:TAG_DATA_BITS] = posted_check;
  end

  // TAG ARRAYS
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    rvc_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (tag_read[w] || tag_write[w]),
      .write      (tag_write[w]),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[w])
    );
  end

  // COMPARE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_fill <= slot_fill;
    compare_line <= slot_line;
    compare_ways_read <= slot_ways_valid;
    compare_lru <= slot_lru;
    bypass_clear <= (slot_set == compare_set) ? clear_ways : '0;
    bypass_write <= (through && !cancel && posted_set == slot_set) ? WAYS'(1) << write_way : '0;
  end

  assign compare_set = compare_line[SET_BITS-1:0];
  assign compare_tag = compare_line[LINE_ADDR_BITS-1:SET_BITS];

  // The valid flops were read in the slot, before the command ahead cleared its
  // ways and before a write-through fill's posted write set its way.
  assign compare_ways_valid = (compare_ways_read & ~bypass_clear) | bypass_write;

  // TAG COMPARE
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    rvc_bank_tag_compare u_compare (
      .stored         (tag_read_data[w][TAG_STORED_BITS-1:0]),
      .request_tag    (compare_tag),
      .match          (match[w]),
      .correctable    (tag_correctable[w]),
      .uncorrectable  (tag_uncorrectable[w]),
      .corrected_tag  (corrected_tag[w]),
      .corrected_meta (corrected_meta[w])
    );
  end

  assign posted_set = posted_line[SET_BITS-1:0];
  assign posted_in_set = posted_valid && posted_set == compare_set;
  assign posted_match = posted_in_set && posted_line[LINE_ADDR_BITS-1:SET_BITS] == compare_tag;

  // WAY SELECT
  rvc_bank_way_select u_select (
    .command_valid     (compare_valid),
    .command_fill      (compare_fill),
    .ways_valid        (compare_ways_valid),
    .lru               (compare_lru),
    .match             (match),
    .tag_correctable   (tag_correctable),
    .tag_uncorrectable (tag_uncorrectable),
    .posted_match      (posted_match),
    .posted_in_set     (posted_in_set),
    .victim            (victim),
    .hit               (hit),
    .data_read         (data_read),
    .data_way          (data_way),
    .from_posted       (from_posted),
    .duplicate         (duplicate),
    .tag_corrected     (tag_corrected),
    .tag_dropped       (tag_dropped),
    .clear_ways        (clear_ways),
    .cancel            (cancel),
    .count             (count)
  );

  // POSTED FILL
  rvc_bank_posted u_posted (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (slot_valid && slot_fill),
    .load_high    (compare_valid && compare_fill),
    .line         (slot_line),
    .meta         (slot_meta),
    .check        (tag_check),
    .beat         (beat),
    .victim       (victim),
    .cancel       (cancel),
    .write        (posted_write),
    .posted_valid (posted_valid),
    .posted_line  (posted_line),
    .posted_meta  (posted_meta),
    .posted_check (posted_check),
    .posted_way   (posted_way),
    .posted_data  (posted_data),
    .replaced     (replaced)
  );

  // The line follows its tag into the arrays one cycle later, in a cycle whose
  // compare stage reads no line, because it holds nothing or a free-way fill. A
  // write-through fill has replaced the posted address by then, so the write
  // address is taken with the tag write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_data_write <= 1'b0;
    end else begin
      posted_data_write <= posted_write && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (posted_write) begin
      data_write_set <= posted_set;
      data_write_way <= write_way;
    end
  end

  // DATA ARRAYS
  assign data_enable = posted_data_write || data_read;
  assign data_address = posted_data_write ? {data_write_set, data_write_way} : {compare_set, data_way};

  for (genvar k = 0; k < WORDS; k++) begin : g_write_word
    assign data_write_data[k/2][(k%2)*DATA_BITS +: DATA_BITS] = posted_data[k*WORD_BITS +: DATA_BITS];
    assign check_write_data[k] = posted_data[k*WORD_BITS+DATA_BITS +: 8];
  end

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
    rvc_data_ram u_data_ram (
      .clk        (clk),
      .enable     (data_enable),
      .write      (posted_data_write),
      .address    (data_address),
      .write_data (data_write_data[m]),
      .read_data  (data_read_data[m])
    );
  end

  rvc_check_ram u_check_ram (
    .clk        (clk),
    .enable     (data_enable),
    .write      (posted_data_write),
    .address    (data_address),
    .write_data (check_write_data),
    .read_data  (check_read_data)
  );

  // READ STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_hit <= hit;
    read_from_posted <= from_posted;
    read_duplicate <= duplicate;
    read_tag_corrected <= tag_corrected;
    read_tag_dropped <= tag_dropped;
    read_count <= count;
    read_set <= compare_set;
    read_line <= compare_fill ? {corrected_tag[victim], compare_set} : compare_line;
    read_meta <= from_posted ? posted_meta : corrected_meta[data_way];
  end

  // LINE CORRECTION
  rvc_bank_data_stage u_data_stage (
    .from_posted   (read_from_posted),
    .data_read     (data_read_data),
    .check_read    (check_read_data),
    .posted_data   (posted_data),
    .corrected     (corrected),
    .correctable   (line_correctable),
    .uncorrectable (line_uncorrectable)
  );

  // OUTPUT REGISTERS
  rvc_bank_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_hit           (read_hit),
    .read_line          (read_line),
    .read_meta          (read_meta),
    .read_duplicate     (read_duplicate),
    .read_tag_corrected (read_tag_corrected),
    .read_tag_dropped   (read_tag_dropped),
    .read_set           (read_set),
    .read_count         (read_count),
    .corrected          (corrected),
    .line_correctable   (line_correctable),
    .line_uncorrectable (line_uncorrectable),
    .rsp_valid          (rsp_valid),
    .rsp_hit            (rsp_hit),
    .rsp_hdr            (rsp_hdr),
    .rsp_line           (rsp_line),
    .rsp_status         (rsp_status),
    .pres_valid         (pres_valid),
    .pres_set           (pres_set),
    .pres_count         (pres_count)
  );

  // REPEATER SET
  rvc_repeater #(.BITS(THRU_AWAY_BITS)) u_away (
    .in  (thru_away_in),
    .out (thru_away_out)
  );

  rvc_repeater #(.BITS(THRU_TOWARD_BITS)) u_toward (
    .in  (thru_toward_in),
    .out (thru_toward_out)
  );

  rvc_repeater #(.BITS(1)) u_clock (
    .in  (thru_clock_in),
    .out (thru_clock_out)
  );

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checked only after the bank has seen its reset and while it is out of
  // it. In a netlist simulation of the top, the reset pipeline can start at 1
  // while the bank's own state is still arbitrary.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_access
    tag_single_access: assert property (@(posedge clk)
      disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({tag_read[w], tag_write[w]}))
      !(tag_read[w] && tag_write[w]));
  end

  data_single_access: assert property (@(posedge clk)
    disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({data_read, posted_data_write}))
    !(data_read && posted_data_write));

  fill_after_fill: assert property (@(posedge clk)
    disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({slot_valid, slot_fill, compare_valid, compare_fill}))
    !(slot_valid && slot_fill && compare_valid && compare_fill));

  fill_while_posted: assert property (@(posedge clk)
    disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({compare_valid, replaced, compare_ways_valid}))
    !(compare_valid && replaced && compare_ways_valid == '1));
`endif

endmodule
