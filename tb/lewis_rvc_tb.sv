module lewis_rvc_tb;
  import rvc_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  real period_ns = 1.0;

  // WEST AND EAST LINKS
  logic evict_valid = 1'b0;
  logic evict_ready;
  logic [63:0] evict_hdr = '0;
  logic [575:0] evict_line = '0;
  logic rdreq_valid = 1'b0;
  logic rdreq_ready;
  logic [63:0] rdreq_hdr = '0;
  logic rdrsp_valid;
  logic rdrsp_ready = 1'b0;
  logic [63:0] rdrsp_hdr;
  logic [575:0] rdrsp_line;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [63:0] snp_hdr = '0;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic [63:0] wb_hdr;
  logic [575:0] wb_line;

  // REGISTER PORT AND SCAN
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  lewis_rvc dut (
    .clk(clk),
    .rst_n(rst_n),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_hdr(evict_hdr),
    .evict_line(evict_line),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_hdr(rdreq_hdr),
    .rdrsp_valid(rdrsp_valid),
    .rdrsp_ready(rdrsp_ready),
    .rdrsp_hdr(rdrsp_hdr),
    .rdrsp_line(rdrsp_line),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_hdr(snp_hdr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_hdr(wb_hdr),
    .wb_line(wb_line),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  rvc_model model;
  rvc_random rng;
  rvc_lru8 lru;
  string test_name = "";
  longint unsigned seed = 1;
  longint unsigned edge_index = 0;              // the rising edge that comes next
  longint unsigned edge_limit = 90000;          // the reset_core run takes about 50,000 cycles
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  typedef struct {
    hdr_t hdr;
    line_t line;
    longint unsigned not_before;
  } item_t;

  typedef struct {
    bit wb;
    hdr_t hdr;
    longint unsigned edge_index;
    longint unsigned latency;
  } delivery_t;

  // Directed requests, offered in order from their edge on
  item_t evict_queue [$];
  item_t read_queue [$];
  item_t snoop_queue [$];
  bit evict_loaded = 1'b0;
  bit read_loaded = 1'b0;
  bit snoop_loaded = 1'b0;
  addr_t read_loaded_line = '0;
  addr_t snoop_loaded_line = '0;

  // Random traffic settings
  int evict_pct = 0;
  int read_pct = 0;
  int snoop_pct = 0;
  int read_hit_pct = 100;
  int snoop_hit_pct = 100;
  int race_pct = 0;
  int rdrsp_ready_pct = 100;
  int wb_ready_pct = 100;
  int ce_pct = 0;
  int ue_pct = 0;
  int evict_budget = -1;                        // generated evictions left, -1 for no limit
  bit fill_in_order = 1'b0;
  int next_fill_set = 0;
  int set_range = SETS;
  int set_spacing = 0;                          // sets of the last N generated evictions are not reused
  bit separate_sets = 1'b0;                     // reads and evictions keep out of each other's recent sets
  longint unsigned read_set_edge [SETS] = '{default: 0};
  longint unsigned evict_set_edge [SETS] = '{default: 0};
  int recent_sets [$];
  logic [7:0] read_id = 8'h00;
  logic [7:0] snoop_id = 8'h80;

  // Lines that a generated read or snoop may take, and lines with a lookup offered or outstanding
  addr_t pool [$];
  int pool_slot [addr_t];
  int busy [addr_t];
  addr_t recent_lines [$];

  // Observations
  delivery_t deliveries [$];
  longint unsigned evict_edge_of [addr_t];
  longint unsigned read_edge_of [addr_t];
  longint unsigned snoop_edge_of [addr_t];
  longint unsigned last_output_edge = 0;
  int unsigned evict_transfers = 0;
  int unsigned read_transfers = 0;
  int unsigned snoop_transfers = 0;
  int unsigned rdrsp_transfers = 0;
  int unsigned wb_transfers = 0;
  longint unsigned window_start = 0;
  longint unsigned window_end = 0;
  int unsigned window_lines = 0;
  int unsigned window_evicts = 0;
  int unsigned window_reads = 0;

  // Spill victims that the bench can name, in the order their writebacks must leave
  addr_t expected_victims [$];
  addr_t placed [SETS][4][$];                   // lines of each set in each bank, oldest first

  // Core reset control and its checks
  bit core_reset = 1'b1;
  bit core_low = 1'b0;                          // the core's flops take their reset at the coming edge
  bit [1:0] edge_low = '0;                      // rst_n low at the last two clk edges, newest in bit 0
  int unsigned low_edges = 0;
  int unsigned high_edges = 0;
  bit [2:0] ready_seen = '0;
  realtime core_release_time = 0;
  realtime reg_release_time = 0;

  // Output hold rule
  bit rdrsp_waiting = 1'b0;
  hdr_t rdrsp_held_hdr = '0;
  line_t rdrsp_held_line = '0;
  bit wb_waiting = 1'b0;
  hdr_t wb_held_hdr = '0;
  line_t wb_held_line = '0;

  // Register port
  bit reg_open = 1'b0;
  bit reg_reading = 1'b0;
  logic reg_ack_before = 1'b0;
  logic reg_reset_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  bit reg_checking = 1'b0;
  logic [31:0] scratch_value = '0;
  int unsigned core_low_reg_edges = 0;          // reg_clk edges since rst_n was last sampled at 1
  int unsigned core_high_reg_edges = 0;         // reg_clk edges since rst_n was last sampled at 0
  bit reg_raised_in_reset = 1'b0;               // the open access was raised after forwarding stopped
  int err_bank = -1;                            // bank expected in ERR_INFO, -1 when unknown

  // REPORTING
  function automatic void finish_run(bit pass);
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d cycles (core reset in %0d), transfers: evict %0d, rdreq %0d, snp %0d, rdrsp %0d, wb %0d",
             test_name, edge_index, low_edges, evict_transfers, read_transfers, snoop_transfers, rdrsp_transfers,
             wb_transfers);
    if (pass && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("ERROR %s edge %0d (%0t): %s", test_name, edge_index, $realtime, message);
    errors++;
    if (errors >= 8)
      finish_run(1'b0);
  endfunction

  // POOL OF HELD LINES
  function automatic void pool_add(addr_t line);
    if (pool_slot.exists(line) || busy.exists(line))
      return;
    pool_slot[line] = pool.size();
    pool.push_back(line);
  endfunction

  function automatic void pool_remove(addr_t line);
    int slot;
    addr_t moved;
    if (!pool_slot.exists(line))
      return;
    slot = pool_slot[line];
    moved = pool[pool.size() - 1];
    pool[slot] = moved;
    pool_slot[moved] = slot;
    void'(pool.pop_back());
    pool_slot.delete(line);
  endfunction

  function automatic addr_t pool_take();
    addr_t line;
    line = pool[rng.below(pool.size())];
    pool_remove(line);
    return line;
  endfunction

  function automatic void busy_add(addr_t line);
    pool_remove(line);
    if (busy.exists(line))
      busy[line]++;
    else
      busy[line] = 1;
  endfunction

  function automatic void busy_release(addr_t line);
    if (!busy.exists(line))
      return;
    busy[line]--;
    if (busy[line] == 0) begin
      busy.delete(line);
      if (model.holds(line))
        pool_add(line);
    end
  endfunction

  function automatic void remember(addr_t line);
    recent_lines.push_back(line);
    if (recent_lines.size() > 32)
      void'(recent_lines.pop_front());
  endfunction

  // STIMULUS
  function automatic hdr_t junk_hdr();
    return rng.next();
  endfunction

  function automatic line_t junk_line();
    line_t line;
    for (int k = 0; k < 9; k++)
      line[64*k +: 64] = rng.next();
    return line;
  endfunction

  function automatic hdr_t evict_header(addr_t line, meta_t meta);
    hdr_t hdr;
    hdr = junk_hdr();
    hdr[39:0] = line;
    hdr[44:40] = meta;
    return hdr;
  endfunction

  function automatic hdr_t lookup_header(addr_t line, logic [7:0] id);
    hdr_t hdr;
    hdr = junk_hdr();
    hdr[39:0] = line;
    hdr[55:48] = id;
    return hdr;
  endfunction

  function automatic addr_t fresh_line(int set);
    addr_t line;
    do begin
      line = {rng.next()[32:0], 7'(set)};
    end while (model.holds(line) || busy.exists(line));
    return line;
  endfunction

  function automatic line_t clean_line();
    return line_encode(rng.data());
  endfunction

  function automatic void push_evict(addr_t line, meta_t meta, line_t raw, longint unsigned not_before);
    item_t item;
    item.hdr = evict_header(line, meta);
    item.line = raw;
    item.not_before = not_before;
    evict_queue.push_back(item);
  endfunction

  function automatic void push_read(addr_t line, longint unsigned not_before);
    item_t item;
    item.hdr = lookup_header(line, read_id);
    item.line = '0;
    item.not_before = not_before;
    read_id++;
    read_queue.push_back(item);
  endfunction

  function automatic void push_snoop(addr_t line, longint unsigned not_before);
    item_t item;
    item.hdr = lookup_header(line, snoop_id);
    item.line = '0;
    item.not_before = not_before;
    snoop_id++;
    snoop_queue.push_back(item);
  endfunction

  function automatic int choose_set();
    int set;
    bit used;
    if (fill_in_order) begin
      set = next_fill_set % SETS;
      next_fill_set++;
      return set;
    end
    do begin
      set = int'(rng.below(set_range));
      used = 0;
      foreach (recent_sets[i])
        if (recent_sets[i] == set)
          used = 1;
      if (separate_sets && edge_index < read_set_edge[set] + 40)
        used = 1;
    end while (used);
    evict_set_edge[set] = edge_index;
    if (set_spacing > 0) begin
      recent_sets.push_back(set);
      if (recent_sets.size() > set_spacing)
        void'(recent_sets.pop_front());
    end
    return set;
  endfunction

  // Uncorrectable lines are generated only one at a time, so that the captured error is known
  function automatic void generate_evict();
    addr_t line;
    line_t raw;
    line = fresh_line(choose_set());
    raw = clean_line();
    if (ce_pct > 0 && rng.chance(ce_pct))
      raw = rng.corrupt(raw, int'(rng.below(8)), 1);
    if (ue_pct > 0 && model.ue_held == 0 && !line_has_ue_pending() && rng.chance(ue_pct))
      raw = rng.corrupt(raw, int'(rng.below(8)), 2);
    evict_hdr = evict_header(line, 5'(rng.next()));
    evict_line = raw;
    if (evict_budget > 0)
      evict_budget--;
  endfunction

  function automatic bit line_has_ue_pending();
    foreach (evict_queue[i])
      if (model.line_has_ue(evict_queue[i].line))
        return 1;
    return 0;
  endfunction

  function automatic addr_t lookup_target(int hit_pct);
    addr_t line;
    if (race_pct > 0 && recent_lines.size() > 0 && rng.chance(race_pct))
      return recent_lines[rng.below(recent_lines.size())];
    if (pool.size() > 0 && rng.chance(hit_pct)) begin
      line = pool[rng.below(pool.size())];
      for (int tries = 0; separate_sets && tries < 16 && edge_index < evict_set_edge[set_of(line)] + 40; tries++)
        line = pool[rng.below(pool.size())];
      pool_remove(line);
      read_set_edge[set_of(line)] = edge_index;
      return line;
    end
    line = {rng.next()[32:0], 7'(rng.below(set_range))};
    return line;
  endfunction

  /* verilator lint_off BLKSEQ */
  always @(posedge clk)
    edge_low = {edge_low[0], rst_n === 1'b0};
  /* verilator lint_on BLKSEQ */

  // CORE CYCLE
  // Every output is sampled and every input driven at the falling edge of clk, so the
  // transfers of the coming rising edge are known here.
  always @(negedge clk)
    if (!finished)
      step();

  function automatic void step();
    logic sample_evict_ready;
    logic sample_rdreq_ready;
    logic sample_snp_ready;
    logic sample_rdrsp_valid;
    logic sample_wb_valid;
    hdr_t sample_rdrsp_hdr;
    hdr_t sample_wb_hdr;
    line_t sample_rdrsp_line;
    line_t sample_wb_line;
    bit was_low;
    bit first_low;
    bit live;
    bit rdrsp_transfer;
    bit wb_transfer;
    bit evict_transfer;
    bit read_transfer;
    bit snoop_transfer;
    string message;

    sample_evict_ready = evict_ready;
    sample_rdreq_ready = rdreq_ready;
    sample_snp_ready = snp_ready;
    sample_rdrsp_valid = rdrsp_valid;
    sample_wb_valid = wb_valid;
    sample_rdrsp_hdr = rdrsp_hdr;
    sample_wb_hdr = wb_hdr;
    sample_rdrsp_line = rdrsp_line;
    sample_wb_line = wb_line;

    if (edge_index > edge_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", edge_limit));
      finish_run(1'b0);
      return;
    end
    if (checking && model.outstanding() > 0 && rst_n && edge_index - last_output_edge > 3000 &&
        edge_index - oldest_request() > 3000 && rdrsp_ready_pct > 0 && wb_ready_pct > 0) begin
      fail($sformatf("watchdog: %0d requests without a response for 3000 cycles, first %s of line %h", model.outstanding(),
                     model.reads.size() > 0 ? "read" : "snoop",
                     model.reads.size() > 0 ? model.reads[0].line : model.snoops[0].line));
      finish_run(1'b0);
    end

    // Reset schedule. A reset task may pull rst_n low between edges. The core's flops take rst_n
    // as it was two edges before, since its synchronized copy is retimed.
    was_low = core_low;
    rst_n = !core_reset;
    core_low = edge_low[1];
    first_low = core_low && !was_low;
    if (was_low) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
    end
    if (was_low && !core_low) begin
      ready_seen = '0;
      core_release_time = $realtime;
    end

    // Reset rules
    if (checking) begin
      if (was_low || (high_edges == 1 && low_edges > 0)) begin
        if ({sample_evict_ready, sample_rdreq_ready, sample_snp_ready} !== 3'b000)
          fail($sformatf("ready %b (evict, rdreq, snp) during core reset or before the banks leave it",
                         {sample_evict_ready, sample_rdreq_ready, sample_snp_ready}));
      end
      if (was_low && {sample_rdrsp_valid, sample_wb_valid} !== 2'b00)
        fail("rdrsp_valid or wb_valid is 1 during core reset");
      if ($isunknown({sample_evict_ready, sample_rdreq_ready, sample_snp_ready, sample_rdrsp_valid, sample_wb_valid}))
        fail("a ready or valid output is unknown after reset");
      if (!was_low) begin
        ready_seen |= {sample_evict_ready === 1'b1, sample_rdreq_ready === 1'b1, sample_snp_ready === 1'b1};
        if (high_edges == 18 && low_edges > 0 && ready_seen != 3'b111)
          fail($sformatf("input readies %b have not all been 1 by the nineteenth edge after the reset", ready_seen));
      end
    end

    // Output readies
    rdrsp_ready = rdrsp_ready_pct >= 100 ? 1'b1 : (rdrsp_ready_pct <= 0 ? 1'b0 : rng.chance(rdrsp_ready_pct));
    wb_ready = wb_ready_pct >= 100 ? 1'b1 : (wb_ready_pct <= 0 ? 1'b0 : rng.chance(wb_ready_pct));

    live = checking && (!was_low);
    rdrsp_transfer = live && sample_rdrsp_valid === 1'b1 && rdrsp_ready;
    wb_transfer = live && sample_wb_valid === 1'b1 && wb_ready;
    if (live && ((sample_rdrsp_valid === 1'b1 && !rdrsp_ready) || (sample_wb_valid === 1'b1 && !wb_ready)))
      model.note_held_back(edge_index);

    // Hold rule and payload of offered responses
    if (live) begin
      if (rdrsp_waiting && (sample_rdrsp_valid !== 1'b1 || sample_rdrsp_hdr !== rdrsp_held_hdr ||
                            sample_rdrsp_line !== rdrsp_held_line))
        fail($sformatf("rdrsp changed before its transfer: valid %b header %h, was %h", sample_rdrsp_valid,
                       sample_rdrsp_hdr, rdrsp_held_hdr));
      if (wb_waiting && (sample_wb_valid !== 1'b1 || sample_wb_hdr !== wb_held_hdr || sample_wb_line !== wb_held_line))
        fail($sformatf("wb changed before its transfer: valid %b header %h, was %h", sample_wb_valid, sample_wb_hdr,
                       wb_held_hdr));
      if (sample_rdrsp_valid === 1'b1 && !rdrsp_transfer && !rdrsp_waiting) begin
        message = model.check_rdrsp(sample_rdrsp_hdr, sample_rdrsp_line, 1'b0);
        if (message != "")
          fail({"offered ", message});
      end
      if (sample_wb_valid === 1'b1 && !wb_transfer && !wb_waiting) begin
        message = model.check_wb(sample_wb_hdr, sample_wb_line, 1'b0);
        if (message != "")
          fail({"offered ", message});
      end
    end
    rdrsp_waiting = live && sample_rdrsp_valid === 1'b1 && !rdrsp_transfer && !first_low;
    rdrsp_held_hdr = sample_rdrsp_hdr;
    rdrsp_held_line = sample_rdrsp_line;
    wb_waiting = live && sample_wb_valid === 1'b1 && !wb_transfer && !first_low;
    wb_held_hdr = sample_wb_hdr;
    wb_held_line = sample_wb_line;

    // Input drives
    drive_inputs();
    evict_transfer = (live || first_low) && evict_valid && sample_evict_ready === 1'b1;
    read_transfer = (live || first_low) && rdreq_valid && sample_rdreq_ready === 1'b1;
    snoop_transfer = (live || first_low) && snp_valid && sample_snp_ready === 1'b1;

    model.now = edge_index;

    // Responses: misses are judged before the lines that leave at the same edge
    if (rdrsp_transfer && sample_rdrsp_hdr[HDR_HIT] !== 1'b1)
      take_rdrsp(sample_rdrsp_hdr, sample_rdrsp_line);
    if (wb_transfer && sample_wb_hdr[HDR_HIT] !== 1'b1)
      take_wb(sample_wb_hdr, sample_wb_line);
    if (rdrsp_transfer && sample_rdrsp_hdr[HDR_HIT] === 1'b1)
      take_rdrsp(sample_rdrsp_hdr, sample_rdrsp_line);
    if (wb_transfer && sample_wb_hdr[HDR_HIT] === 1'b1)
      take_wb(sample_wb_hdr, sample_wb_line);

    // Requests: an eviction is seen by a lookup of the same edge, and a snoop goes before a read
    if (evict_transfer) begin
      evict_loaded = 1'b0;
      if (!first_low)
        take_evict();
    end
    if (snoop_transfer) begin
      snoop_loaded = 1'b0;
      if (!first_low)
        take_snoop();
    end
    if (read_transfer) begin
      read_loaded = 1'b0;
      if (!first_low)
        take_read();
    end

    if (first_low)
      drop_state();
    model.now = edge_index + 1;
    if (core_low && !checking)
      checking = 1'b1;
    edge_index++;
  endfunction

  function automatic longint unsigned oldest_request();
    longint unsigned oldest;
    oldest = edge_index;
    if (model.reads.size() > 0 && model.reads[0].edge_index < oldest)
      oldest = model.reads[0].edge_index;
    if (model.snoops.size() > 0 && model.snoops[0].edge_index < oldest)
      oldest = model.snoops[0].edge_index;
    return oldest;
  endfunction

  function automatic void drive_inputs();
    // Evictions
    if (!evict_loaded) begin
      if (evict_queue.size() > 0 && evict_queue[0].not_before <= edge_index) begin
        evict_hdr = evict_queue[0].hdr;
        evict_line = evict_queue[0].line;
        void'(evict_queue.pop_front());
        evict_loaded = 1'b1;
      end else if (evict_queue.size() == 0 && evict_pct > 0 && evict_budget != 0 && rng.chance(evict_pct)) begin
        generate_evict();
        evict_loaded = 1'b1;
      end else begin
        evict_hdr = junk_hdr();
        evict_line = junk_line();
      end
    end
    evict_valid = evict_loaded;

    // Snoops
    if (!snoop_loaded) begin
      if (snoop_queue.size() > 0 && snoop_queue[0].not_before <= edge_index) begin
        snp_hdr = snoop_queue[0].hdr;
        void'(snoop_queue.pop_front());
        snoop_loaded = 1'b1;
      end else if (snoop_queue.size() == 0 && snoop_pct > 0 && rng.chance(snoop_pct)) begin
        snp_hdr = lookup_header(lookup_target(snoop_hit_pct), snoop_id);
        snoop_id++;
        snoop_loaded = 1'b1;
      end else begin
        snp_hdr = junk_hdr();
      end
      if (snoop_loaded) begin
        snoop_loaded_line = snp_hdr[39:0];
        busy_add(snoop_loaded_line);
      end
    end
    snp_valid = snoop_loaded;

    // Reads
    if (!read_loaded) begin
      if (read_queue.size() > 0 && read_queue[0].not_before <= edge_index) begin
        rdreq_hdr = read_queue[0].hdr;
        void'(read_queue.pop_front());
        read_loaded = 1'b1;
      end else if (read_queue.size() == 0 && read_pct > 0 && rng.chance(read_pct)) begin
        rdreq_hdr = lookup_header(lookup_target(read_hit_pct), read_id);
        read_id++;
        read_loaded = 1'b1;
      end else begin
        rdreq_hdr = junk_hdr();
      end
      if (read_loaded) begin
        read_loaded_line = rdreq_hdr[39:0];
        busy_add(read_loaded_line);
      end
    end
    rdreq_valid = read_loaded;
  endfunction

  function automatic void take_evict();
    addr_t line;
    line = evict_hdr[39:0];
    model.evict(line, evict_hdr[44:40], evict_line, edge_index);
    lru.fill(line);
    evict_edge_of[line] = edge_index;
    evict_transfers++;
    pool_add(line);
    remember(line);
    if (edge_index >= window_start && edge_index < window_end) begin
      window_lines++;
      window_evicts++;
    end
  endfunction

  function automatic void take_snoop();
    addr_t line;
    line = snp_hdr[39:0];
    model.snoop(line, snp_hdr[55:48], edge_index);
    snoop_edge_of[line] = edge_index;
    snoop_transfers++;
    remember(line);
  endfunction

  function automatic void take_read();
    addr_t line;
    line = rdreq_hdr[39:0];
    model.read(line, rdreq_hdr[55:48], edge_index);
    read_edge_of[line] = edge_index;
    read_transfers++;
    remember(line);
  endfunction

  function automatic void record(bit wb, hdr_t hdr, longint unsigned latency);
    delivery_t delivery;
    delivery.wb = wb;
    delivery.hdr = hdr;
    delivery.edge_index = edge_index;
    delivery.latency = latency;
    deliveries.push_back(delivery);
    last_output_edge = edge_index;
  endfunction

  function automatic void take_rdrsp(hdr_t hdr, line_t data);
    string message;
    request_t request;
    if (model.reads.size() == 0) begin
      fail($sformatf("rdrsp transfer without an outstanding read: header %h", hdr));
      return;
    end
    request = model.reads[0];
    message = model.check_rdrsp(hdr, data, 1'b1);
    if (message != "") begin
      fail(message);
      void'(model.reads.pop_front());
    end
    rdrsp_transfers++;
    record(1'b0, hdr, edge_index - request.edge_index);
    busy_release(request.line);
    if (request.edge_index >= window_start && request.edge_index < window_end) begin
      window_reads++;
      if (hdr[HDR_HIT] === 1'b1)
        window_lines++;
    end
  endfunction

  function automatic void take_wb(hdr_t hdr, line_t data);
    string message;
    request_t request;
    addr_t line;
    line = hdr[39:0];
    if (hdr[HDR_KIND] === 1'b1 && model.snoops.size() > 0) begin
      request = model.snoops[0];
      message = model.check_wb(hdr, data, 1'b1);
      if (message != "") begin
        fail(message);
        void'(model.snoops.pop_front());
      end
      record(1'b1, hdr, edge_index - request.edge_index);
      busy_release(request.line);
    end else begin
      message = model.check_wb(hdr, data, 1'b1);
      if (message != "")
        fail(message);
      if (expected_victims.size() > 0) begin
        if (line !== expected_victims[0])
          fail($sformatf("writeback of %h, expected the LRU victim %h", line, expected_victims[0]));
        void'(expected_victims.pop_front());
      end
      record(1'b1, hdr, edge_index - model.last_evict[set_of(line)]);
      if (!model.holds(line))
        pool_remove(line);
    end
    wb_transfers++;
  endfunction

  // A core reset drops every request and line; offered requests stay offered
  function automatic void drop_state();
    model.reset();
    pool.delete();
    pool_slot.delete();
    busy.delete();
    if (read_loaded)
      busy_add(read_loaded_line);
    if (snoop_loaded)
      busy_add(snoop_loaded_line);
    rdrsp_waiting = 1'b0;
    wb_waiting = 1'b0;
    scratch_value = '0;
    expected_victims.delete();
  endfunction

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    if (rst_n === 1'b1) begin
      core_high_reg_edges++;
      core_low_reg_edges = 0;
    end else begin
      core_low_reg_edges++;
      core_high_reg_edges = 0;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking && !finished) begin
      if (reg_raised_in_reset && reg_ack === 1'b1 && core_high_reg_edges <= 5)
        fail($sformatf("reg_ack rose %0d reg_clk edges after the core reset for an access that the port held back",
                       core_high_reg_edges));
      if (!reg_rst_n && !reg_reset_before && reg_ack !== 1'b0)
        fail("reg_ack is not 0 during the register port reset");
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && reg_ack_before !== 1'b1 && !reg_open)
        fail("reg_ack rose without an access in progress");
      if (reg_ack === 1'b1 && reg_ack_before === 1'b1 && reg_reading && reg_rdata !== reg_rdata_before)
        fail("reg_rdata changed while reg_ack was 1");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata is unknown while reg_ack is 1");
    end
    reg_ack_before = reg_ack;
    reg_rdata_before = reg_rdata;
    reg_reset_before = reg_rst_n;
  end

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // Both resets start high and fall before the first clock edge, so that their synchronizers
  // see an edge and no clock edge finds the design out of reset with its random start state.
  initial begin
    #(0.1ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin
    #(3.3ns);
    forever #(5ns) reg_clk = ~reg_clk;
  end

  // PROCEDURES
  // Kept in a class so that each is compiled once rather than copied into every caller.
  class rvc_bench;

    // BASIC TASKS
    task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic set_traffic(int evict_rate, int read_rate, int snoop_rate);
      evict_pct = evict_rate;
      read_pct = read_rate;
      snoop_pct = snoop_rate;
    endtask

    task automatic start_run();
      core_reset = 1'b1;
      rdrsp_ready_pct = 100;
      wb_ready_pct = 100;
      cycles(60);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_release_time = $realtime;
      reg_checking = 1'b1;
      @(posedge clk);
      core_reset = 1'b0;
      cycles(24);
    endtask

    function automatic bit links_idle();
      return !evict_loaded && !read_loaded && !snoop_loaded && evict_queue.size() == 0 && read_queue.size() == 0 &&
             snoop_queue.size() == 0;
    endfunction

    // Waits until no request has transferred for 40 cycles and every response has left
    task automatic wait_quiet(int limit = 20000);
      int quiet;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < 40) begin
        @(posedge clk);
        waited++;
        if (links_idle() && model.outstanding() == 0 && rdrsp_valid !== 1'b1 && wb_valid !== 1'b1 && rst_n)
          quiet++;
        else
          quiet = 0;
        if (waited > limit) begin
          fail($sformatf("the block did not become quiet: %0d requests outstanding, %0d queued", model.outstanding(),
                         evict_queue.size() + read_queue.size() + snoop_queue.size()));
          finish_run(1'b0);
        end
      end
    endtask

    task automatic stop_traffic();
      set_traffic(0, 0, 0);
      rdrsp_ready_pct = 100;
      wb_ready_pct = 100;
      wait_quiet();
      check_capacity();
    endtask

    task automatic check_capacity();
      string message;
      message = model.check_capacity();
      if (message != "")
        fail(message);
    endtask

    // Fills every set with the given number of lines, set by set. The last two lines of a set
    // go in every other cycle, so that no set of six or seven lines meets a fill right behind
    // another and the cache ends up exactly full.
    task automatic fill(int per_set);
      longint unsigned start;
      for (int round = 0; round < per_set && round < BURST_LINES; round++)
        for (int set = 0; set < SETS; set++)
          push_evict(fresh_line(set), 5'(rng.next()), clean_line(), 0);
      wait_quiet();
      if (per_set <= BURST_LINES)
        return;
      start = edge_index + 4;
      for (int round = BURST_LINES; round < per_set; round++)
        for (int set = 0; set < SETS; set++)
          push_evict(fresh_line(set), 5'(rng.next()), clean_line(), start + 2 * ((round - BURST_LINES) * SETS + set));
      wait_quiet();
    endtask


    // Reads or snoops every line the block holds
    task automatic drain();
      int count;
      count = 0;
      foreach (model.held[line]) begin
        if (count % 2 == 0)
          push_read(line, 0);
        else
          push_snoop(line, 0);
        count++;
      end
      wait_quiet();
      if (model.lines_held() != 0)
        fail($sformatf("%0d lines are still held after reading every line back", model.lines_held()));
    endtask

    // REGISTER PORT MASTER
    // The bound on the acknowledge counts from the later of the request's first edge and the end
    // of the last reset of either domain; the core's ends at the fifth edge after rst_n rises.
    function automatic realtime reg_bound(realtime start);
      realtime from;
      from = start;
      if (core_release_time + 3 * period_ns * 1ns > from)
        from = core_release_time + 3 * period_ns * 1ns;
      if (reg_release_time > from)
        from = reg_release_time;
      return from + 80ns + 16 * period_ns * 1ns + 5ns;
    endfunction

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] result, output realtime ack_time, output bit abandoned);
      realtime first_edge;
      abandoned = 1'b0;
      result = '0;
      @(negedge reg_clk);
      reg_we = write;
      reg_addr = address;
      reg_wdata = write ? data : rng.next()[31:0];
      reg_open = 1'b1;
      reg_reading = !write;
      reg_req = 1'b1;
      first_edge = $realtime + 5ns;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (reg_ack === 1'b1)
          break;
        if (rst_n && !core_low && $realtime > reg_bound(first_edge)) begin
          fail($sformatf("reg_ack did not rise for the access to 0x%02h", address));
          finish_run(1'b0);
        end
      end
      ack_time = $realtime;
      if (!abandoned)
        result = reg_rdata;
      reg_req = 1'b0;
      if (abandoned) begin
        reg_open = 1'b0;
        return;
      end
      first_edge = $realtime + 5ns;
      forever begin
        @(negedge reg_clk);
        if (reg_ack === 1'b0 || !reg_rst_n)
          break;
        if (rst_n && !core_low && $realtime > reg_bound(first_edge)) begin
          fail($sformatf("reg_ack did not fall after the access to 0x%02h", address));
          finish_run(1'b0);
        end
      end
      reg_open = 1'b0;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] result);
      realtime ack_time;
      bit abandoned;
      reg_access(1'b0, address, '0, result, ack_time, abandoned);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] result;
      realtime ack_time;
      bit abandoned;
      reg_access(1'b1, address, data, result, ack_time, abandoned);
      if (address == REG_SCRATCH)
        scratch_value = data;
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string name);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register %s at 0x%02h reads %h, expected %h (mask %h)", name, address, value, expected, mask));
    endtask

    // Counters, status and error capture against the model; the block must be quiet
    task automatic check_registers();
      logic [31:0] info;
      for (int i = 0; i < COUNTERS; i++)
        expect_reg(counter_addr(i), 32'(model.counter[i]), '1, counter_name(i));
      expect_reg(REG_STATUS, 32'h0, '1, "STATUS");
      expect_reg(REG_SCRATCH, scratch_value, '1, "SCRATCH");
      info = {model.err_valid, 20'h0, model.err_tag, 2'(err_bank), model.err_line[39:32]};
      if (model.err_valid) begin
        expect_reg(REG_ERR_INFO, info, err_bank < 0 ? 32'hFFFF_FCFF : 32'hFFFF_FFFF, "ERR_INFO");
        expect_reg(REG_ERR_LINE, model.err_line[31:0], '1, "ERR_LINE");
      end else begin
        expect_reg(REG_ERR_INFO, 32'h0, 32'h8000_0000, "ERR_INFO");
      end
    endtask

    task automatic clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        reg_write(counter_addr(i), rng.next()[31:0]);
        model.counter[i] = 0;
      end
      reg_write(REG_ERR_INFO, '1);
      model.clear_error();
      err_bank = -1;
    endtask

    // Asserts the core reset for the given number of cycles. rst_n falls the given fraction of a
    // clk period after a clk edge. At 0.3 that is never a reg_clk edge, so the copy of the reset
    // taken into the register domain falls between that domain's edges.
    // A core reset between two tests of one run, after which the cache is empty
    task automatic restart();
      core_reset_for(20);
      cycles(24);
    endtask

    task automatic core_reset_for(int count, real fraction = 0.3);
      @(posedge clk);
      #(period_ns * fraction * 1ns);
      core_reset = 1'b1;
      rst_n = 1'b0;
      cycles(count);
      core_reset = 1'b0;
      @(posedge clk);
    endtask

    // Finds the first delivery of a line after a given edge
    function automatic int find_delivery(addr_t line, longint unsigned after, bit wb);
      foreach (deliveries[i])
        if (deliveries[i].hdr[39:0] == line && deliveries[i].edge_index > after && deliveries[i].wb == wb)
          return i;
      return -1;
    endfunction

    // TAG FAULTS
    // Settings change at the falling edge, away from the tag arrays' sampling edge.
    task automatic tag_fault(bit enable, int set, logic [63:0] mask, string scope);
      @(negedge clk);
      rvc_fault_pkg::tag_flip_enable = enable;
      rvc_fault_pkg::tag_flip_address = 7'(set);
      rvc_fault_pkg::tag_flip_mask = mask;
      rvc_fault_pkg::tag_flip_scope = scope;
    endtask

    localparam logic [63:0] TAG_SINGLE = 64'h0000_0000_0000_0020;
    localparam logic [63:0] TAG_DOUBLE = 64'h0000_0100_0000_0008;

    function automatic addr_t held_in_set(int set);
      foreach (model.held[line])
        if (set_of(line) == set && !busy.exists(line))
          return line;
      return '0;
    endfunction

    // Evictions into one set keep apart by more than the fill record's lag, so none spills early
    task automatic fill_set(int set, int count);
      longint unsigned start;
      start = edge_index;
      if (model.evicted_once[set] && model.last_evict[set] + FILL_LAG + 1 > start)
        start = model.last_evict[set] + FILL_LAG + 1;
      for (int i = 0; i < count; i++)
        push_evict(fresh_line(set), 5'(rng.next()), clean_line(), start + (FILL_LAG + 1) * i);
      wait_quiet();
    endtask

    task automatic read_set(int set);
      foreach (model.held[line])
        if (set_of(line) == set)
          push_read(line, 0);
      wait_quiet();
    endtask

    // One bit of one word flipped
    function automatic line_t flip(line_t raw, int word, int position);
      raw[72*word + position] = ~raw[72*word + position];
      return raw;
    endfunction

    // p = 1 with syndrome 79, which is no code of a data bit
    function automatic line_t bad_syndrome(line_t raw, int word);
      return flip(flip(flip(raw, word, 70), word, 4), word, 2);
    endfunction

    // Check bits flipped to give the syndrome, and c[7] as well when needed for the parity p
    function automatic line_t check_syndrome(line_t raw, int word, int syndrome, bit parity);
      for (int i = 0; i < 7; i++)
        if (syndrome[i])
          raw = flip(raw, word, 64 + i);
      if ($countones(7'(syndrome)) % 2 != int'(parity))
        raw = flip(raw, word, 71);
      return raw;
    endfunction

    // TESTS
    task automatic test_workload();
      int rate;
      start_run();
      fill(8);
      read_hit_pct = 100;
      separate_sets = 1'b1;
      set_traffic(100, 100, 0);
      cycles(200);
      window_start = edge_index;
      window_end = edge_index + 2400;
      window_lines = 0;
      cycles(2400);
      stop_traffic();
      rate = int'(window_lines * 100 / (window_end - window_start));
      $display("workload: %0d lines moved in %0d cycles (%0d evictions, %0d reads), %0d writebacks", window_lines,
               window_end - window_start, window_evicts, window_reads, model.spills);
      if (window_evicts > window_reads + 4 || window_reads > window_evicts + 4)
        fail("reads and evictions offered together did not take turns");
      if (window_lines != window_evicts + window_reads)
        fail("a read of a parked line missed in the workload");
      $display("FIGURE line_rate_pct %0d", rate);
      check_registers();
      drain();
    endtask

    task automatic test_latency();
      addr_t line;
      int worst;
      int index;
      worst = 0;
      start_run();

      // Read hits, one at a time
      for (int i = 0; i < 6; i++) begin
        line = fresh_line(i * 21);
        push_evict(line, 5'(i), clean_line(), 0);
        wait_quiet();
        push_read(line, 0);
        wait_quiet();
        index = deliveries.size() - 1;
        if (deliveries[index].hdr[HDR_HIT] !== 1'b1 || deliveries[index].latency != 8)
          fail($sformatf("read hit latency %0d, expected 8", deliveries[index].latency));
        if (deliveries[index].latency > worst)
          worst = int'(deliveries[index].latency);
      end

      // Read misses and snoops
      for (int i = 0; i < 4; i++) begin
        push_read(fresh_line(i * 7), 0);
        wait_quiet();
        index = deliveries.size() - 1;
        if (deliveries[index].latency > 11)
          fail($sformatf("read miss latency %0d, limit 11", deliveries[index].latency));
        line = fresh_line(i * 9 + 1);
        if (i % 2 == 0) begin
          push_evict(line, 5'(i), clean_line(), 0);
          wait_quiet();
        end
        push_snoop(line, 0);
        wait_quiet();
        index = deliveries.size() - 1;
        if (deliveries[index].latency > 16)
          fail($sformatf("snoop latency %0d, limit 16", deliveries[index].latency));
      end

      // Writeback of a spill from a full set
      fill_set(77, 8);
      for (int i = 0; i < 3; i++) begin
        push_evict(fresh_line(77), 5'(i), clean_line(), 0);
        wait_quiet();
        index = deliveries.size() - 1;
        if (deliveries[index].hdr[HDR_KIND] !== 1'b0 || deliveries[index].latency > 16)
          fail($sformatf("writeback %0d cycles after its eviction, limit 16", deliveries[index].latency));
      end

      $display("FIGURE read_hit_cycles %0d", worst);
      if (worst > 11)
        fail($sformatf("read hit latency %0d exceeds 11", worst));
      check_registers();
      reads_after_fill();
    endtask

    // Reads right behind a fill, into a set that no bank holds any more, must be taken at one per
    // cycle. Fills far apart into an empty cache take the banks in turn from bank 0 after a core
    // reset, so every set in turn has its line parked in bank 0 and read back, and then meets ten
    // reads right behind the next fill into bank 0.
    task automatic reads_after_fill();
      addr_t parked;
      addr_t reads [10];
      longint unsigned t;
      int slow;
      core_reset_for(30);
      cycles(30);
      slow = 0;
      t = edge_index + 4;
      for (int set = 0; set <= SETS; set++) begin
        parked = fresh_line(set % SETS);
        push_evict(parked, 5'(set), clean_line(), t);
        if (set > 0)
          foreach (reads[i]) begin
            reads[i] = fresh_line(set - 1);
            push_read(reads[i], t + 1 + i);
          end
        if (set < SETS)
          push_read(parked, t + 30);
        for (int k = 1; k < 4; k++)
          push_evict(fresh_line((set + 32 * k) % SETS), 5'(k), clean_line(), t + 40 + 10 * k);
        while (edge_index < t + 40)
          cycles(1);
        if (set > 0 && read_edge_of[reads[9]] - read_edge_of[reads[0]] != 9) begin
          slow++;
          fail($sformatf("ten reads of set %0d behind a fill took %0d cycles", set - 1,
                         read_edge_of[reads[9]] - read_edge_of[reads[0]] + 1));
        end
        t += 80;
        while (edge_index < t - 4)
          cycles(1);
      end
      wait_quiet();
      $display("reads after a fill: %0d of %0d groups of ten reads lost a cycle", slow, SETS);
      check_registers();
      drain();
    endtask

    task automatic test_streams();
      longint unsigned first;
      longint unsigned last;
      int count;
      real rate;
      start_run();
      for (int pass = 0; pass < 2; pass++) begin
        fill(8);
        deliveries.delete();
        foreach (model.held[line])
          if (pass == 0)
            push_read(line, 0);
          else
            push_snoop(line, 0);
        wait_quiet();
        count = 0;
        first = 0;
        last = 0;
        foreach (deliveries[i])
          if (deliveries[i].wb == pass && deliveries[i].hdr[HDR_HIT] === 1'b1) begin
            if (count == 0)
              first = deliveries[i].edge_index;
            last = deliveries[i].edge_index;
            count++;
          end
        rate = count / real'(last - first + 1);
        $display("%s stream: %0d lines in %0d cycles, %.3f lines per cycle", pass == 0 ? "read-hit" : "snoop", count,
                 last - first + 1, rate);
        if (count != SETS * CACHE_WAYS || rate < 0.95)
          fail($sformatf("%s stream below 0.95 lines per cycle", pass == 0 ? "read-hit" : "snoop"));
      end
      check_registers();
      group_stream();
      check_registers();
      drain();
      one_free_way_stream();
      check_registers();
      drain();
    endtask

    // Waits until the directed requests of one link have all transferred
    task automatic wait_sent(bit reads, int limit, string what);
      int waited;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s not taken within %0d cycles (%0d still offered)", what, limit,
                         reads ? read_queue.size() + read_loaded : evict_queue.size() + evict_loaded));
          finish_run(1'b0);
        end
      end while (reads ? (read_queue.size() > 0 || read_loaded) : (evict_queue.size() > 0 || evict_loaded));
    endtask

    // Eight evictions then eight read hits, over and over, in a full cache (R14 of the review).
    // Each group is offered once the last one has transferred, so a lost cycle shows as a
    // later start. Counted from the second group to the start of the last.
    task automatic group_stream();
      localparam int GROUPS = 136;
      addr_t group_first;
      longint unsigned first_edge;
      longint unsigned last_edge;
      int requests;
      int rate;
      fill(CACHE_WAYS);
      first_edge = 0;
      last_edge = 0;
      for (int group = 0; group < GROUPS; group++) begin
        group_first = fresh_line(int'(rng.below(SETS)));
        push_evict(group_first, 5'(rng.next()), clean_line(), 0);
        for (int i = 1; i < 8; i++)
          push_evict(fresh_line(int'(rng.below(SETS))), 5'(rng.next()), clean_line(), 0);
        wait_sent(1'b0, 100, "a group of eight evictions");
        if (group == 1)
          first_edge = evict_edge_of[group_first];
        if (group == GROUPS - 1)
          last_edge = evict_edge_of[group_first];
        for (int i = 0; i < 8; i++)
          push_read(pool_take(), 0);
        wait_sent(1'b1, 100, "a group of eight reads");
      end
      wait_quiet();
      requests = 16 * (GROUPS - 2);
      rate = int'(requests * 100 / (last_edge - first_edge));
      $display("groups of eight: %0d requests in %0d cycles, %0d per 100 cycles", requests, last_edge - first_edge,
               rate);
      if (rate < 100)
        fail($sformatf("groups of eight evictions and eight read hits moved %0d lines per 100 cycles, expected 100",
                       rate));
    endtask

    // A full cache with one line read from each of 64 sets, so each of those sets has its one
    // free way in whichever bank held that line (R16 of the review). Evictions into those sets
    // back to back, and then alternating with read hits, must go at one request per cycle.
    task automatic one_free_way_stream();
      addr_t first_line;
      addr_t last_line;
      addr_t line;
      addr_t evicted [$];
      addr_t read_lines [$];
      longint unsigned first_edge;
      longint unsigned last_edge;
      int early;
      fill(CACHE_WAYS);
      for (int set = 0; set < 64; set++) begin
        line = held_in_set(set);
        pool_remove(line);
        push_read(line, 0);
      end
      wait_quiet();

      early = model.early_spills;
      first_line = fresh_line(0);
      push_evict(first_line, 5'h0, clean_line(), 0);
      for (int set = 1; set < 64; set++) begin
        last_line = fresh_line(set);
        push_evict(last_line, 5'(set), clean_line(), 0);
      end
      wait_quiet();
      $display("one free way: 64 evictions in %0d cycles, %0d spills from sets with a free way",
               evict_edge_of[last_line] - evict_edge_of[first_line] + 1, model.early_spills - early);
      if (evict_edge_of[last_line] - evict_edge_of[first_line] + 1 > 66)
        fail($sformatf("64 evictions into sets with one free way took %0d cycles, limit 66",
                       evict_edge_of[last_line] - evict_edge_of[first_line] + 1));

      for (int set = 64; set < SETS; set++) begin
        line = held_in_set(set);
        pool_remove(line);
        push_read(line, 0);
      end
      wait_quiet();
      early = model.early_spills;
      evicted.delete();
      read_lines.delete();
      for (int i = 0; i < 32; i++) begin
        evicted.push_back(fresh_line(64 + i));
        push_evict(evicted[i], 5'(i), clean_line(), 0);
        read_lines.push_back(held_in_set(96 + i));
        pool_remove(read_lines[i]);
        push_read(read_lines[i], 0);
      end
      wait_quiet();
      first_edge = evict_edge_of[evicted[0]];
      last_edge = first_edge;
      for (int i = 0; i < 32; i++) begin
        first_edge = evict_edge_of[evicted[i]] < first_edge ? evict_edge_of[evicted[i]] : first_edge;
        first_edge = read_edge_of[read_lines[i]] < first_edge ? read_edge_of[read_lines[i]] : first_edge;
        last_edge = evict_edge_of[evicted[i]] > last_edge ? evict_edge_of[evicted[i]] : last_edge;
        last_edge = read_edge_of[read_lines[i]] > last_edge ? read_edge_of[read_lines[i]] : last_edge;
      end
      $display("one free way, alternating with reads: 64 requests in %0d cycles, %0d spills from sets with a free way",
               last_edge - first_edge + 1, model.early_spills - early);
      if (last_edge - first_edge + 1 > 66)
        fail($sformatf("32 evictions into sets with one free way and 32 read hits took %0d cycles, limit 66",
                       last_edge - first_edge + 1));
    endtask

    task automatic test_ordering();
      addr_t x;
      addr_t y;
      addr_t v;
      longint unsigned t;
      int snoop_index;
      int writeback_index;
      start_run();
      fill(2);

      // Eviction, then a read or snoop of the same line in the same or a later cycle
      for (int gap = 0; gap <= 3; gap++)
        for (int kind = 0; kind < 2; kind++) begin
          x = fresh_line(int'(rng.below(SETS)));
          t = edge_index + 4;
          push_evict(x, 5'(gap), clean_line(), t);
          if (kind == 0)
            push_read(x, t + gap);
          else
            push_snoop(x, t + gap);
          wait_quiet();
          if ((kind == 0 ? read_edge_of[x] : snoop_edge_of[x]) - evict_edge_of[x] != gap)
            fail($sformatf("lookup of %h transferred %0d cycles after its eviction, wanted %0d", x,
                           (kind == 0 ? read_edge_of[x] : snoop_edge_of[x]) - evict_edge_of[x], gap));
          if (find_delivery(x, t - 1, kind[0]) < 0 || deliveries[find_delivery(x, t - 1, kind[0])].hdr[HDR_HIT] !== 1'b1)
            fail($sformatf("lookup of %h did not see the eviction %0d cycles before it", x, gap));
        end

      // Read or snoop, then an eviction of the same line: either outcome, the line leaves once
      for (int kind = 0; kind < 4; kind++) begin
        x = fresh_line(int'(rng.below(SETS)));
        t = edge_index + 4;
        if (kind % 2 == 0)
          push_read(x, t);
        else
          push_snoop(x, t);
        push_evict(x, 5'(kind), clean_line(), t + 1 + kind / 2);
        wait_quiet();
      end

      // Snoop and read of a held line: same cycle, snoop first, read first
      for (int gap = -1; gap <= 1; gap++) begin
        x = pool_take();
        t = edge_index + 4;
        if (gap < 0) begin
          push_read(x, t);
          push_snoop(x, t + 1);
        end else begin
          push_snoop(x, t);
          push_read(x, t + gap);
        end
        wait_quiet();
        if (gap >= 0 && (find_delivery(x, t - 1, 1'b1) < 0 || deliveries[find_delivery(x, t - 1, 1'b1)].hdr[HDR_HIT] !== 1'b1))
          fail($sformatf("snoop of %h transferred with or before its read did not hit", x));
      end

      // Evictions held back behind a snoop stream, then lookups of their lines
      x = fresh_line(3);
      y = fresh_line(4);
      t = edge_index + 4;
      for (int i = 0; i < 40; i++) begin
        if (i == 10)
          push_snoop(y, t);
        v = fresh_line(int'(rng.below(SETS)));
        push_snoop(v, t);
      end
      push_evict(x, 5'h11, clean_line(), t + 2);
      push_evict(y, 5'h12, clean_line(), t + 3);
      push_read(x, t + 5);
      wait_quiet();
      if (read_edge_of[x] >= t + 40)
        fail("the read behind the snoop stream transferred after the stream");

      // Snoops go first: a read offered during a stream of independent snoops waits for all of them
      x = pool_take();
      t = edge_index + 4;
      for (int i = 0; i < 30; i++) begin
        v = fresh_line(int'(rng.below(SETS)));
        push_snoop(v, t);
      end
      push_read(x, t + 3);
      deliveries.delete();
      wait_quiet();
      if (deliveries[find_delivery(x, 0, 1'b0)].edge_index <= snoop_edge_of[v])
        fail($sformatf("a read answered at edge %0d, before the snoop stream offered with it ended at edge %0d",
                       deliveries[find_delivery(x, 0, 1'b0)].edge_index, snoop_edge_of[v]));

      // Snoop hit, then one cycle later an eviction that spills (R2 of the review)
      for (int i = 0; i < 8; i++) begin
        fill_set(40 + i, CACHE_WAYS - int'(model.set_count[40 + i]));
        if (i % 2 == 0)
          fill_set(60 + i, CACHE_WAYS - int'(model.set_count[60 + i]));
        x = held_in_set(40 + i);
        pool_remove(x);
        y = fresh_line(i % 2 == 0 ? 60 + i : 40 + i);
        t = edge_index + 4;
        deliveries.delete();
        push_snoop(x, t);
        push_evict(y, 5'(i), clean_line(), t + 1);
        wait_quiet();
        snoop_index = find_delivery(x, t - 1, 1'b1);
        writeback_index = -1;
        foreach (deliveries[k])
          if (deliveries[k].wb && deliveries[k].hdr[HDR_KIND] === 1'b0)
            writeback_index = k;
        if (snoop_edge_of[x] + 1 != evict_edge_of[y])
          fail("the spilling eviction did not transfer one cycle after the snoop");
        if (snoop_index < 0 || deliveries[snoop_index].hdr[HDR_HIT] !== 1'b1)
          fail($sformatf("snoop of %h did not hit", x));
        if (i % 2 == 0 && writeback_index < 0)
          fail($sformatf("the eviction of %h into a full set wrote nothing back (%0d lines held there, %0d deliveries)",
                         y, model.set_count[set_of(y)], deliveries.size()));
        if (writeback_index >= 0 && writeback_index < snoop_index)
          fail("the writeback left on wb before the earlier snoop's response");
      end

      // Snoop and read of a line that waits to leave as a writeback
      fill_set(90, 6);
      wb_ready_pct = 0;
      push_evict(fresh_line(90), 5'h3, clean_line(), 0);
      for (int i = 0; i < 100 && !(wb_valid === 1'b1 && wb_hdr[HDR_KIND] === 1'b0); i++)
        cycles(1);
      v = wb_hdr[39:0];
      pool_remove(v);
      push_snoop(v, edge_index + 1);
      push_read(v, edge_index + 2);
      cycles(40);
      wb_ready_pct = 100;
      wait_quiet();
      if (find_delivery(v, 0, 1'b0) < 0 || deliveries[find_delivery(v, 0, 1'b0)].hdr[HDR_HIT] !== 1'b0)
        fail($sformatf("read of %h, which was waiting as a writeback, did not miss", v));

      // Read and snoop of a line that waits to leave as a snoop response
      x = pool_take();
      wb_ready_pct = 0;
      push_snoop(x, 0);
      cycles(20);
      push_read(x, 0);
      push_snoop(x, 0);
      cycles(40);
      wb_ready_pct = 100;
      wait_quiet();

      // Snoop and read of a line that waits to leave on rdrsp
      x = pool_take();
      rdrsp_ready_pct = 0;
      push_read(x, 0);
      cycles(20);
      push_snoop(x, 0);
      push_read(x, 0);
      cycles(40);
      rdrsp_ready_pct = 100;
      wait_quiet();

      // Spill racing lookups of every line of its set
      fill_set(95, 6);
      t = edge_index + 4;
      push_evict(fresh_line(95), 5'h9, clean_line(), t);
      foreach (model.held[line])
        if (set_of(line) == 95 && line != evict_queue[0].hdr[39:0]) begin
          if (line[8])
            push_snoop(line, t + 1);
          else
            push_read(line, t + 1);
        end
      wait_quiet();

      check_capacity();
      check_registers();
      drain();
      read_then_fill();
      check_registers();
      drain();
    endtask

    // Lines of a set, oldest eviction first
    function automatic void lines_by_age(int set, ref addr_t lines [$]);
      addr_t line;
      lines.delete();
      foreach (model.held[held_line])
        if (set_of(held_line) == set)
          lines.push_back(held_line);
      for (int i = 1; i < lines.size(); i++)
        for (int k = i; k > 0 && model.held[lines[k]].arrival0 < model.held[lines[k - 1]].arrival0; k--) begin
          line = lines[k];
          lines[k] = lines[k - 1];
          lines[k - 1] = line;
        end
    endfunction

    // Read hit of A and, one to three cycles later, an eviction into A's full set (R12 of the
    // review). Every bank is full there, so the fill goes to the banks in turn. When it reaches
    // A's bank it must take the way that the read freed and spill nothing; A leaves once, on rdrsp.
    task automatic read_then_fill();
      addr_t lines [$];
      addr_t a;
      addr_t d;
      longint unsigned t;
      int gap;
      int set;
      int read_index;
      int writebacks;
      int quiet_fills;
      fill(CACHE_WAYS);
      quiet_fills = 0;
      for (int trial = 0; trial < 24; trial++) begin
        set = 5 * trial + 2;
        gap = 1 + trial % 3;
        lines_by_age(set, lines);
        a = lines[trial % lines.size()];
        pool_remove(a);
        d = fresh_line(set);
        t = edge_index + 4;
        deliveries.delete();
        push_read(a, t);
        push_evict(d, 5'(trial), clean_line(), t + gap);
        wait_quiet();
        if (read_edge_of[a] != t || evict_edge_of[d] != t + gap)
          fail($sformatf("read of %h and eviction of %h transferred at edges %0d and %0d, wanted %0d and %0d", a, d,
                         read_edge_of[a], evict_edge_of[d], t, t + gap));
        read_index = find_delivery(a, t - 1, 1'b0);
        if (read_index < 0 || deliveries[read_index].hdr[HDR_HIT] !== 1'b1)
          fail($sformatf("read of %h followed by a fill into its set did not hit", a));
        if (find_delivery(a, t - 1, 1'b1) >= 0)
          fail($sformatf("line %h left on wb as well as on rdrsp", a));
        writebacks = 0;
        foreach (deliveries[k])
          if (deliveries[k].wb && deliveries[k].hdr[HDR_KIND] === 1'b0)
            writebacks++;
        if (writebacks == 0)
          quiet_fills++;
      end
      $display("read then fill: %0d of 24 fills took the way freed by the read just ahead", quiet_fills);
      if (quiet_fills == 0)
        fail("no fill behind a read reached the bank of the line read, so the freed way was never tried");
    endtask

    task automatic test_backpressure();
      logic [31:0] status;
      int unsigned accepted;
      longint unsigned hold_start;
      longint unsigned start;
      start_run();
      fill(4);
      start = edge_index + 4;
      for (int round = 0; round < 4; round++)
        for (int set = 120; set < 126; set++)
          push_evict(fresh_line(set), 5'(round), clean_line(), start + (FILL_LAG + 1) * round);
      wait_quiet();
      foreach (model.held[line])
        if (set_of(line) >= 120 && set_of(line) < 126)
          pool_remove(line);

      // Reads may hold all recall entries but two
      read_hit_pct = 100;
      rdrsp_ready_pct = 0;
      accepted = read_transfers;
      hold_start = edge_index;
      set_traffic(0, 100, 0);
      cycles(400);
      reg_read(REG_STATUS, status);
      if (status !== 32'(RECALL_ENTRIES - 2))
        fail($sformatf("STATUS reads %0d with rdrsp held back and only reads offered, expected %0d entries in use",
                       status, RECALL_ENTRIES - 2));
      if (read_transfers - accepted < RECALL_ENTRIES - 2)
        fail($sformatf("only %0d reads taken while rdrsp was held back", read_transfers - accepted));
      held_read_lines();
      while (edge_index < hold_start + 1000)
        cycles(1);
      rdrsp_ready_pct = 50;
      wb_ready_pct = 50;
      snoop_hit_pct = 50;
      read_hit_pct = 80;
      set_traffic(30, 60, 30);
      cycles(2000);
      stop_traffic();
      check_registers();
      drain();
    endtask

    // With rdrsp held back and read lines waiting inside, evictions, their spills and snoops of
    // other lines must still go through (R15 of the review). A snoop of a waiting read line is
    // answered, with a miss, only after that line has left on rdrsp.
    task automatic held_read_lines();
      addr_t line;
      addr_t waiting;
      int set;
      int waited;
      int spills_before;
      int index;
      int read_index;
      longint unsigned offered;

      // Evictions, half of them into full sets
      for (int i = 0; i < 12; i++) begin
        set = i % 2 == 0 ? 120 + i / 2 : 10 + i;
        line = fresh_line(set);
        spills_before = model.spills;
        offered = edge_index + 1;
        push_evict(line, 5'(i), clean_line(), 0);
        waited = 0;
        while (!evict_edge_of.exists(line)) begin
          cycles(1);
          if (++waited > 100) begin
            fail($sformatf("eviction %0d of %h not taken within 100 cycles while rdrsp was held back (evict_ready %b)",
                           i, line, evict_ready));
            finish_run(1'b0);
          end
        end
        if (model.set_count[set] > CACHE_WAYS) begin
          waited = 0;
          while (model.spills == spills_before) begin
            cycles(1);
            if (++waited > 100) begin
              fail($sformatf("spill of the eviction of %h into the full set %0d not on wb within 100 cycles while rdrsp was held back",
                             line, set));
              finish_run(1'b0);
            end
          end
        end
      end

      // Snoop of a line that no read holds
      line = pool_take();
      push_snoop(line, 0);
      waited = 0;
      while (find_delivery(line, offered, 1'b1) < 0) begin
        cycles(1);
        if (++waited > 100) begin
          fail($sformatf("snoop of %h not answered within 100 cycles while rdrsp was held back", line));
          finish_run(1'b0);
        end
      end
      if (deliveries[find_delivery(line, offered, 1'b1)].hdr[HDR_HIT] !== 1'b1)
        fail($sformatf("snoop of the held line %h missed", line));

      // Snoop of a read line waiting for rdrsp
      waiting = model.reads[0].line;
      push_snoop(waiting, 0);
      cycles(100);
      if (find_delivery(waiting, offered, 1'b1) >= 0)
        fail($sformatf("snoop of %h answered before that line left on rdrsp", waiting));
      rdrsp_ready_pct = 100;
      waited = 0;
      while (find_delivery(waiting, offered, 1'b1) < 0) begin
        cycles(1);
        if (++waited > 200) begin
          fail($sformatf("snoop of %h not answered within 200 cycles of rdrsp_ready rising", waiting));
          finish_run(1'b0);
        end
      end
      index = find_delivery(waiting, offered, 1'b1);
      read_index = find_delivery(waiting, 0, 1'b0);
      if (read_index < 0 || deliveries[read_index].edge_index >= deliveries[index].edge_index)
        fail($sformatf("snoop of %h answered before its read line left on rdrsp", waiting));
      if (deliveries[index].hdr[HDR_HIT] !== 1'b0)
        fail($sformatf("snoop of %h, whose read line had left on rdrsp, hit", waiting));
      $display("held read lines: 12 evictions, their spills and a snoop went through with rdrsp held back");
      rdrsp_ready_pct = 0;
    endtask

    task automatic test_spills();
      start_run();

      // Random sets, never two evictions to one set within the fill record's lag
      set_spacing = 24;
      evict_budget = 768;
      set_traffic(100, 0, 0);
      while (evict_budget != 0)
        cycles(1);
      stop_traffic();
      $display("spills: %0d writebacks after 768 evictions, eight-way LRU reference %0d, %0d from sets with a free way behind another fill",
               model.spills, lru.spills, model.burst_spills);
      if (model.spills < lru.spills || model.spills > lru.spills + model.burst_spills)
        fail("the spill count differs from the eight-way LRU reference by more than the spills behind another fill");

      // Hot sets with wb held back half the time
      set_spacing = 0;
      set_range = 16;
      wb_ready_pct = 40;
      evict_budget = 512;
      set_traffic(100, 0, 0);
      while (evict_budget != 0)
        cycles(1);
      stop_traffic();
      $display("spills: %0d writebacks after 1280 evictions, eight-way LRU reference %0d, %0d within the fill lag",
               model.spills, lru.spills, model.early_spills);
      check_registers();
      drain();
      full_bank_turns();
    endtask

    // After a core reset, fills are offered so that the bank at the head of the turn order
    // often holds two lines of the fill's set already, while the set has room elsewhere. The
    // bench follows the placement rule of the interface to find such fills. The evictions are
    // far enough apart that no spill is allowed before a set holds eight lines.
    task automatic full_bank_turns();
      int lines_in [SETS][4];
      bit tested [SETS][4];
      int next;
      int chosen;
      int set;
      int held;
      int fewest;
      int tests;
      addr_t line;
      longint unsigned start;
      core_reset_for(30);
      cycles(30);
      foreach (lines_in[s, b]) begin
        lines_in[s][b] = 0;
        tested[s][b] = 1'b0;
        placed[s][b].delete();
      end
      next = 0;
      tests = 0;
      start = edge_index + 4;
      for (int n = 0; n < SETS * CACHE_WAYS; n++) begin
        set = -1;
        for (int s = 0; s < SETS && set < 0; s++) begin
          held = lines_in[s][0] + lines_in[s][1] + lines_in[s][2] + lines_in[s][3];
          if (!tested[s][next] && lines_in[s][next] == 2 && held < CACHE_WAYS)
            set = s;
        end
        if (set >= 0) begin
          tested[set][next] = 1'b1;
          tests++;
        end
        // Otherwise the emptiest set with one line in that bank, then the emptiest with none
        for (int count = 1; count >= 0 && set < 0; count--) begin
          fewest = CACHE_WAYS;
          for (int s = 0; s < SETS; s++) begin
            held = lines_in[s][0] + lines_in[s][1] + lines_in[s][2] + lines_in[s][3];
            if (lines_in[s][next] == count && held < fewest) begin
              set = s;
              fewest = held;
            end
          end
        end
        if (set < 0)
          break;

        // Placement
        chosen = next;
        for (int k = 3; k >= 0; k--)
          if (lines_in[set][(next + k) % 4] < 2)
            chosen = (next + k) % 4;
        lines_in[set][chosen]++;
        next = (chosen + 1) % 4;
        line = fresh_line(set);
        placed[set][chosen].push_back(line);
        push_evict(line, 5'(n), clean_line(), start + (FILL_LAG + 1) * n);
      end
      wait_quiet();
      $display("spills: %0d writebacks after %0d fills into a bank that the bench counts as full", model.spills, tests);
      if (model.spills != 0)
        fail($sformatf("%0d spills while every set had room and no eviction came close to another", model.spills));
      victim_turns(next);
      check_registers();
      drain();
    endtask

    // Every set holds two lines in every bank, the older in way 0, so each eviction spills from
    // the next bank in turn, and that bank gives up its LRU way. Only fills move the LRU bit,
    // always to the way not written last, so the victim is the bank's older line of the set.
    // Round r sends set (k + r) mod 128 as its k-th eviction, one bank back per round, so in
    // eight rounds every set spills twice from every bank, from way 0 and then from way 1.
    task automatic victim_turns(int next);
      addr_t line;
      int set;
      int spills_before;
      foreach (placed[s, b])
        if (placed[s][b].size() != 2) begin
          fail($sformatf("bench setup: set %0d has %0d lines in bank %0d, expected 2", s, placed[s][b].size(), b));
          return;
        end
      spills_before = model.spills;
      expected_victims.delete();
      for (int round = 0; round < 8; round++)
        for (int k = 0; k < SETS; k++) begin
          set = (k + round) % SETS;
          line = fresh_line(set);
          expected_victims.push_back(placed[set][next].pop_front());
          placed[set][next].push_back(line);
          push_evict(line, 5'(round), clean_line(), 0);
          next = (next + 1) % 4;
        end
      wait_quiet();
      $display("spill victims: %0d writebacks after %0d evictions into full sets, %0d victims not seen",
               model.spills - spills_before, 8 * SETS, expected_victims.size());
      if (expected_victims.size() != 0)
        fail($sformatf("%0d evictions into full sets left without the writeback of their bank's LRU line",
                       expected_victims.size()));
      expected_victims.delete();
    endtask


    // Long enough that an access performed before the reset is acknowledged while the reset is still on
    localparam int RESET_HOLD = 128;

    task automatic test_reset_core();
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] result;
      realtime ack_time;
      bit abandoned;
      bit performed_before;
      addr_t parked [$];
      start_run();
      fill(2);
      read_hit_pct = 70;
      snoop_hit_pct = 50;
      rdrsp_ready_pct = 80;
      wb_ready_pct = 80;

      for (int trial = 0; trial < 24; trial++) begin
        set_traffic(20, 25, 10);
        previous = rng.next()[31:0] | 32'h1;
        written = rng.next()[31:0] | 32'h1;
        reg_write(REG_SCRATCH, previous);
        parked.delete();
        foreach (model.held[line])
          if (parked.size() < 24)
            parked.push_back(line);

        // Reset stepped across one access
        fork
          reg_access(trial[0], REG_SCRATCH, written, result, ack_time, abandoned);
          begin
            wait (reg_req === 1'b1);
            cycles(trial / 2 * 5);
            core_reset_for(RESET_HOLD);
          end
        join
        wait (!core_low);
        performed_before = ack_time < core_release_time;
        if (!trial[0] && result !== (performed_before ? previous : 32'h0))
          fail($sformatf("read across the core reset returned %h, expected %h", result, performed_before ? previous : 32'h0));
        if (trial[0])
          scratch_value = performed_before ? 32'h0 : written;
        expect_reg(REG_SCRATCH, scratch_value, '1, "SCRATCH after a write across the core reset");

        // Lines parked before the reset are gone
        set_traffic(0, 0, 0);
        foreach (parked[i])
          if (i % 2 == 0)
            push_read(parked[i], 0);
          else
            push_snoop(parked[i], 0);

        // An access in the first register cycle after the reset
        if (trial % 4 == 3) begin
          fork
            core_reset_for(40);
            begin
              wait (core_reset == 1'b1);
              wait (core_reset == 1'b0);
              if (trial % 8 == 3) begin
                expect_reg(REG_ID, ID_VALUE, '1, "ID read right after the core reset");
              end else begin
                reg_write(REG_SCRATCH, written);
                expect_reg(REG_SCRATCH, written, '1, "SCRATCH written right after the core reset");
              end
            end
          join
        end
        fill_set(int'(rng.below(SETS)), 4);
      end

      // Accesses raised while the port holds new accesses back for the core reset
      for (int trial = 0; trial < 4; trial++) begin
        written = rng.next()[31:0] | 32'h1;
        fork
          core_reset_for(RESET_HOLD);
          begin
            wait (core_reset == 1'b1);
            wait (core_low_reg_edges >= 3 + trial);
            reg_raised_in_reset = 1'b1;
            reg_access(trial[0], REG_SCRATCH, written, result, ack_time, abandoned);
            reg_raised_in_reset = 1'b0;
          end
        join
        if (!trial[0] && result !== 32'h0)
          fail($sformatf("read held back by the core reset returned %h, expected the reset value 0", result));
        if (trial[0])
          scratch_value = written;
        expect_reg(REG_SCRATCH, scratch_value, '1, "SCRATCH after an access held back by the core reset");
      end

      // Counters hold only what came after a reset in mid-traffic
      set_traffic(40, 40, 30);
      rdrsp_ready_pct = 100;
      wb_ready_pct = 100;
      cycles(100);
      fork
        core_reset_for(30);
        begin
          wait (core_reset == 1'b1);
          set_traffic(0, 0, 0);
        end
      join
      wait_quiet();
      check_registers();

      // Everything reads as reset
      core_reset_for(30);
      cycles(30);
      check_registers();
      fill(1);
      read_hit_pct = 70;
      set_traffic(20, 30, 10);
      cycles(400);
      stop_traffic();
      check_registers();
      drain();
    endtask

    task automatic test_reset_reg();
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] result;
      logic [31:0] seen;
      realtime ack_time;
      bit abandoned;
      start_run();
      fill(2);
      read_hit_pct = 70;
      snoop_hit_pct = 50;
      rdrsp_ready_pct = 80;
      wb_ready_pct = 80;
      set_traffic(20, 25, 10);

      for (int trial = 0; trial < 16; trial++) begin
        previous = rng.next()[31:0];
        written = rng.next()[31:0];
        reg_write(REG_SCRATCH, previous);
        fork
          reg_access(trial[0], REG_SCRATCH, written, result, ack_time, abandoned);
          begin
            wait (reg_req === 1'b1);
            // Fall 0.3 of a period after a clk edge, between the edges of the core domain
            repeat (trial / 2) @(negedge reg_clk);
            @(posedge clk);
            #(period_ns * 0.3ns);
            reg_rst_n = 1'b0;
            repeat (5) @(negedge reg_clk);
            reg_rst_n = 1'b1;
            reg_release_time = $realtime;
            reg_access_now(trial % 4 >= 2, trial % 4 >= 2 ? REG_SCRATCH : REG_ID, written, seen);
            if (trial % 4 < 2 && seen !== ID_VALUE)
              fail($sformatf("ID read in the first cycle after the register reset returned %h", seen));
          end
        join
        if (abandoned) begin
          reg_read(REG_SCRATCH, seen);
          if (trial % 4 >= 2) begin
            if (seen !== written)
              fail($sformatf("SCRATCH reads %h after the write in the first cycle after reset, expected %h", seen, written));
          end else if (seen !== previous && !(trial[0] && seen === written)) begin
            fail($sformatf("SCRATCH reads %h after an abandoned access, expected %h%s", seen, previous,
                           trial[0] ? $sformatf(" or %h", written) : ""));
          end
          scratch_value = seen;
        end else begin
          if (!trial[0] && result !== previous)
            fail($sformatf("read completed before the register reset returned %h, expected %h", result, previous));
          scratch_value = trial % 4 >= 2 ? written : (trial[0] ? written : previous);
          expect_reg(REG_SCRATCH, scratch_value, '1, "SCRATCH after an access next to the register reset");
        end
      end

      stop_traffic();
      check_registers();
      drain();
    endtask

    // Raises the request at once, for an access in the first cycle after a register reset
    task automatic reg_access_now(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  output logic [31:0] result);
      realtime first_edge;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_open = 1'b1;
      reg_reading = !write;
      reg_req = 1'b1;
      first_edge = $realtime + 5ns;
      do begin
        @(negedge reg_clk);
        if ($realtime > reg_bound(first_edge)) begin
          fail($sformatf("reg_ack did not rise for the access to 0x%02h after the register reset", address));
          finish_run(1'b0);
        end
      end while (reg_ack !== 1'b1);
      result = reg_rdata;
      reg_req = 1'b0;
      do begin
        @(negedge reg_clk);
        if ($realtime > reg_bound(first_edge) + 100ns) begin
          fail("reg_ack did not fall");
          finish_run(1'b0);
        end
      end while (reg_ack !== 1'b0);
      reg_open = 1'b0;
      if (write && address == REG_SCRATCH)
        scratch_value = data;
    endtask

    task automatic test_ecc();
      line_t raw;
      line_t lines [$];
      addr_t x;
      int before_lost;
      start_run();

      // Line errors, delivered one at a time by read, snoop and writeback
      for (int w = 0; w < 8; w++)
        lines.push_back(flip(clean_line(), w, (w * 9 + 5) % 64));
      for (int c = 0; c < 8; c++)
        lines.push_back(flip(clean_line(), 7 - c, 64 + c));
      raw = clean_line();
      for (int w = 0; w < 8; w++)
        raw = flip(raw, w, 63 - w);
      lines.push_back(raw);
      lines.push_back(flip(flip(clean_line(), 2, 10), 2, 40));
      lines.push_back(flip(flip(clean_line(), 5, 0), 5, 66));
      lines.push_back(flip(flip(clean_line(), 0, 64), 0, 71));
      lines.push_back(bad_syndrome(clean_line(), 6));
      lines.push_back(flip(flip(flip(clean_line(), 1, 7), 3, 20), 3, 21));
      foreach (lines[i])
        push_evict(fresh_line(i), 5'(i), lines[i], 0);
      wait_quiet();
      for (int i = 0; i < lines.size(); i++) begin
        x = held_in_set(i);
        pool_remove(x);
        if (i % 2 == 0)
          push_read(x, 0);
        else
          push_snoop(x, 0);
        wait_quiet();
        if (model.err_valid && i == lines.size() - 3) begin
          check_registers();
          reg_write(REG_ERR_INFO, 32'h0);
          model.clear_error();
          expect_reg(REG_ERR_INFO, 32'h0, 32'h8000_0000, "ERR_INFO after its clearing write");
        end
      end
      for (int i = 0; i < 8; i++)
        push_evict(fresh_line(30), 5'(i), i == 3 ? flip(flip(clean_line(), 4, 1), 4, 2) : flip(clean_line(), i, 9), 0);
      wait_quiet();
      push_evict(fresh_line(30), 5'h1F, clean_line(), 0);
      wait_quiet();
      check_registers();
      read_set(30);

      tag_error_lookups();

      // Tag errors: corrected on a lone line, on a full set, in one bank, on a fill's victim
      x = fresh_line(100);
      push_evict(x, 5'h5, clean_line(), 0);
      wait_quiet();
      tag_fault(1'b1, 100, TAG_SINGLE, "");
      push_read(x, 0);
      wait_quiet();
      model.counter[CNT_TAG_CE] += 1;
      fill_set(101, 8);
      tag_fault(1'b1, 101, TAG_SINGLE, "");
      push_read(held_in_set(101), 0);
      wait_quiet();
      push_snoop(held_in_set(101), 0);
      wait_quiet();
      model.counter[CNT_TAG_CE] += 8;
      tag_fault(1'b0, 0, '0, "");
      fill_set(102, 8);
      tag_fault(1'b1, 102, TAG_SINGLE, "u_bank1");
      push_read(held_in_set(102), 0);
      wait_quiet();
      model.counter[CNT_TAG_CE] += 1;
      tag_fault(1'b0, 0, '0, "");
      fill_set(103, 8);
      tag_fault(1'b1, 103, TAG_SINGLE, "");
      push_evict(fresh_line(103), 5'h7, clean_line(), 0);
      wait_quiet();
      model.counter[CNT_TAG_CE] += 1;
      tag_fault(1'b0, 0, '0, "");
      check_registers();

      // Tag errors that drop ways: a lone line, both ways of one bank, a fill's victim
      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      x = fresh_line(104);
      push_evict(x, 5'h5, clean_line(), 0);
      wait_quiet();
      tag_fault(1'b1, 104, TAG_DOUBLE, "");
      model.mark_maybe_lost(104);
      before_lost = model.lost;
      push_read(x, 0);
      wait_quiet();
      tag_fault(1'b0, 0, '0, "");
      model.counter[CNT_TAG_UE] += 1;
      model.capture(x, 1'b1);
      err_bank = -1;
      if (model.lost != before_lost + 1)
        fail("a lone line with an uncorrectable tag was not lost");
      check_registers();

      for (int bank = 1; bank <= 2; bank++) begin
        reg_write(REG_ERR_INFO, 32'h0);
        model.clear_error();
        fill_set(104 + bank, 8);
        x = held_in_set(104 + bank);
        tag_fault(1'b1, 104 + bank, TAG_DOUBLE, $sformatf("u_bank%0d", bank));
        model.mark_maybe_lost(104 + bank);
        before_lost = model.lost;
        push_read(x, 0);
        wait_quiet();
        tag_fault(1'b0, 0, '0, "");
        model.counter[CNT_TAG_UE] += 1;
        model.capture(x, 1'b1);
        err_bank = bank;
        check_registers();
        read_set(104 + bank);
        if (model.lost != before_lost + 2)
          fail($sformatf("%0d lines lost after both tags of bank %0d failed, expected 2", model.lost - before_lost, bank));
      end

      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      err_bank = -1;
      fill_set(107, 8);
      tag_fault(1'b1, 107, TAG_DOUBLE, "");
      model.mark_maybe_lost(107);
      before_lost = model.lost;
      x = fresh_line(107);
      push_evict(x, 5'h2, clean_line(), 0);
      wait_quiet();
      tag_fault(1'b0, 0, '0, "");
      model.counter[CNT_TAG_UE] += 1;
      model.capture(x, 1'b1);
      check_registers();
      read_set(107);
      if (model.lost != before_lost + 1)
        fail($sformatf("%0d lines lost after a fill's victim tag failed, expected 1", model.lost - before_lost));

      // Sweep of the tag code: each position, read through every way of a full set
      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      fill(CACHE_WAYS - 1);
      for (int position = 0; position < 45; position++) begin
        fill_set(position, CACHE_WAYS - int'(model.set_count[position]));
        tag_fault(1'b1, position, 64'h1 << position, "");
        read_set(position);
      end
      tag_fault(1'b0, 0, '0, "");
      wait_quiet();
      reg_write(REG_TAG_CE, 32'h0);
      model.counter[CNT_TAG_CE] = 0;
      check_registers();
      drain();
      victim_tag_drop(119);

      // Sweep of the line code. A full set holds two lines in every bank, so when all lines of
      // set k carry a single error at position (k + 9w) mod 72 of word w, every decoder of every
      // bank corrects every position once.
      for (int round = 0; round < CACHE_WAYS; round++)
        for (int set = 0; set < 72; set++) begin
          raw = clean_line();
          for (int w = 0; w < 8; w++)
            raw = flip(raw, w, (set + 9 * w) % 72);
          push_evict(fresh_line(set), 5'(round), raw, 0);
        end
      wait_quiet();
      foreach (model.held[line])
        if (line[7])
          push_read(line, 0);
        else
          push_snoop(line, 0);
      wait_quiet();
      check_registers();

      // Lines with one to three errors in every word leave by reads only, so the first
      // uncorrectable line answered is also the first found.
      for (int round = 0; round < CACHE_WAYS; round++)
        for (int set = 0; set < 32; set++) begin
          raw = clean_line();
          for (int w = 0; w < 8; w++)
            raw = rng.corrupt(raw, w, 1 + int'(rng.below(3)));
          push_evict(fresh_line(set), 5'(round), raw, 0);
        end
      wait_quiet();
      foreach (model.held[line])
        push_read(line, 0);
      wait_quiet();
      check_registers();

      // Every uncorrectable syndrome with odd parity, in every word of every bank. The errors
      // are in the check byte alone, so a decoder that flips a data bit for such a syndrome
      // changes the returned word, and one that also flags it as correctable moves LINE_CE.
      for (int round = 0; round < CACHE_WAYS; round++)
        for (int set = 0; set < 56; set++) begin
          raw = clean_line();
          for (int w = 0; w < 8; w++)
            raw = check_syndrome(raw, w, 72 + set, 1'b1);
          push_evict(fresh_line(set), 5'(round), raw, 0);
        end
      wait_quiet();
      foreach (model.held[line])
        push_read(line, 0);
      wait_quiet();
      check_registers();

      // Every nonzero syndrome with p = 0, a double error, in every word of every bank, made in
      // the check byte alone, so a decoder that flips any bit of such a word changes the line.
      // Set k holds syndrome k + 1. Back-to-back fills into sets with room in every bank take
      // the banks in turn, and 127 fills a round move each set on by one bank, so four rounds
      // reach every bank.
      for (int round = 0; round < 4; round++)
        for (int set = 0; set < SETS - 1; set++) begin
          raw = clean_line();
          for (int w = 0; w < 8; w++)
            raw = check_syndrome(raw, w, 1 + set, 1'b0);
          push_evict(fresh_line(set), 5'(round), raw, 0);
        end
      wait_quiet();
      foreach (model.held[line])
        push_read(line, 0);
      wait_quiet();
      check_registers();

      // Syndromes of one bit with p = 0 in a single word, the other words clean, so ue and
      // LINE_UE rest on that word's own detector. Set 7w + i holds syndrome 2^i in word w, and
      // set 56 a clean line, which makes 57 fills a round for the same turns as above.
      for (int round = 0; round < 4; round++)
        for (int set = 0; set <= 56; set++) begin
          raw = clean_line();
          if (set < 56)
            raw = check_syndrome(raw, set / 7, 1 << (set % 7), 1'b0);
          push_evict(fresh_line(set), 5'(round), raw, 0);
        end
      wait_quiet();
      foreach (model.held[line])
        push_read(line, 0);
      wait_quiet();
      check_registers();

      // One single error per line, in the top eight data bits or the check byte of one word.
      // The other words are clean, so LINE_CE sees each decoder's own flag for the largest
      // syndromes. Set k holds word k / 16 and position 56 + k mod 16.
      for (int round = 0; round < CACHE_WAYS; round++)
        for (int set = 0; set < SETS; set++)
          push_evict(fresh_line(set), 5'(round), flip(clean_line(), set / 16, 56 + set % 16), 0);
      wait_quiet();
      foreach (model.held[line])
        if (line[7])
          push_read(line, 0);
        else
          push_snoop(line, 0);
      wait_quiet();
      check_registers();

      // Random traffic with line errors
      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      fill(1);
      ce_pct = 30;
      ue_pct = 5;
      read_hit_pct = 70;
      snoop_hit_pct = 70;
      set_range = 32;
      set_traffic(40, 40, 20);
      cycles(1500);
      stop_traffic();
      check_registers();
      drain();
      check_registers();
    endtask

    // Sixteen fills far apart into one empty set, which take the banks in turn, so each bank
    // gets every fourth fill. Its first two go to ways 0 and 1 and leave the LRU bit on way 0,
    // and its third spills way 0 and turns the bit to way 1. Its fourth meets an uncorrectable
    // tag in way 1 alone: it drops that line without a writeback and counts in TAG_UE. Such a
    // fill reads no tag of way 0, whose last read, by the spill, was clean.
    task automatic victim_tag_drop(int set);
      addr_t lines [$];
      addr_t dropping [4];
      longint unsigned start;
      int before_lost;
      int writebacks;
      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      err_bank = -1;
      if (model.set_count[set] != 0)
        fail($sformatf("bench setup: set %0d holds %0d lines before the victim tag test", set, model.set_count[set]));
      fill_set(set, CACHE_WAYS);
      lines_by_age(set, lines);
      if (lines.size() != CACHE_WAYS) begin
        fail($sformatf("bench setup: set %0d holds %0d lines, expected %0d", set, lines.size(), CACHE_WAYS));
        return;
      end

      // Spills of way 0
      expected_victims.delete();
      start = edge_index + 4;
      for (int i = 0; i < 4; i++) begin
        expected_victims.push_back(lines[i]);
        push_evict(fresh_line(set), 5'(i), clean_line(), start + (FILL_LAG + 1) * i);
      end
      wait_quiet();
      if (expected_victims.size() != 0)
        fail($sformatf("%0d of four evictions into the full set %0d spilled no line of way 0",
                       expected_victims.size(), set));
      expected_victims.delete();

      // Uncorrectable victims in way 1
      tag_fault(1'b1, set, TAG_DOUBLE, "g_tag[1]");
      deliveries.delete();
      start = edge_index + 4;
      for (int i = 0; i < 4; i++) begin
        dropping[i] = fresh_line(set);
        push_evict(dropping[i], 5'(8 + i), clean_line(), start + (FILL_LAG + 1) * i);
      end
      wait_quiet();
      tag_fault(1'b0, 0, '0, "");
      writebacks = 0;
      foreach (deliveries[k])
        if (deliveries[k].wb && deliveries[k].hdr[HDR_KIND] === 1'b0)
          writebacks++;
      if (writebacks != 0)
        fail($sformatf("%0d writebacks from fills whose LRU victim had an uncorrectable tag", writebacks));
      model.counter[CNT_TAG_UE] += 4;
      model.capture(dropping[0], 1'b1);
      for (int i = 4; i < CACHE_WAYS; i++)
        model.held[lines[i]].maybe_lost = 1;
      check_registers();

      // The lines of way 1 are gone, the rest are read back
      before_lost = model.lost;
      read_set(set);
      if (model.lost != before_lost + 4)
        fail($sformatf("%0d lines lost after four fills dropped a victim with an uncorrectable tag, expected 4",
                       model.lost - before_lost));
      model.spill_credit[set] = 0;
      $display("victim tags: four spills of way 0, then four victims in way 1 dropped");
    endtask

    // Dirty lines whose stored tag word has one or two bits flipped (R13 of the review). A
    // corrected tag gives a normal hit with the stored home, state and dirty; an uncorrectable
    // one gives a plain miss, TAG_UE and a captured tag error. A victim's corrected tag gives
    // the spill its true address.
    task automatic tag_error_lookups();
      int positions [4];
      addr_t x;
      addr_t set_lines [$];
      meta_t meta;
      int set;
      int index;
      int writebacks;
      bit found;
      positions = '{5, 37, 40, 44};              // tag bit, dirty bit, Hamming bit, parity bit
      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      err_bank = -1;

      // Single errors, by read and by snoop
      foreach (positions[p])
        for (int kind = 0; kind < 2; kind++) begin
          set = 108 + 2 * p + kind;
          meta = 5'h10 | 5'(2 * p + kind);
          x = fresh_line(set);
          push_evict(x, meta, clean_line(), 0);
          wait_quiet();
          pool_remove(x);
          tag_fault(1'b1, set, 64'h1 << positions[p], "");
          deliveries.delete();
          if (kind == 0)
            push_read(x, 0);
          else
            push_snoop(x, 0);
          wait_quiet();
          tag_fault(1'b0, 0, '0, "");
          model.counter[CNT_TAG_CE] += 1;
          index = find_delivery(x, 0, kind[0]);
          if (index < 0 || deliveries[index].hdr[HDR_HIT] !== 1'b1 || deliveries[index].hdr[44:40] !== meta ||
              deliveries[index].hdr[HDR_UE] !== 1'b0)
            fail($sformatf("%s of %h with tag bit %0d flipped: header %h, expected a hit with meta %h",
                           kind == 0 ? "read" : "snoop", x, positions[p], index < 0 ? '0 : deliveries[index].hdr, meta));
          expect_reg(REG_TAG_CE, 32'(model.counter[CNT_TAG_CE]), '1, "TAG_CE after a lookup through a corrected tag");
        end

      // Double errors, by read and by snoop
      for (int kind = 0; kind < 2; kind++) begin
        set = 116 + kind;
        x = fresh_line(set);
        push_evict(x, 5'h1F, clean_line(), 0);
        wait_quiet();
        pool_remove(x);
        tag_fault(1'b1, set, TAG_DOUBLE, "");
        model.mark_maybe_lost(set);
        deliveries.delete();
        if (kind == 0)
          push_read(x, 0);
        else
          push_snoop(x, 0);
        wait_quiet();
        tag_fault(1'b0, 0, '0, "");
        model.counter[CNT_TAG_UE] += 1;
        model.capture(x, 1'b1);
        index = find_delivery(x, 0, kind[0]);
        if (index < 0 || deliveries[index].hdr[HDR_HIT] !== 1'b0 || deliveries[index].hdr[HDR_UE] !== 1'b0)
          fail($sformatf("%s of %h through an uncorrectable tag: header %h, expected a plain miss",
                         kind == 0 ? "read" : "snoop", x, index < 0 ? '0 : deliveries[index].hdr));
        expect_reg(REG_TAG_UE, 32'(model.counter[CNT_TAG_UE]), '1, "TAG_UE after a lookup through an uncorrectable tag");
        expect_reg(REG_ERR_INFO, {1'b1, 20'h0, 1'b1, 2'b00, x[39:32]}, 32'hFFFF_FCFF, "ERR_INFO after an uncorrectable tag");
        expect_reg(REG_ERR_LINE, x[31:0], '1, "ERR_LINE after an uncorrectable tag");
        reg_write(REG_ERR_INFO, 32'h0);
        model.clear_error();
      end

      // Single error in the tag address bits of a fill's victim
      fill_set(118, CACHE_WAYS);
      set_lines.delete();
      foreach (model.held[line])
        if (set_of(line) == 118)
          set_lines.push_back(line);
      tag_fault(1'b1, 118, 64'h1, "");
      deliveries.delete();
      push_evict(fresh_line(118), 5'h15, clean_line(), 0);
      wait_quiet();
      tag_fault(1'b0, 0, '0, "");
      model.counter[CNT_TAG_CE] += 1;
      writebacks = 0;
      foreach (deliveries[k])
        if (deliveries[k].wb && deliveries[k].hdr[HDR_KIND] === 1'b0) begin
          writebacks++;
          found = 0;
          foreach (set_lines[i])
            if (set_lines[i] == deliveries[k].hdr[39:0])
              found = 1;
          if (!found)
            fail($sformatf("spill of a victim with a corrected tag carries line %h, which set 118 did not hold",
                           deliveries[k].hdr[39:0]));
        end
      if (writebacks != 1)
        fail($sformatf("eviction into the full set 118 with a corrected victim tag gave %0d writebacks", writebacks));
      check_registers();
    endtask

    task automatic test_duplicate();
      addr_t x;
      longint unsigned t;
      start_run();
      fill(1);

      // Two copies in the banks, found by a read or a snoop
      for (int i = 0; i < 6; i++) begin
        x = fresh_line(10 + i);
        t = edge_index + 4;
        push_evict(x, 5'(i), clean_line(), t);
        push_evict(x, 5'(i + 8), clean_line(), t + (i % 2 == 0 ? 1 : 30));
        wait_quiet();
        pool_remove(x);
        if (i % 3 == 2)
          push_snoop(x, 0);
        else
          push_read(x, 0);
        wait_quiet();
        if (i % 3 == 1)
          push_snoop(x, 0);
        else
          push_read(x, 0);
        wait_quiet();
      end

      // A copy waiting to leave on rdrsp and a new copy in a bank
      x = pool_take();
      rdrsp_ready_pct = 0;
      push_read(x, 0);
      cycles(20);
      push_evict(x, 5'h1E, clean_line(), 0);
      cycles(20);
      push_read(x, 0);
      cycles(30);
      rdrsp_ready_pct = 100;
      wait_quiet();

      // Both copies in a set that then spills
      fill_set(50, 5);
      x = fresh_line(50);
      push_evict(x, 5'h3, clean_line(), 0);
      push_evict(x, 5'h4, clean_line(), 0);
      wait_quiet();
      fill_set(50, 2);
      pool_remove(x);
      push_snoop(x, 0);
      wait_quiet();

      check_capacity();
      check_registers();
      drain();
      check_registers();
    endtask

    task automatic test_registers();
      logic [31:0] patterns [6];
      logic [7:0] unused [8];
      addr_t x;
      longint unsigned t;
      patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0001, 32'h8000_0000, 32'h1234_5678};
      unused = '{8'h0C, 8'h3C, 8'h48, 8'h4C, 8'h50, 8'h80, 8'hC4, 8'hFC};
      start_run();

      // Identification, scratch and status
      expect_reg(REG_ID, ID_VALUE, '1, "ID");
      reg_write(REG_ID, 32'h0);
      expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
      expect_reg(REG_SCRATCH, 32'h0, '1, "SCRATCH after reset");
      foreach (patterns[i]) begin
        reg_write(REG_SCRATCH, patterns[i]);
        expect_reg(REG_SCRATCH, patterns[i], '1, "SCRATCH");
      end
      reg_write(REG_STATUS, '1);
      check_registers();
      bank_turns();

      // Traffic that leaves a different count in every counter
      fill_set(1, 10);
      for (int i = 0; i < 3; i++)
        push_evict(fresh_line(2 + i), 5'(i), flip(clean_line(), i, 3 * i), 0);
      for (int i = 0; i < 5; i++)
        push_evict(fresh_line(5 + i), 5'(i), i < 4 ? flip(clean_line(), i + 2, 64 + i) : clean_line(), 0);
      for (int i = 0; i < 9; i++)
        push_evict(fresh_line(10 + i), 5'(i), flip(flip(clean_line(), i % 8, 5), i % 8, 9), 0);
      wait_quiet();
      for (int i = 0; i < 3; i++)
        push_read(held_in_set(2 + i), 0);
      for (int i = 0; i < 5; i++)
        push_snoop(held_in_set(5 + i), 0);
      for (int i = 0; i < 4; i++)
        push_read(fresh_line(i), 0);
      for (int i = 0; i < 6; i++)
        push_snoop(fresh_line(i), 0);
      wait_quiet();
      for (int i = 0; i < 9; i++)
        push_read(held_in_set(10 + i), 0);
      wait_quiet();
      fill_set(20, 8);
      tag_fault(1'b1, 20, TAG_SINGLE, "");
      push_read(held_in_set(20), 0);
      wait_quiet();
      push_read(held_in_set(20), 0);
      wait_quiet();
      tag_fault(1'b0, 0, '0, "");
      model.counter[CNT_TAG_CE] += 8;
      x = fresh_line(21);
      push_evict(x, 5'h1, clean_line(), 0);
      wait_quiet();
      tag_fault(1'b1, 21, TAG_DOUBLE, "");
      model.mark_maybe_lost(21);
      push_read(x, 0);
      wait_quiet();
      tag_fault(1'b0, 0, '0, "");
      model.counter[CNT_TAG_UE] += 1;
      model.capture(x, 1'b1);
      t = edge_index + 4;
      for (int i = 0; i < 10; i++) begin
        x = fresh_line(30 + i);
        push_evict(x, 5'(i), clean_line(), t + i);
        push_evict(x, 5'(i + 1), clean_line(), t + FILL_LAG + 11 + i);
      end
      wait_quiet();
      for (int i = 0; i < 10; i++) begin
        x = held_in_set(30 + i);
        pool_remove(x);
        push_snoop(x, 0);
      end
      wait_quiet();
      for (int i = 0; i < COUNTERS; i++)
        for (int k = i + 1; k < COUNTERS; k++)
          if (model.counter[i] == model.counter[k])
            fail($sformatf("bench setup: %s and %s both expect %0d", counter_name(i), counter_name(k), model.counter[i]));

      // Unused addresses and read-only registers ignore writes
      foreach (unused[i]) begin
        reg_write(unused[i], '1);
        expect_reg(unused[i], 32'h0, '1, "unused address");
      end
      reg_write(REG_STATUS, '1);
      reg_write(REG_ERR_LINE, ~model.err_line[31:0]);
      check_registers();

      // Each counter clears alone
      for (int i = 0; i < COUNTERS; i++) begin
        reg_write(counter_addr(i), rng.next()[31:0]);
        model.counter[i] = 0;
        expect_reg(counter_addr(i), 32'h0, '1, counter_name(i));
        if (i + 1 < COUNTERS)
          expect_reg(counter_addr(i + 1), 32'(model.counter[i + 1]), '1, counter_name(i + 1));
      end
      reg_write(REG_ERR_INFO, 32'h0);
      model.clear_error();
      check_registers();

      // A new error is captured after the clearing write
      x = fresh_line(60);
      push_evict(x, 5'h6, flip(flip(clean_line(), 7, 0), 7, 1), 0);
      wait_quiet();
      push_read(x, 0);
      wait_quiet();
      check_registers();
      drain();
    endtask

    // Fills into an empty cache, far apart, take the banks in turn from bank 0 after a core
    // reset, whatever the gaps between them. An uncorrectable line shows its bank in ERR_INFO,
    // so each of eight such lines is read back alone and its bank checked. The gaps alternate
    // between even and odd numbers of cycles.
    task automatic bank_turns();
      addr_t lines [8];
      longint unsigned start;
      start = edge_index + 4;
      foreach (lines[i]) begin
        lines[i] = fresh_line(64 + i);
        push_evict(lines[i], 5'(i), flip(flip(clean_line(), i, 3), i, 11), start + 20 * i + i / 2);
      end
      wait_quiet();
      foreach (lines[i]) begin
        reg_write(REG_ERR_INFO, 32'h0);
        model.clear_error();
        pool_remove(lines[i]);
        push_read(lines[i], 0);
        wait_quiet();
        expect_reg(REG_ERR_INFO, {1'b1, 20'h0, 1'b0, 2'(i % 4), lines[i][39:32]}, '1,
                   $sformatf("ERR_INFO after the uncorrectable line of fill %0d", i));
      end
      clear_counters();
    endtask

    task automatic test_random();
      logic [31:0] value;
      start_run();
      fill(1);
      for (int phase = 0; phase < 8; phase++) begin
        evict_pct = int'(rng.below(90));
        read_pct = int'(rng.below(90));
        snoop_pct = int'(rng.below(60));
        read_hit_pct = int'(rng.below(101));
        snoop_hit_pct = int'(rng.below(101));
        race_pct = int'(rng.below(25));
        rdrsp_ready_pct = 30 + int'(rng.below(71));
        wb_ready_pct = 30 + int'(rng.below(71));
        ce_pct = int'(rng.below(20));
        ue_pct = int'(rng.below(6));
        case (rng.below(3))
          0: set_range = SETS;
          1: set_range = 24;
          default: set_range = 3;
        endcase
        $display("random phase %0d: evict %0d read %0d snoop %0d, hits %0d/%0d, ready %0d/%0d, sets %0d", phase,
                 evict_pct, read_pct, snoop_pct, read_hit_pct, snoop_hit_pct, rdrsp_ready_pct, wb_ready_pct, set_range);
        cycles(300);
        expect_reg(REG_ID, ID_VALUE, '1, "ID during traffic");
        reg_read(REG_STATUS, value);
        if (value > RECALL_ENTRIES)
          fail($sformatf("STATUS reads %0d entries in use", value));
        cycles(300);
        if (phase % 2 == 1) begin
          stop_traffic();
          check_registers();
          if (rng.chance(50))
            clear_counters();
        end
      end
      stop_traffic();
      check_registers();
      drain();
      check_registers();
    endtask

    // Waits until the coming edge is the given one
    task automatic until_edge(longint unsigned target);
      while (edge_index < target)
        cycles(1);
    endtask

    // A held line that no request uses, outside the given set
    function automatic addr_t pool_take_outside(int set);
      addr_t line;
      for (int tries = 0; tries < 64; tries++) begin
        line = pool[rng.below(pool.size())];
        if (set_of(line) != set) begin
          pool_remove(line);
          return line;
        end
      end
      fail($sformatf("bench setup: no held line outside set %0d", set));
      return line;
    endfunction

    function automatic void expect_transfer(string what, longint unsigned seen, longint unsigned wanted);
      if (seen != wanted)
        fail($sformatf("bench setup: %s transferred at edge %0d, wanted %0d", what, seen, wanted));
    endfunction

    // The snoop of x hit with its line, and the read of x missed after that snoop response
    function automatic void check_snoop_first(addr_t x, longint unsigned after, string what);
      int snoop_index;
      int read_index;
      snoop_index = find_delivery(x, after, 1'b1);
      read_index = find_delivery(x, after, 1'b0);
      if (snoop_index < 0 || deliveries[snoop_index].hdr[HDR_KIND] !== 1'b1 ||
          deliveries[snoop_index].hdr[HDR_HIT] !== 1'b1) begin
        fail($sformatf("%s: snoop of %h transferred with or before its read did not hit (header %h)", what, x,
                       snoop_index < 0 ? '0 : deliveries[snoop_index].hdr));
        return;
      end
      if (read_index < 0 || deliveries[read_index].hdr[HDR_HIT] !== 1'b0)
        fail($sformatf("%s: read of %h behind its snoop did not miss (header %h)", what, x,
                       read_index < 0 ? '0 : deliveries[read_index].hdr));
      else if (deliveries[read_index].edge_index <= deliveries[snoop_index].edge_index)
        fail($sformatf("%s: read of %h answered at edge %0d, not after its snoop response at edge %0d", what, x,
                       deliveries[read_index].edge_index, deliveries[snoop_index].edge_index));
    endfunction

    task automatic test_snoop_order(bit from_start = 1'b1);
      if (from_start)
        start_run();
      else
        restart();
      fill(1);
      for (int gap = 0; gap <= 3; gap++)
        snoop_behind_read(gap);
      for (int gap = 0; gap <= 3; gap++)
        snoop_behind_eviction(gap);
      check_capacity();
      check_registers();
      drain();
    endtask

    // A snoop of X waits in the snoop buffer behind a snoop of Y, which is held while the read
    // line of Y waits for rdrsp. A read of X offered with the snoop of X, or up to three cycles
    // later, must stay behind it.
    task automatic snoop_behind_read(int gap);
      addr_t x;
      addr_t y;
      longint unsigned t;
      y = fresh_line(20 + gap);
      x = fresh_line(60 + gap);
      t = edge_index + 4;
      push_evict(y, 5'h01, clean_line(), t);
      push_evict(x, 5'h02, clean_line(), t + 1);
      until_edge(t + 32);
      rdrsp_ready_pct = 0;
      push_read(y, t + 33);
      push_snoop(y, t + 45);
      push_snoop(x, t + 51);
      push_read(x, t + 51 + gap);
      until_edge(t + 91);
      rdrsp_ready_pct = 100;
      wait_quiet();
      pool_remove(x);
      pool_remove(y);

      expect_transfer("snoop of X", snoop_edge_of[x], t + 51);
      expect_transfer("read of X", read_edge_of[x], t + 51 + gap);
      if (find_delivery(y, t + 51, 1'b1) < 0)
        fail($sformatf("bench setup: the snoop of %h was answered before the snoop of %h transferred", y, x));
      check_snoop_first(x, t, $sformatf("behind a held snoop, read %0d cycles after the snoop", gap));
    endtask

    // Spills and snoop hits hold every recall entry while wb is held back. An eviction of Y
    // waits for an entry, a snoop of Y waits behind it, and a snoop and a read of the held
    // line X follow.
    task automatic snoop_behind_eviction(int gap);
      addr_t x;
      addr_t y;
      logic [31:0] status;
      longint unsigned t;
      int set;
      set = 100 + gap;
      fill_set(set, CACHE_WAYS - int'(model.set_count[set]));
      x = pool_take_outside(set);
      y = fresh_line(110 + gap);

      wb_ready_pct = 0;
      for (int i = 0; i < 3; i++)
        push_evict(fresh_line(set), 5'(i), clean_line(), 0);
      for (int i = 0; i < RECALL_ENTRIES - 3; i++)
        push_snoop(pool_take_outside(set), 0);
      while (!links_idle())
        cycles(1);
      cycles(40);
      reg_read(REG_STATUS, status);
      if (status !== 32'(RECALL_ENTRIES))
        fail($sformatf("bench setup: STATUS reads %0d with wb held back, expected %0d", status, RECALL_ENTRIES));

      t = edge_index + 4;
      push_evict(y, 5'h03, clean_line(), t);
      push_snoop(y, t + 2);
      push_snoop(x, t + 4);
      push_read(x, t + 4 + gap);
      until_edge(t + 5 + gap);
      wb_ready_pct = 100;
      wait_quiet();
      pool_remove(y);

      expect_transfer("eviction of Y", evict_edge_of[y], t);
      expect_transfer("snoop of X", snoop_edge_of[x], t + 4);
      expect_transfer("read of X", read_edge_of[x], t + 4 + gap);
      check_snoop_first(x, t, $sformatf("behind an unsent eviction, read %0d cycles after the snoop", gap));
    endtask

    // Two copies of one line, one of them with a double error in one word. The copies go to one
    // bank, with three fills into other sets between them, or to two banks, since fills into
    // sets with room in every bank take the banks in turn.
    task automatic test_duplicate_ue(bit from_start = 1'b1);
      addr_t x;
      line_t bad;
      longint unsigned t;
      string where;
      int round;
      int index;
      if (from_start)
        start_run();
      else
        restart();
      round = 0;
      for (int same_bank = 0; same_bank < 2; same_bank++)
        for (int bad_first = 0; bad_first < 2; bad_first++)
          for (int kind = 0; kind < 2; kind++) begin
            where = kind == 0 ? "read" : "snoop";
            where = {where, same_bank ? " of a duplicate in one bank" : " of a duplicate in two banks"};
            where = {where, bad_first ? ", uncorrectable copy first" : ", uncorrectable copy second"};
            reg_write(REG_LINE_UE, 32'h0);
            model.counter[CNT_LINE_UE] = 0;
            reg_write(REG_ERR_INFO, 32'h0);
            model.clear_error();

            x = fresh_line(10 + round);
            bad = flip(flip(clean_line(), round % 8, 7), round % 8, 30);
            t = edge_index + 4;
            push_evict(x, 5'(round), bad_first ? bad : clean_line(), t);
            if (same_bank)
              for (int k = 1; k < 4; k++)
                push_evict(fresh_line(40 + 4 * round + k), 5'(k), clean_line(), t + 5 * k);
            push_evict(x, 5'(round + 16), bad_first ? clean_line() : bad, t + 20);
            until_edge(t + 50);
            pool_remove(x);
            deliveries.delete();
            if (kind == 0)
              push_read(x, t + 50);
            else
              push_snoop(x, t + 50);
            wait_quiet();

            index = find_delivery(x, t, kind[0]);
            if (index < 0 || deliveries[index].hdr[HDR_HIT] !== 1'b1 || deliveries[index].hdr[HDR_UE] !== 1'b1)
              fail($sformatf("%s of %h: header %h, expected hit 1 and ue 1", where, x,
                             index < 0 ? '0 : deliveries[index].hdr));
            expect_reg(REG_DUPLICATES, 32'(model.counter[CNT_DUPLICATES]), '1, {"DUPLICATES after the ", where});
            expect_reg(REG_LINE_UE, 32'h0, '1, {"LINE_UE after the ", where});
            expect_reg(REG_ERR_INFO, 32'h0, 32'h8000_0000, {"ERR_INFO after the ", where});
            round++;
          end
      check_registers();
      drain();
      check_registers();
    endtask

    // A read of SCRATCH at 0xFFFF_FFFF with the core reset falling between clk edges, at several
    // fractions of a period and 0 to 26 cycles after the request's rise. The core performs the
    // read 5 to 15 cycles after that rise, depending on the start state, so the read returns the
    // value from before the reset or the reset value. The design checks that each retimed copy of a
    // reset changes only at an edge of its clock.
    int reset_reads_before;
    int reset_reads_after;

    task automatic test_reset_copy(bit from_start = 1'b1);
      real fractions [6];
      logic [31:0] result;
      realtime ack_time;
      bit abandoned;
      fractions = '{0.1, 0.2, 0.4, 0.6, 0.7, 0.9};
      reset_reads_before = 0;
      reset_reads_after = 0;
      if (from_start)
        start_run();
      else
        restart();
      for (int f = 0; f < 6; f++)
        for (int delay = 0; delay < 28; delay += 2) begin
          reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
          fork
            reg_access(1'b0, REG_SCRATCH, '0, result, ack_time, abandoned);
            begin
              wait (reg_req === 1'b1);
              cycles(delay);
              core_reset_for(20, fractions[f]);
            end
          join
          if (result === 32'hFFFF_FFFF)
            reset_reads_before++;
          else if (result === 32'h0)
            reset_reads_after++;
          else
            fail($sformatf("read of SCRATCH across a core reset falling at %.1f of a period returned %h", fractions[f],
                           result));
          expect_reg(REG_SCRATCH, 32'h0, '1, "SCRATCH after the core reset");

          // Read inside the loop, since after it the Verilator build saw both counts at zero
          if (f == 5 && delay == 26) begin
            $display("reset copy: %0d reads returned the value before the reset, %0d the reset value",
                     reset_reads_before, reset_reads_after);
            if (reset_reads_before == 0 || reset_reads_after == 0)
              fail("bench setup: the resets did not fall on both sides of the cycle that performs the read");
          end
        end
      check_registers();
    endtask

    // A read of STATUS while 11 recall entries hold reads of absent lines behind a held rdrsp, with
    // the core reset stepped across it as above, but a cycle at a time. The registers take the
    // entry count from the recall engine, whose flops clear at the same edge as theirs, so the
    // read returns 11 or 0.
    int status_reads_before;
    int status_reads_after;

    task automatic test_status_reset(bit from_start = 1'b1);
      real fractions [3];
      logic [31:0] status;
      logic [31:0] result;
      realtime ack_time;
      bit abandoned;
      fractions = '{0.1, 0.5, 0.9};
      status_reads_before = 0;
      status_reads_after = 0;
      if (from_start)
        start_run();
      else
        restart();
      for (int f = 0; f < 3; f++)
        for (int delay = 0; delay < 28; delay++) begin
          rdrsp_ready_pct = 0;
          for (int i = 0; i < 16; i++)
            push_read(fresh_line(int'(rng.below(SETS))), 0);
          cycles(40);
          if (delay == 0) begin
            reg_read(REG_STATUS, status);
            if (status !== 32'(RECALL_ENTRIES - 2))
              fail($sformatf("bench setup: STATUS reads %0d with rdrsp held back, expected %0d", status,
                             RECALL_ENTRIES - 2));
          end
          fork
            reg_access(1'b0, REG_STATUS, '0, result, ack_time, abandoned);
            begin
              wait (reg_req === 1'b1);
              cycles(delay);
              core_reset_for(20, fractions[f]);
            end
          join
          if (result === 32'(RECALL_ENTRIES - 2))
            status_reads_before++;
          else if (result === 32'h0)
            status_reads_after++;
          else
            fail($sformatf("read of STATUS across a core reset falling at %.1f of a period returned %h", fractions[f],
                           result));
          rdrsp_ready_pct = 100;
          wait_quiet();

          // Read inside the loop, as in test_reset_copy
          if (f == 2 && delay == 27) begin
            $display("status reset: %0d reads returned the count before the reset, %0d the reset value",
                     status_reads_before, status_reads_after);
            if (status_reads_before == 0 || status_reads_after == 0)
              fail("bench setup: the resets did not fall on both sides of the cycle that performs the read");
          end
        end
      check_registers();
    endtask

    // Core resets in mid-traffic, each followed by a check that every counter holds only what
    // came after it. Requests of every kind run at high rates, so that events reach the
    // registers in the cycles just before the reset edge. Aimed resets then bring each kind of
    // counted event to that edge on purpose.
    task automatic test_counter_reset(bit from_start = 1'b1);
      if (from_start)
        start_run();
      else
        restart();
      read_hit_pct = 60;
      snoop_hit_pct = 60;
      rdrsp_ready_pct = 100;
      wb_ready_pct = 100;
      ce_pct = 30;
      ue_pct = 30;
      set_range = 2;
      for (int trial = 0; trial < 16; trial++) begin
        set_traffic(70, 40, 40);
        cycles(100 + trial);
        fork
          core_reset_for(20, trial % 2 == 0 ? 0.3 : 0.8);
          begin
            wait (core_reset == 1'b1);
            set_traffic(0, 0, 0);
          end
        join
        wait_quiet();
        check_registers();
      end
      ce_pct = 0;
      ue_pct = 0;
      set_range = SETS;
      aimed_resets();
    endtask

    // AIMED CORE RESETS
    // A core reset that falls 0.3 of a period after edge A clears the core's flops at edge A+3.
    // An event counted at edge A+2 then sits only in the registers' event flops, and only their
    // own reset keeps it out of the counters. Each aimed reset brings one kind of event to that
    // edge on an idle block, and aimed_events counts the kinds whose aim the bench saw land.
    int aimed_events [COUNTERS];

    // Drops the core reset so that the given edge is the last one before the core's reset edge
    task automatic reset_after(longint unsigned last_edge);
      until_edge(last_edge - 2);
      core_reset_for(20);
    endtask

    function automatic void count_aimed(int kinds [$]);
      foreach (kinds[k])
        aimed_events[kinds[k]]++;
    endfunction

    // A lookup that transfers at edge n on an idle block is at the response stage, where its
    // events are counted, at edge n+7. A read hit is loaded into rdrsp at that edge and transfers
    // at n+8, the core's reset edge, which confirms the aim. A miss or a snoop shows nothing at
    // the ports by then, so for those the bench checks only that the reset dropped the response,
    // which catches an aim that is late but not one that is early.
    task automatic aimed_lookup(addr_t line, bit snoop, bit hit, bit ue, int kinds [$]);
      longint unsigned n;
      longint unsigned last_edge;
      int index;
      string what;
      what = $sformatf("%s of %h", snoop ? "snoop" : "read", line);
      pool_remove(line);
      n = edge_index + 4;
      last_edge = n + 7;
      if (snoop)
        push_snoop(line, n);
      else
        push_read(line, n);
      reset_after(last_edge);
      wait_quiet();
      if (snoop ? !snoop_edge_of.exists(line) || snoop_edge_of[line] != n : !read_edge_of.exists(line) ||
          read_edge_of[line] != n) begin
        fail($sformatf("bench setup: aimed %s did not transfer at edge %0d", what, n));
        return;
      end
      index = find_delivery(line, n, snoop);
      if (!snoop && hit) begin
        if (index < 0 || deliveries[index].edge_index != last_edge + 1 || deliveries[index].hdr[HDR_HIT] !== 1'b1 ||
            deliveries[index].hdr[HDR_UE] !== ue) begin
          fail($sformatf("bench setup: aimed %s did not hit with ue %0d on rdrsp at edge %0d (header %h at edge %0d)",
                         what, ue, last_edge + 1, index < 0 ? '0 : deliveries[index].hdr,
                         index < 0 ? 0 : deliveries[index].edge_index));
          return;
        end
      end else if (index >= 0) begin
        fail($sformatf("bench setup: aimed %s was answered at edge %0d, not dropped by the core reset at edge %0d",
                       what, deliveries[index].edge_index, last_edge + 1));
        return;
      end
      count_aimed(kinds);
    endtask

    task automatic aimed_resets();
      addr_t x;
      addr_t y;
      longint unsigned n;
      int index;
      aimed_events = '{default: 0};

      // Line errors on read hits
      x = fresh_line(3);
      push_evict(x, 5'h03, flip(clean_line(), 2, 17), 0);
      wait_quiet();
      aimed_lookup(x, 1'b0, 1'b1, 1'b0, '{CNT_READ_HITS, CNT_LINE_CE});
      check_registers();

      x = fresh_line(4);
      push_evict(x, 5'h04, flip(flip(clean_line(), 5, 8), 5, 40), 0);
      wait_quiet();
      aimed_lookup(x, 1'b0, 1'b1, 1'b1, '{CNT_READ_HITS, CNT_LINE_UE});
      check_registers();

      // Corrected tag
      x = fresh_line(5);
      push_evict(x, 5'h05, clean_line(), 0);
      wait_quiet();
      tag_fault(1'b1, 5, TAG_SINGLE, "");
      aimed_lookup(x, 1'b0, 1'b1, 1'b0, '{CNT_READ_HITS, CNT_TAG_CE});
      tag_fault(1'b0, 0, '0, "");
      check_registers();

      // Uncorrectable tag in another bank. Fills after a core reset take the banks in turn from
      // bank 0, so y goes to bank 0 and x to bank 1, where the read of y finds the bad tag of x.
      y = fresh_line(6);
      x = fresh_line(6);
      push_evict(y, 5'h06, clean_line(), 0);
      push_evict(x, 5'h07, clean_line(), edge_index + 4 + FILL_LAG + 1);
      wait_quiet();
      tag_fault(1'b1, 6, TAG_DOUBLE, "u_bank1");
      model.mark_maybe_lost(6);
      aimed_lookup(y, 1'b0, 1'b1, 1'b0, '{CNT_READ_HITS, CNT_TAG_UE});
      tag_fault(1'b0, 0, '0, "");
      check_registers();

      // Two copies of one line in two banks
      x = fresh_line(7);
      n = edge_index + 4;
      push_evict(x, 5'h08, clean_line(), n);
      push_evict(x, 5'h09, clean_line(), n + 20);
      wait_quiet();
      aimed_lookup(x, 1'b0, 1'b1, 1'b1, '{CNT_READ_HITS, CNT_DUPLICATES});
      check_registers();

      // Misses and snoops
      aimed_lookup(fresh_line(8), 1'b0, 1'b0, 1'b0, '{CNT_READ_MISSES});
      check_registers();

      x = fresh_line(9);
      push_evict(x, 5'h0A, clean_line(), 0);
      wait_quiet();
      aimed_lookup(x, 1'b1, 1'b1, 1'b0, '{CNT_SNOOP_HITS});
      check_registers();

      aimed_lookup(fresh_line(10), 1'b1, 1'b0, 1'b0, '{CNT_SNOOP_MISSES});
      check_registers();

      // Eviction transferred at the aimed edge
      x = fresh_line(11);
      n = edge_index + 4;
      push_evict(x, 5'h0B, clean_line(), n);
      reset_after(n);
      wait_quiet();
      if (evict_edge_of.exists(x) && evict_edge_of[x] == n)
        count_aimed('{CNT_EVICTIONS});
      else
        fail($sformatf("bench setup: aimed eviction of %h did not transfer at edge %0d", x, n));
      check_registers();

      // Spill victim held back on wb until the aimed edge
      fill_set(12, CACHE_WAYS);
      wb_ready_pct = 0;
      push_evict(fresh_line(12), 5'h0C, clean_line(), 0);
      for (int wait_edges = 0; wb_valid !== 1'b1 && wait_edges < 200; wait_edges++)
        cycles(1);
      deliveries.delete();
      n = edge_index + 4;
      fork
        reset_after(n);
        begin
          until_edge(n);
          wb_ready_pct = 100;
        end
      join
      wait_quiet();
      index = -1;
      foreach (deliveries[i])
        if (deliveries[i].wb && deliveries[i].hdr[HDR_KIND] === 1'b0)
          index = i;
      if (index >= 0 && deliveries[index].edge_index == n)
        count_aimed('{CNT_WRITEBACKS});
      else
        fail($sformatf("bench setup: the held writeback did not transfer at the aimed edge %0d (%s)", n,
                       index < 0 ? "none transferred" : $sformatf("edge %0d", deliveries[index].edge_index)));
      check_registers();

      foreach (aimed_events[i])
        if (aimed_events[i] == 0)
          fail($sformatf("bench setup: no aimed core reset came right after a %s event", counter_name(i)));
    endtask

    task automatic run(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "streams": test_streams();
        "ordering": begin
          test_ordering();
          test_snoop_order(1'b0);
        end
        "snoop_order": test_snoop_order();
        "backpressure": test_backpressure();
        "spills": test_spills();
        "reset_core": begin
          test_reset_core();
          test_reset_copy(1'b0);
          test_status_reset(1'b0);
        end
        "reset_reg": test_reset_reg();
        "reset_copy": test_reset_copy();
        "status_reset": test_status_reset();
        "ecc": test_ecc();
        "duplicate": begin
          test_duplicate();
          test_duplicate_ue(1'b0);
        end
        "duplicate_ue": test_duplicate_ue();
        "registers": begin
          test_registers();
          test_counter_reset(1'b0);
        end
        "counter_reset": test_counter_reset();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

  // RUN
  rvc_bench bench;

  initial begin
    model = new();
    lru = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    bench = new();
    bench.run(test_name);
    finish_run(1'b1);
  end

endmodule
