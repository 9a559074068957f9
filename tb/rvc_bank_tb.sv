module rvc_bank_tb;
  import rvc_pkg::*;
  import rvc_bank_ref_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.0;

  // BANK PORTS
  logic                      cmd_valid = 1'b0;
  logic                      cmd_fill = 1'b0;
  logic [LINE_ADDR_BITS-1:0] cmd_line = '0;
  logic [META_BITS-1:0]      cmd_meta = '0;
  logic [BEAT_BITS-1:0]      cmd_data = '0;
  logic                      rsp_valid;
  logic                      rsp_hit;
  logic [HDR_BITS-1:0]       rsp_hdr;
  logic [LINE_BITS-1:0]      rsp_line;
  logic [STATUS_BITS-1:0]    rsp_status;
  logic                      pres_valid;
  logic [SET_BITS-1:0]       pres_set;
  logic [1:0]                pres_count;
  logic [THRU_AWAY_BITS-1:0]   thru_away_in = '0;
  logic [THRU_AWAY_BITS-1:0]   thru_away_out;
  logic [THRU_TOWARD_BITS-1:0] thru_toward_in = '0;
  logic [THRU_TOWARD_BITS-1:0] thru_toward_out;
  logic                      thru_clock_in = 1'b0;
  logic                      thru_clock_out;
  logic                      scan_en = 1'b0;
  logic [1:0]                scan_in = '0;
  logic [1:0]                scan_out;

  rvc_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_fill        (cmd_fill),
    .cmd_line        (cmd_line),
    .cmd_meta        (cmd_meta),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .rsp_hdr         (rsp_hdr),
    .rsp_line        (rsp_line),
    .rsp_status      (rsp_status),
    .pres_valid      (pres_valid),
    .pres_set        (pres_set),
    .pres_count      (pres_count),
    .thru_away_in    (thru_away_in),
    .thru_away_out   (thru_away_out),
    .thru_toward_in  (thru_toward_in),
    .thru_toward_out (thru_toward_out),
    .thru_clock_in   (thru_clock_in),
    .thru_clock_out  (thru_clock_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  typedef struct {
    bit          valid;
    bit          fill;
    address_t    line;
    meta_t       meta;
    line_t       data;
    logic [63:0] flip;        // tag read fault in this command's slot
    int          flip_way;    // way whose tag read the fault hits, -1 for both
  } command_t;

  localparam command_t NO_COMMAND = '{valid: 0, fill: 0, line: '0, meta: '0, data: '0, flip: '0, flip_way: -1};

  bank_model model = new;
  slot_rules rules = new;
  response_t pipe[$];
  command_t  previous = NO_COMMAND;
  string     test_name = "pairs";
  int        cycle = 0;
  int        errors = 0;
  int        responses = 0;
  int        line_responses = 0;
  int        thru_words = 0;
  bit        checking = 0;

  localparam int MAX_REPORTED = 10;

  // REPORTING
  function automatic void finish_run();
    $display("rvc_bank_tb %s: %0d cycles, %0d responses, %0d with a line", test_name, cycle, responses, line_responses);
    $display("  hits %0d (posted %0d), misses %0d, spills %0d, duplicates %0d, write-through fills %0d",
             model.hits, model.posted_hits, model.misses, model.spills, model.duplicates, model.through_fills);
    $display("  tag CE %0d, tag UE %0d, line CE %0d, line UE %0d", model.tag_ce, model.tag_ue, model.line_ce, model.line_ue);
    $display("  repeater words %0d", thru_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("rvc_bank_tb %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void mismatch(string what, string detail);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("MISMATCH %s cycle %0d (%0t): %s %s", test_name, cycle, $realtime, what, detail);
    end
    if (errors == MAX_REPORTED) begin
      finish_run();
    end
  endfunction

  function automatic void bench_bug(string message);
    $display("BENCH FAIL: illegal sequence from the bench in %s cycle %0d: %s", test_name, cycle, message);
    $fatal(1, "bench sequence error");
  endfunction

  // RESPONSE CHECK
  // Every output is compared in every cycle. Status and presence are zero without a response.
  function automatic void check_outputs(response_t expected);
    bit line_expected = expected.valid && expected.hit;
    if (rsp_valid !== expected.valid) begin
      mismatch("rsp_valid", $sformatf("expected %0b, seen %b", expected.valid, rsp_valid));
    end
    if (pres_valid !== expected.valid) begin
      mismatch("pres_valid", $sformatf("expected %0b, seen %b", expected.valid, pres_valid));
    end
    if (rsp_hit !== line_expected) begin
      mismatch("rsp_hit", $sformatf("expected %0b, seen %b (line %h)", line_expected, rsp_hit, expected.hdr[39:0]));
    end
    if (rsp_hit !== 1'b1 && (rsp_hdr !== '0 || rsp_line !== '0)) begin
      mismatch("rsp_hdr/rsp_line", $sformatf("not zero without rsp_hit: hdr %h", rsp_hdr));
    end
    if (line_expected && rsp_hdr !== expected.hdr) begin
      mismatch("rsp_hdr", $sformatf("expected %h, seen %h", expected.hdr, rsp_hdr));
    end
    if (line_expected && rsp_line !== expected.line) begin
      for (int k = 0; k < WORDS; k++) begin
        if (rsp_line[72*k +: 72] !== expected.line[72*k +: 72]) begin
          mismatch("rsp_line", $sformatf("line %h word %0d: expected %h, seen %h", expected.hdr[39:0], k,
                                         expected.line[72*k +: 72], rsp_line[72*k +: 72]));
          break;
        end
      end
    end
    if (!expected.valid && (rsp_status !== '0 || pres_set !== '0 || pres_count !== '0)) begin
      mismatch("rsp_status/pres_set/pres_count", $sformatf("not zero without a response: %b %h %b", rsp_status, pres_set, pres_count));
    end
    if (expected.valid) begin
      if (rsp_status !== expected.status) begin
        mismatch("rsp_status", $sformatf("set %h: expected %b, seen %b", expected.set, expected.status, rsp_status));
      end
      if (pres_set !== expected.set) begin
        mismatch("pres_set", $sformatf("expected %h, seen %h", expected.set, pres_set));
      end
      if (pres_count !== expected.count) begin
        mismatch("pres_count", $sformatf("set %h: expected %0d, seen %0d", expected.set, expected.count, pres_count));
      end
      responses++;
      line_responses += expected.hit;
    end
  endfunction

  // REPEATER CHECK
  // Each output bit must equal its input bit, named by the first bit that differs.
  function automatic void check_thru();
    for (int i = 0; i < THRU_AWAY_BITS; i++) begin
      if (thru_away_out[i] !== thru_away_in[i]) begin
        mismatch("thru_away_out", $sformatf("bit %0d: expected %b, seen %b", i, thru_away_in[i], thru_away_out[i]));
        break;
      end
    end
    for (int i = 0; i < THRU_TOWARD_BITS; i++) begin
      if (thru_toward_out[i] !== thru_toward_in[i]) begin
        mismatch("thru_toward_out", $sformatf("bit %0d: expected %b, seen %b", i, thru_toward_in[i], thru_toward_out[i]));
        break;
      end
    end
    if (thru_clock_out !== thru_clock_in) begin
      mismatch("thru_clock_out", $sformatf("expected %b, seen %b", thru_clock_in, thru_clock_out));
    end
    thru_words++;
  endfunction

  // CYCLE STEP
  // One process owns the clock edges: it compares outputs at the falling edge, then drives the
  // command queued by the test. Tests only queue, which keeps the step in one place.
  command_t queued = NO_COMMAND;
  bit       queued_reset = 0;
  int       reset_cycles = 0;
  bit       started = 0;        // the bank stays in reset until the test first resets it
  event     stepped;

  always @(negedge clk) begin
    command_t command;
    response_t response;
    command = queued;
    queued = NO_COMMAND;

    if (pipe.size() >= BANK_LATENCY) begin
      response = pipe.pop_front();
      if (checking) check_outputs(response);
    end
    check_thru();

    if (command.valid && command.fill && !rules.fill_allowed(model.has_free_way(command.line[SET_BITS-1:0]))) begin
      bench_bug("fill not allowed here");
    end

    response = '{valid: 0, hit: 0, hdr: '0, line: '0, status: '0, set: '0, count: 0};

    // The previous command reads its tags at the next rising edge.
    rvc_fault_pkg::tag_flip_enable = previous.valid && previous.flip != '0;
    rvc_fault_pkg::tag_flip_address = previous.line[SET_BITS-1:0];
    rvc_fault_pkg::tag_flip_mask = previous.flip;
    rvc_fault_pkg::tag_flip_scope = previous.flip_way < 0 ? "" : $sformatf("g_tag[%0d]", previous.flip_way);

    // Unused command fields carry noise, so nothing may depend on them.
    rst_n = !queued_reset && started;
    cmd_valid = command.valid;
    cmd_fill = command.valid ? command.fill : 1'($urandom);
    cmd_line = command.valid ? command.line : {$urandom, $urandom};
    cmd_meta = (command.valid && command.fill) ? command.meta : 5'($urandom);
    if (command.valid && command.fill) begin
      cmd_data = command.data[BEAT_BITS-1:0];
    end else if (previous.valid && previous.fill) begin
      cmd_data = previous.data[LINE_BITS-1:BEAT_BITS];
    end else begin
      for (int i = 0; i < BEAT_BITS; i += 32) cmd_data[i +: 32] = $urandom;
    end

    if (queued_reset || !started) begin
      started |= queued_reset;
      reset_cycles += queued_reset;
      checking = reset_cycles >= 2;
      model.reset();
      rules.reset();
      pipe.delete();
      repeat (BANK_LATENCY) pipe.push_back(response);
      command = NO_COMMAND;
    end else begin
      reset_cycles = 0;
      if (!command.valid) begin
        model.idle();
      end else if (command.fill) begin
        response = model.fill(command.line, command.meta, command.data, command.flip, command.flip_way);
      end else begin
        response = model.lookup(command.line, command.flip, command.flip_way);
      end
      rules.record(command.valid, command.fill);
      pipe.push_back(response);
    end
    previous = command;
    queued_reset = 0;
    cycle++;
    -> stepped;
  end

  task automatic step(command_t command);
    queued = command;
    @(stepped);
  endtask

  task automatic idle(int count = 1);
    repeat (count) step(NO_COMMAND);
  endtask

  task automatic lookup(address_t line, logic [63:0] flip = '0, int flip_way = -1);
    step('{valid: 1, fill: 0, line: line, meta: '0, data: '0, flip: flip, flip_way: flip_way});
  endtask

  task automatic fill(address_t line, line_t data, logic [63:0] flip = '0, int flip_way = -1);
    step('{valid: 1, fill: 1, line: line, meta: 5'($urandom), data: data, flip: flip, flip_way: flip_way});
  endtask

  task automatic drain();
    idle(BANK_LATENCY + 2);
  endtask

  // Three cycles of reset; a command may follow in the first cycle after it.
  task automatic reset_bank();
    repeat (3) begin
      queued_reset = 1;
      @(stepped);
    end
    if (rsp_valid !== 1'b0 || rsp_hit !== 1'b0 || pres_valid !== 1'b0) begin
      mismatch("reset", $sformatf("response during reset: rsp_valid %b rsp_hit %b pres_valid %b", rsp_valid, rsp_hit, pres_valid));
    end
    if (rsp_status !== '0 || pres_set !== '0 || pres_count !== '0 || rsp_hdr !== '0 || rsp_line !== '0) begin
      mismatch("reset", $sformatf("outputs not zero during reset: rsp_status %b pres_set %h pres_count %b", rsp_status, pres_set, pres_count));
    end
  endtask

  // LINES AND ADDRESSES
  function automatic line_t clean_line();
    logic [511:0] data;
    for (int i = 0; i < 512; i += 32) data[i +: 32] = $urandom;
    return line_encode(data);
  endfunction

  // Flip one, two or three bits in some words; the model decodes whatever results.
  function automatic line_t damaged_line(int percent);
    line_t line = clean_line();
    for (int k = 0; k < WORDS; k++) begin
      if ($urandom_range(99) < percent) begin
        int flips = $urandom_range(99) < 60 ? 1 : ($urandom_range(99) < 80 ? 2 : 3);
        for (int f = 0; f < flips; f++) begin
          int position = 72 * k + $urandom_range(71);
          line[position] = ~line[position];
        end
      end
    end
    return line;
  endfunction

  function automatic address_t fresh_line(int set);
    address_t line;
    do begin
      line = {$urandom, $urandom};
      line[SET_BITS-1:0] = SET_BITS'(set);
    end while (model.holds(line));
    return line;
  endfunction

  function automatic logic [63:0] flip_bits(int count);
    logic [63:0] mask = '0;
    while ($countones(mask) < count) begin
      int position = $urandom_range(TAG_DATA_BITS + TAG_CHECK_BITS - 1);
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  // Lookups of every held line empty a set and check what each way holds.
  task automatic sweep(int set);
    address_t line;
    for (int w = 0; w < WAYS; w++) begin
      if (model.way_line(set, w, line)) lookup(line);
    end
    if (model.posted_pending(line) && line[SET_BITS-1:0] == set) lookup(line);
  endtask

  // SELF-CHECK OF THE CODES
  // Values from the interface document, so a model error is not mistaken for an RTL fault.
  task automatic check_codes();
    logic [63:0] words [6] = '{64'h0, 64'h1, 64'h8000000000000000, '1, 64'h0123456789ABCDEF, 64'hDEADBEEFCAFEF00D};
    logic [7:0]  checks [6] = '{8'h00, 8'h83, 8'hC7, 8'hFF, 8'h9C, 8'hB8};
    address_t example = 40'h12_3456_789A;
    foreach (words[i]) begin
      if (word_check(words[i]) !== checks[i]) bench_bug($sformatf("check byte of %h", words[i]));
    end
    if (tag_word(example[39:7], 5'b1_10_01) !== 64'h0000_1AF2_2468_ACF1) bench_bug("tag word example");
  endtask

  // PAIRS
  // Kinds of command: the set is chosen by the plan, the line by the model's state.
  typedef enum int {LOOKUP_HIT, LOOKUP_MISS, LOOKUP_POSTED, FILL_FREE, FILL_SPILL, FILL_THROUGH} kind_e;
  typedef enum int {GAP_NONE, GAP_LOOKUP, GAP_IDLE} gap_e;

  // Abstract state of the three sets of a pair case (A's set, B's set, a third set).
  typedef struct {
    int occupancy[3];
    int posted_at;     // set index of the bank's posted fill, -1 for none
    bit pending;       // the driver's view, which outlives a taken posted fill
  } plan_t;

  function automatic string kind_name(int kind);
    kind_e value = kind_e'(kind);
    return value.name();
  endfunction

  function automatic bit is_fill(kind_e kind);
    return kind inside {FILL_FREE, FILL_SPILL, FILL_THROUGH};
  endfunction

  function automatic bit plan_apply(inout plan_t plan, input kind_e kind, input int set);
    case (kind)
      LOOKUP_HIT: begin
        if (plan.occupancy[set] < 1) return 0;
        plan.occupancy[set]--;
      end
      LOOKUP_MISS: ;
      LOOKUP_POSTED: begin
        if (plan.posted_at != set) return 0;
        plan.posted_at = -1;
      end
      FILL_FREE: begin
        if (plan.pending || plan.occupancy[set] > 1) return 0;
        plan.posted_at = set;
        plan.pending = 1;
      end
      FILL_SPILL: begin
        if (plan.pending || plan.occupancy[set] != 2) return 0;
        plan.occupancy[set] = 1;
        plan.posted_at = set;
        plan.pending = 1;
      end
      FILL_THROUGH: begin
        if (!plan.pending || plan.occupancy[set] + (plan.posted_at == set) > 1) return 0;
        if (plan.posted_at >= 0) plan.occupancy[plan.posted_at]++;
        plan.posted_at = set;
      end
    endcase
    return 1;
  endfunction

  function automatic bit plan_gap(inout plan_t plan, input gap_e gap);
    if (gap == GAP_IDLE) begin
      if (plan.posted_at >= 0) plan.occupancy[plan.posted_at]++;
      plan.posted_at = -1;
      plan.pending = 0;
    end
    return 1;
  endfunction

  // Search the starting state and the gap for one ordered pair.
  function automatic bit plan_pair(kind_e first, kind_e second, bit same, output plan_t start, output gap_e gap);
    for (int g = GAP_NONE; g <= GAP_IDLE; g++) begin
      if (g == GAP_NONE && is_fill(first) && is_fill(second)) continue;
      for (int posted_at = -1; posted_at <= 2; posted_at++) begin
        if (same && posted_at == 1) continue;
        for (int x = 0; x <= 2; x++) begin
          for (int y = 0; y <= 2; y++) begin
            plan_t plan;
            if (same && y != x) continue;
            plan.occupancy = '{x, same ? 0 : y, 0};
            plan.posted_at = posted_at;
            plan.pending = posted_at >= 0;
            if (posted_at >= 0 && plan.occupancy[posted_at] > 1) continue;
            start = plan;
            if (!plan_apply(plan, first, 0)) continue;
            void'(plan_gap(plan, gap_e'(g)));
            if (!plan_apply(plan, second, same ? 0 : 1)) continue;
            gap = gap_e'(g);
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Fill a set with its lines, written at once; alternate which way is the spill victim.
  task automatic populate(int set, int lines, bit swap_lru);
    address_t line;
    for (int i = 0; i < lines; i++) begin
      fill(fresh_line(set), clean_line());
      idle(2);
    end
    if (lines == 2 && swap_lru) begin
      void'(model.way_line(set, 0, line));
      lookup(line);
      idle();
      fill(fresh_line(set), clean_line());
      idle(2);
    end
  endtask

  task automatic send(kind_e kind, int set);
    address_t line;
    int way;
    case (kind)
      LOOKUP_HIT: begin
        way = $urandom_range(1);
        if (!model.way_line(set, way, line) && !model.way_line(set, 1 - way, line)) bench_bug("no line to hit");
        lookup(line);
      end
      LOOKUP_MISS: lookup(fresh_line(set));
      LOOKUP_POSTED: begin
        if (!model.posted_pending(line) || line[SET_BITS-1:0] != set) bench_bug("no posted fill to hit");
        lookup(line);
      end
      FILL_SPILL: begin
        if (model.count(set) != WAYS) bench_bug("spill into a set with room");
        fill(fresh_line(set), clean_line());
      end
      default: begin
        if (!model.has_free_way(set)) bench_bug("fill without a free way");
        fill(fresh_line(set), clean_line());
      end
    endcase
  endtask

  int pair_cases = 0;
  int gapped = 0;

  task automatic run_pairs();
    for (int a = LOOKUP_HIT; a <= FILL_THROUGH; a++) begin
      for (int b = LOOKUP_HIT; b <= FILL_THROUGH; b++) begin
        for (int same = 1; same >= 0; same--) begin
          plan_t start;
          gap_e gap;
          int sets[4];
          if (!plan_pair(kind_e'(a), kind_e'(b), same, start, gap)) begin
            $display("pair %s then %s, %s set: not reachable", kind_name(a), kind_name(b), same ? "same" : "other");
            continue;
          end

          // Sets: A's, B's, a third one for a posted fill elsewhere, and one for filler lookups.
          foreach (sets[i]) begin
            bit taken;
            do begin
              sets[i] = $urandom_range(SETS - 1);
              taken = 0;
              for (int j = 0; j < i; j++) taken |= (sets[j] == sets[i]);
            end while (taken);
          end
          if (same) begin
            sets[1] = sets[0];
          end

          reset_bank();
          idle();
          for (int i = 0; i < 3; i++) begin
            if (i == 1 && same) continue;
            populate(sets[i], start.occupancy[i], (pair_cases % 2) == 1);
          end
          if (start.posted_at >= 0) begin
            fill(fresh_line(sets[start.posted_at]), clean_line());
            lookup(fresh_line(sets[3]));
          end

          send(kind_e'(a), sets[0]);
          if (gap == GAP_LOOKUP) lookup(fresh_line(sets[3]));
          if (gap == GAP_IDLE) idle();
          send(kind_e'(b), sets[1]);
          drain();
          for (int i = 0; i < 3; i++) sweep(sets[i]);
          drain();
          pair_cases++;
          if (gap != GAP_NONE) begin
            gapped++;
            $display("pair %s then %s, %s set: one %s cycle between them", kind_name(a), kind_name(b),
                     same ? "same" : "other", gap == GAP_LOOKUP ? "lookup" : "idle");
          end
        end
      end
    end
    $display("pairs: %0d cases, %0d of them with a cycle between the commands", pair_cases, gapped);
  endtask

  // READ THEN FILL IN ONE SET
  // A full set, a lookup that hits one way and a fill to the same set one to three
  // cycles later. The fill must take the freed way and spill nothing. The kept line is
  // then read back, or a second fill must spill it as the new LRU way.
  task automatic read_then_fill(bit hit_lru, bit lru_way, int gap, bit check_by_spill);
    int set = $urandom_range(SETS - 1);
    address_t first;
    address_t lru_line;
    address_t kept;
    address_t target;
    address_t line;
    int spills;

    reset_bank();
    idle();
    first = fresh_line(set);
    fill(first, clean_line());
    idle(2);
    fill(fresh_line(set), clean_line());
    idle(2);
    if (lru_way) begin
      lookup(first);
      idle();
      fill(fresh_line(set), clean_line());
      idle(2);
    end
    if (model.lru[set] != lru_way) bench_bug("LRU way not as planned");

    void'(model.way_line(set, lru_way, lru_line));
    void'(model.way_line(set, !lru_way, kept));
    if (!hit_lru) begin
      target = kept;
      kept = lru_line;
    end else begin
      target = lru_line;
    end

    spills = model.spills;
    lookup(target);
    idle(gap);
    line = fresh_line(set);
    fill(line, clean_line());
    if (model.spills != spills) bench_bug("the reference spilled behind a hit");
    idle(2);

    if (check_by_spill) begin
      fill(fresh_line(set), clean_line());
      if (model.spills != spills + 1) bench_bug("the reference kept the LRU line");
      idle(2);
      lookup(kept);
      lookup(line);
    end else begin
      lookup(kept);
      lookup(line);
      lookup(target);
    end
    drain();
    sweep(set);
    drain();
  endtask

  // A fill right behind a lookup that takes the posted fill. The taken line's way is
  // free again, but the router still counts the fill as pending.
  task automatic fill_after_posted_hit(int gap, bit same_set);
    int set = $urandom_range(SETS - 1);
    int other_set = (set + 1 + $urandom_range(SETS - 2)) % SETS;
    address_t held;
    address_t posted;
    address_t line;

    reset_bank();
    idle();
    held = fresh_line(set);
    fill(held, clean_line());
    idle(2);
    posted = fresh_line(set);
    fill(posted, clean_line());
    lookup(posted);
    if (gap == 1) idle();
    if (gap == 2) lookup(fresh_line(other_set));
    line = fresh_line(same_set ? set : other_set);
    fill(line, clean_line());
    lookup(posted);
    lookup(line);
    lookup(held);
    idle();
    lookup(line);
    lookup(posted);
    drain();
    sweep(set);
    sweep(other_set);
    drain();
  endtask

  task automatic run_read_then_fill();
    int cases = 0;
    for (int gap = 0; gap <= 2; gap++) begin
      for (int variant = 0; variant < 8; variant++) begin
        read_then_fill(variant[0], variant[1], gap, variant[2]);
        cases++;
      end
    end
    for (int gap = 0; gap <= 2; gap++) begin
      fill_after_posted_hit(gap, 1);
      fill_after_posted_hit(gap, 0);
      cases += 2;
    end
    $display("read then fill: %0d cases", cases);
  endtask

  // EVERY SET
  // Both LRU values and both valid flops of every set, each checked by a spill.
  task automatic run_set_sweep();
    address_t lines[SETS][5];
    int spills = model.spills;

    reset_bank();
    idle();
    foreach (lines[s, i]) lines[s][i] = {$urandom, 1'($urandom), SET_BITS'(s)};
    for (int s = 0; s < SETS; s++) begin
      fill(lines[s][0], clean_line());
      idle();
    end
    for (int s = 0; s < SETS; s++) begin
      fill(lines[s][1], clean_line());
      idle();
    end
    for (int s = 0; s < SETS; s++) lookup(lines[s][0]);
    for (int s = 0; s < SETS; s++) begin
      fill(lines[s][2], clean_line());
      idle();
    end
    for (int i = 3; i < 5; i++) begin
      for (int s = 0; s < SETS; s++) begin
        fill(lines[s][i], clean_line());
        idle();
      end
    end
    for (int s = 0; s < SETS; s++) begin
      lookup(lines[s][3]);
      lookup(lines[s][4]);
      lookup(lines[s][1]);
    end
    drain();
    $display("set sweep: %0d sets, %0d spills", SETS, model.spills - spills);
  endtask

  // TAG ERRORS
  // The fault hook flips the same bits in both ways' reads, so most cases hold one valid way.
  task automatic run_tag_ecc();
    int set;
    address_t line;
    address_t other;
    address_t victim;
    logic [63:0] mask;

    reset_bank();
    idle();

    // Single errors at every stored bit position of a hit
    for (int b = 0; b < TAG_DATA_BITS + TAG_CHECK_BITS; b++) begin
      set = $urandom_range(SETS - 1);
      line = fresh_line(set);
      fill(line, clean_line());
      idle(2);
      lookup(line, 64'(1) << b);
      drain();
    end

    // Bits above the check bits are outside the code
    set = $urandom_range(SETS - 1);
    line = fresh_line(set);
    fill(line, clean_line());
    idle(2);
    lookup(line, 64'hFFFF_E000_0000_0000);
    drain();

    // Single error on a miss, on both ways, and on a spill victim
    for (int i = 0; i < 8; i++) begin
      set = $urandom_range(SETS - 1);
      line = fresh_line(set);
      fill(line, clean_line());
      idle(2);
      lookup(fresh_line(set), flip_bits(1));
      other = fresh_line(set);
      fill(other, clean_line());
      idle(2);
      lookup(i % 2 ? line : other, flip_bits(1));
      lookup(fresh_line(set), flip_bits(1));
      fill(fresh_line(set), clean_line());
      idle(2);
      fill(fresh_line(set), damaged_line(30), flip_bits(1));
      idle(2);
      sweep(set);
      drain();
    end

    // Double and triple errors: the way is dropped and never hits
    for (int i = 0; i < 12; i++) begin
      set = $urandom_range(SETS - 1);
      line = fresh_line(set);
      fill(line, clean_line());
      idle(2);
      mask = flip_bits(i < 8 ? 2 : 3);
      lookup(line, mask);
      lookup(line);
      sweep(set);
      drain();
    end

    // Double error in a full set: both ways dropped, reported once
    set = $urandom_range(SETS - 1);
    line = fresh_line(set);
    fill(line, clean_line());
    idle(2);
    other = fresh_line(set);
    fill(other, clean_line());
    idle(2);
    lookup(other, flip_bits(2));
    lookup(line);
    lookup(other);
    drain();

    // Double error in a miss lookup of another line, then the line is gone
    set = $urandom_range(SETS - 1);
    line = fresh_line(set);
    fill(line, clean_line());
    idle(2);
    lookup(fresh_line(set), flip_bits(2));
    lookup(line);
    drain();

    // Double error on a spill victim: no spill, the new line is placed
    for (int i = 0; i < 4; i++) begin
      set = $urandom_range(SETS - 1);
      victim = fresh_line(set);
      fill(victim, clean_line());
      idle(2);
      other = fresh_line(set);
      fill(other, clean_line());
      idle(2);
      line = fresh_line(set);
      fill(line, clean_line(), flip_bits(2));
      lookup(line);
      idle(2);
      sweep(set);
      drain();
    end

    // An error only in the slot it was injected for, with neighbours reading the same set
    set = $urandom_range(SETS - 1);
    line = fresh_line(set);
    fill(line, clean_line());
    idle(2);
    lookup(fresh_line(set));
    lookup(fresh_line(set), flip_bits(1));
    lookup(fresh_line(set));
    lookup(fresh_line(set), flip_bits(2));
    lookup(line);
    drain();
  endtask

  // TAG ERRORS IN ONE WAY
  // The fault hook limits the flip to one tag macro, so the other way reads clean.
  // Way 0 holds the first line and way 1 the second.
  task automatic run_one_way_errors();
    int set;
    address_t lines[WAYS];
    logic [63:0] mask;

    for (int i = 0; i < 16; i++) begin
      int hit_way = i % 2;
      int error_way = (i / 2) % 2;
      int flips = (i / 4) % 2 + 1;
      set = $urandom_range(SETS - 1);
      foreach (lines[w]) begin
        lines[w] = fresh_line(set);
        fill(lines[w], clean_line());
        idle(2);
      end
      mask = (i < 8) ? flip_bits(flips) : 64'(flips == 1 ? 1 : 3) << $urandom_range(TAG_BITS - 2);
      lookup(lines[hit_way], mask, error_way);
      lookup(lines[1 - hit_way]);
      lookup(lines[hit_way]);
      drain();
    end
  endtask

  // Single error at every stored bit of a spill victim: the spill carries the
  // corrected address and meta.
  task automatic run_victim_errors();
    int set;
    address_t victim;
    address_t kept;
    address_t line;
    int spills;

    for (int b = 0; b < TAG_DATA_BITS + TAG_CHECK_BITS; b++) begin
      set = $urandom_range(SETS - 1);
      victim = fresh_line(set);
      fill(victim, clean_line());
      idle(2);
      kept = fresh_line(set);
      fill(kept, clean_line());
      idle(2);
      spills = model.spills;
      line = fresh_line(set);
      fill(line, clean_line(), 64'(1) << b);
      if (model.spills != spills + 1) bench_bug("no spill of the corrected victim");
      idle(2);
      lookup(victim);
      lookup(kept);
      lookup(line);
      drain();
    end
  endtask

  // LINE DOUBLE ERRORS
  // Two flips whose syndrome is one power of two, in every word: check bit i with the
  // overall parity bit, and two data bits whose codes differ in bit i alone. Half of
  // them are read from the array and half from the posted fill.
  task automatic run_line_double_errors();
    int set;
    int count = 0;
    address_t line;
    line_t data;

    for (int k = 0; k < WORDS; k++) begin
      for (int i = 0; i < 7; i++) begin
        for (int pair = 0; pair < 2; pair++) begin
          int first;
          int second;
          if (pair == 0) begin
            first = 64 + i;
            second = 71;
          end else begin
            do begin
              first = $urandom_range(63);
              second = syndrome_bit(position_code(first) ^ (1 << i), 64);
            end while (second < 0);
          end
          set = $urandom_range(SETS - 1);
          line = fresh_line(set);
          data = clean_line();
          data[72 * k + first] = ~data[72 * k + first];
          data[72 * k + second] = ~data[72 * k + second];
          fill(line, data);
          if ((count++) % 2 == 0) idle(2);
          lookup(line);
          idle();
        end
      end
    end
    drain();
  endtask

  // LONG WAIT
  // A posted fill behind 40 lookups in a row, with no empty slot. The lookups mix
  // misses, hits in other sets and lookups of the posted line's set, one of them may
  // take the posted line, and a write-through fill into a free way ends the run.
  task automatic long_wait(int hit_at, bit through_same_set);
    localparam int HELD_SETS = 8;
    int set = $urandom_range(SETS - 1);
    int held_sets[HELD_SETS];
    address_t held[$];
    address_t first;
    address_t posted;
    address_t line;
    int through_set;

    reset_bank();
    idle();
    foreach (held_sets[i]) begin
      held_sets[i] = (set + 1 + i) % SETS;
      for (int w = 0; w < WAYS; w++) begin
        line = fresh_line(held_sets[i]);
        fill(line, clean_line());
        idle();
        held.push_back(line);
      end
    end
    first = fresh_line(set);
    fill(first, clean_line());
    idle(2);

    posted = fresh_line(set);
    fill(posted, clean_line());
    for (int c = 0; c < 40; c++) begin
      if (c == hit_at) begin
        lookup(posted);
        continue;
      end
      case (c % 4)
        0: lookup(fresh_line(set));
        1: lookup(held.pop_front());
        2: lookup(fresh_line((set + 20 + c) % SETS));
        default: lookup(c == 3 ? first : fresh_line(set));
      endcase
    end
    if (!model.posted_pending(line) && hit_at < 0) bench_bug("posted fill written during the lookups");

    through_set = through_same_set ? set : held_sets[0];
    if (!model.has_free_way(through_set)) bench_bug("no free way for the write-through fill");
    line = fresh_line(through_set);
    fill(line, clean_line());
    lookup(posted);
    lookup(fresh_line(set));
    lookup(line);
    idle();
    lookup(posted);
    lookup(first);
    drain();
    sweep(set);
    foreach (held_sets[i]) sweep(held_sets[i]);
    drain();
  endtask

  // HIT THEN WRITE-THROUGH
  // A full set, a posted fill in another set, a hit in the full set and a fill to it
  // in the next cycle. The fill's slot still sees both ways valid, but the fill has a
  // free way and writes the posted fill through, so it reads no victim tag.
  task automatic hit_then_through(bit posted_way, bit lru_way, bit hit_lru);
    int set = $urandom_range(SETS - 1);
    int other_set = (set + 1 + $urandom_range(SETS - 2)) % SETS;
    address_t first;
    address_t lru_line;
    address_t target;
    address_t posted;
    address_t line;
    int spills;

    reset_bank();
    idle();
    first = fresh_line(set);
    fill(first, clean_line());
    idle(2);
    fill(fresh_line(set), clean_line());
    idle(2);
    if (lru_way) begin
      lookup(first);
      idle();
      fill(fresh_line(set), clean_line());
      idle(2);
    end
    if (posted_way) begin
      fill(fresh_line(other_set), clean_line());
      idle(2);
    end
    void'(model.way_line(set, lru_way, lru_line));
    void'(model.way_line(set, !lru_way, target));
    if (hit_lru) target = lru_line;

    posted = fresh_line(other_set);
    fill(posted, clean_line());
    spills = model.spills;
    lookup(target);
    line = fresh_line(set);
    fill(line, clean_line());
    if (model.spills != spills) bench_bug("the reference spilled on a write-through fill");
    lookup(posted);
    lookup(line);
    lookup(target);
    idle();
    lookup(posted);
    drain();
    sweep(set);
    sweep(other_set);
    drain();
  endtask

  task automatic run_long_waits();
    long_wait(-1, 1);
    long_wait(-1, 0);
    long_wait(30, 1);
    long_wait(30, 0);
    for (int variant = 0; variant < 8; variant++) begin
      hit_then_through(variant[0], variant[1], variant[2]);
    end
  endtask

  // POSTED FILLS
  task automatic run_posted();
    int set;
    int other_set;
    address_t line;
    address_t first;
    address_t second;
    address_t spare;

    reset_bank();
    idle();

    // A lookup of the posted fill at each distance, with commands in between
    for (int distance = 1; distance <= 6; distance++) begin
      set = $urandom_range(SETS - 1);
      other_set = (set + 1) % SETS;
      line = fresh_line(set);
      fill(line, clean_line());
      for (int i = 1; i < distance; i++) lookup(fresh_line(other_set));
      lookup(line);
      lookup(line);
      idle();
      lookup(line);
      drain();
    end

    // Four lookups behind a fill, then the empty slot that writes it
    set = $urandom_range(SETS - 1);
    line = fresh_line(set);
    fill(line, clean_line());
    repeat (4) lookup(fresh_line((set + 3) % SETS));
    idle();
    lookup(line);
    drain();

    // A line read right after its posted write, and a fill that must see the way taken
    for (int i = 0; i < 4; i++) begin
      set = $urandom_range(SETS - 1);
      first = fresh_line(set);
      fill(first, clean_line());
      lookup(fresh_line((set + 5) % SETS));
      idle();
      if (i % 2 == 0) begin
        lookup(first);
      end else begin
        second = fresh_line(set);
        fill(second, clean_line());
        idle();
        lookup(first);
        lookup(second);
      end
      drain();
      sweep(set);
      drain();
    end

    // Write-through in the same set and in another set, with lookups in the next slots
    for (int i = 0; i < 8; i++) begin
      set = $urandom_range(SETS - 1);
      other_set = (i % 2 == 0) ? set : (set + 7) % SETS;
      first = fresh_line(set);
      fill(first, clean_line());
      lookup(fresh_line((set + 11) % SETS));
      second = fresh_line(other_set);
      fill(second, clean_line());
      case (i / 2)
        0: begin
          lookup(first);
          lookup(second);
        end
        1: begin
          lookup(second);
          lookup(first);
        end
        2: begin
          lookup(first);
          lookup(first);
          idle();
          lookup(second);
        end
        default: begin
          lookup(fresh_line(set));
          spare = fresh_line(other_set == set ? (set + 13) % SETS : set);
          fill(spare, clean_line());
          lookup(first);
          lookup(second);
          lookup(spare);
        end
      endcase
      drain();
      sweep(set);
      sweep(other_set);
      sweep((set + 13) % SETS);
      drain();
    end

    // The old posted fill taken by a lookup just before the fill that would write it
    for (int i = 0; i < 2; i++) begin
      set = $urandom_range(SETS - 1);
      first = fresh_line(set);
      fill(first, clean_line());
      lookup(first);
      second = fresh_line(i == 0 ? set : (set + 1) % SETS);
      fill(second, clean_line());
      lookup(first);
      lookup(second);
      drain();
    end

    // A chain of write-through fills, each in the slot after one lookup
    set = $urandom_range(SETS - 1);
    for (int i = 0; i < 6; i++) begin
      fill(fresh_line((set + i) % SETS), clean_line());
      lookup(fresh_line((set + 20) % SETS));
    end
    idle();
    for (int i = 0; i < 6; i++) sweep((set + i) % SETS);
    drain();

    // Write-through into a set with one valid way, then the old line spills
    set = $urandom_range(SETS - 1);
    first = fresh_line(set);
    fill(first, clean_line());
    idle(2);
    second = fresh_line((set + 9) % SETS);
    fill(second, clean_line());
    lookup(fresh_line(set));
    spare = fresh_line(set);
    fill(spare, clean_line());
    lookup(second);
    idle();
    fill(fresh_line(set), clean_line());
    idle();
    fill(fresh_line(set), clean_line());
    drain();
    sweep(set);
    sweep((set + 9) % SETS);
    drain();

    // Duplicate copies: two ways, and a way with the posted fill
    set = $urandom_range(SETS - 1);
    line = fresh_line(set);
    fill(line, clean_line());
    idle(2);
    fill(line, damaged_line(50));
    idle(2);
    lookup(line);
    lookup(line);
    drain();
    fill(line, clean_line());
    lookup(fresh_line((set + 1) % SETS));
    fill(line, clean_line());
    lookup(line);
    lookup(line);
    drain();
  endtask

  // RANDOM TRAFFIC
  // Few sets and tags, so hits, spills, duplicates and write-through fills are common.
  task automatic run_random(int length);
    int sets[4];
    address_t lines[4][6];
    address_t line;
    address_t posted_line;
    int set;
    int action;
    logic [63:0] flip;

    foreach (sets[i]) sets[i] = (i * 37 + $urandom_range(36)) % SETS;
    foreach (lines[i, j]) lines[i][j] = {1'($urandom), 32'($urandom), SET_BITS'(sets[i])};

    reset_bank();
    for (int n = 0; n < length; n++) begin
      if (n > 0 && n % 5000 == 0) begin
        drain();
        reset_bank();
      end
      set = $urandom_range(3);
      line = lines[set][$urandom_range(5)];
      flip = '0;
      if ($urandom_range(99) < 6) begin
        flip = flip_bits($urandom_range(99) < 60 ? 1 : ($urandom_range(99) < 70 ? 2 : 3));
      end
      action = $urandom_range(99);

      if (action < 30 && rules.fill_allowed(model.has_free_way(sets[set]))) begin
        if (model.holds(line) && $urandom_range(99) < 90) begin
          line = lines[set][$urandom_range(5)];
        end
        if (!model.holds(line) || $urandom_range(99) < 30) begin
          fill(line, damaged_line(8), flip);
          continue;
        end
      end
      if (action < 80) begin
        if (action < 45 && model.posted_pending(posted_line)) line = posted_line;
        lookup(line, flip);
      end else begin
        idle();
      end
    end
    drain();
  endtask

  // REPEATER SET
  // One word a cycle on both sets, with the bank idle: a walking one and a
  // walking zero over each set, the other set at the opposite level, then
  // random words. The cycle step compares the outputs.
  task automatic thru_word(logic [THRU_AWAY_BITS-1:0] away, logic [THRU_TOWARD_BITS-1:0] toward);
    thru_away_in = away;
    thru_toward_in = toward;
    thru_clock_in = ^{away, toward};
    idle();
  endtask

  task automatic run_thru();
    logic [THRU_AWAY_BITS-1:0]   away;
    logic [THRU_TOWARD_BITS-1:0] toward;

    reset_bank();
    idle();

    for (int i = 0; i < THRU_AWAY_BITS; i++) begin
      away = '0;
      away[i] = 1'b1;
      thru_word(away, '0);
      thru_word(~away, '1);
    end

    for (int i = 0; i < THRU_TOWARD_BITS; i++) begin
      toward = '0;
      toward[i] = 1'b1;
      thru_word('0, toward);
      thru_word('1, ~toward);
    end

    for (int n = 0; n < 256; n++) begin
      for (int i = 0; i < THRU_AWAY_BITS; i += 32) away = (away << 32) | THRU_AWAY_BITS'($urandom);
      for (int i = 0; i < THRU_TOWARD_BITS; i += 32) toward = (toward << 32) | THRU_TOWARD_BITS'($urandom);
      thru_word(away, toward);
    end

    thru_word('0, '0);
  endtask

  // CLOCK AND WATCHDOG
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    #(period_ns * 150000ns);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $error("rvc_bank_tb watchdog");
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_codes();

    case (test_name)
      "tag_ecc": begin
        run_tag_ecc();
        run_one_way_errors();
        run_victim_errors();
        run_line_double_errors();
      end
      "pairs": begin
        run_pairs();
        run_read_then_fill();
        run_set_sweep();
      end
      "posted": begin
        run_posted();
        run_long_waits();
      end
      "thru":    run_thru();
      "random":  run_random(30000);
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    drain();
    finish_run();
  end

endmodule
