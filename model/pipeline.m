-- SIZES AND TIMING
const
  LINE_COUNT: 3;    -- line addresses
  SET_COUNT: 1;     -- the last SET_COUNT-1 lines have a set each, the others share set 0
  BANK_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 4;   -- recall table
  READ_LIMIT: 2;    -- entries that reads may hold, ENTRY_COUNT - 2
  SLOT_AGE: 2;      -- issue to the command's slot in its bank
  REPORT_AGE: 6;    -- issue to the presence report being applied
  PIPE_DEPTH: 6;
  CLEAR_BYPASS: 1;  -- 0 lets a fill choose its victim without the clears of the slot ahead

type
  line_t: 0..LINE_COUNT-1;
  set_t: 0..SET_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  count_t: 0..WAY_COUNT;
  age_t: 1..PIPE_DEPTH;
  kind_t: enum { IDLE, READ, SNOOP, FILL };

  stage_t: record
    kind: kind_t;
    line: line_t;
    target: array [bank_t] of boolean;
    returns: boolean;                    -- a hit or a spill is on its way back
    result: line_t;
    count: array [bank_t] of count_t;    -- report of each target bank
  end;

  way_entry_t: record
    valid: boolean;
    line: line_t;
  end;

  bank_state_t: record
    way: array [set_t] of array [way_t] of way_entry_t;
    lru: array [set_t] of way_t;
    posted: boolean;
    posted_line: line_t;
    posted_way: way_t;
    cleared: boolean;      -- way cleared by the last slot, without the bypass
    cleared_set: set_t;
    cleared_way: way_t;
    cleared_line: line_t;
    data_read: boolean;    -- data array read due in this cycle
    data_write: boolean;   -- posted data write due in this cycle
  end;

-- STATE
var
  pipe: array [age_t] of stage_t;   -- pipe[k] was issued k cycles ago
  bank: array [bank_t] of bank_state_t;
  presence: array [bank_t] of array [set_t] of boolean;
  full: array [bank_t] of array [set_t] of boolean;
  router_posted: array [bank_t] of boolean;
  table_line: array [line_t] of boolean;   -- line back in the top, not yet left
  table_read: array [line_t] of boolean;   -- that line waits for rdrsp

-- FUNCTIONS
function line_set(l: line_t): set_t;
begin
  if l > LINE_COUNT - SET_COUNT then
    return l - (LINE_COUNT - SET_COUNT);
  end;
  return 0;
end;

function in_bank(b: bank_t; l: line_t): boolean;
begin
  for w: way_t do
    if bank[b].way[line_set(l)][w].valid then
      if bank[b].way[line_set(l)][w].line = l then
        return true;
      end;
    end;
  end;
  if bank[b].posted then
    if bank[b].posted_line = l then
      return true;
    end;
  end;
  return false;
end;

function copies(l: line_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  for b: bank_t do
    for w: way_t do
      if bank[b].way[line_set(l)][w].valid then
        if bank[b].way[line_set(l)][w].line = l then
          count := count + 1;
        end;
      end;
    end;
    if bank[b].posted then
      if bank[b].posted_line = l then
        count := count + 1;
      end;
    end;
  end;
  for k: age_t do
    if pipe[k].kind = FILL & k <= SLOT_AGE then
      if pipe[k].line = l then
        count := count + 1;
      end;
    end;
    if pipe[k].kind != IDLE then
      if pipe[k].returns then
        if pipe[k].result = l then
          count := count + 1;
        end;
      end;
    end;
  end;
  if table_line[l] then
    count := count + 1;
  end;
  return count;
end;

function entries_used(): 0..PIPE_DEPTH + LINE_COUNT;
var
  count: 0..PIPE_DEPTH + LINE_COUNT;
begin
  count := 0;
  for k: age_t do
    if pipe[k].kind != IDLE then
      count := count + 1;
    end;
  end;
  for l: line_t do
    if table_line[l] then
      count := count + 1;
    end;
  end;
  return count;
end;

function valid_count(b: bank_t; s: set_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for w: way_t do
    if bank[b].way[s][w].valid then
      count := count + 1;
    end;
  end;
  if bank[b].posted then
    if line_set(bank[b].posted_line) = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function fill_between(b: bank_t; s: set_t; first: age_t; last: age_t): boolean;
begin
  for k: age_t do
    if k >= first & k <= last & pipe[k].kind = FILL then
      if pipe[k].target[b] & line_set(pipe[k].line) = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ways in use or promised: valid, posted, or a fill still before its slot
function occupied(b: bank_t; s: set_t): 0..WAY_COUNT + PIPE_DEPTH + 1;
var
  count: 0..WAY_COUNT + PIPE_DEPTH + 1;
begin
  count := valid_count(b, s);
  for k: age_t do
    if k <= SLOT_AGE & pipe[k].kind = FILL then
      if pipe[k].target[b] & line_set(pipe[k].line) = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a read holds its entry until its line, if any, has left on rdrsp
function reading(l: line_t): boolean;
begin
  for k: age_t do
    if pipe[k].kind = READ then
      if pipe[k].line = l then
        return true;
      end;
    end;
  end;
  return table_line[l] & table_read[l];
end;

function reads_held(): 0..PIPE_DEPTH + LINE_COUNT;
var
  count: 0..PIPE_DEPTH + LINE_COUNT;
begin
  count := 0;
  for k: age_t do
    if pipe[k].kind = READ then
      count := count + 1;
    end;
  end;
  for l: line_t do
    if table_line[l] & table_read[l] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- At most one read of a line is outstanding, and a snoop waits at the router
-- while a read of its line holds an entry.
function lookup_allowed(kind: kind_t; l: line_t): boolean;
begin
  if entries_used() >= ENTRY_COUNT | reading(l) then
    return false;
  end;
  if kind = READ then
    return reads_held() < READ_LIMIT;
  end;
  return true;
end;

-- A fill goes to a bank with a free way when the full bits show one, even if
-- that bank still has a posted fill, since the fill's slot then writes it. A
-- spill goes to a bank without a posted fill. The fill data bus carries the
-- second beat in the cycle after a fill, so no bank takes fills back to back.
-- When the only free ways are in the bank of last cycle's fill, the fill may
-- spill elsewhere. The router does that only in a cycle that no lookup can
-- use, which the model does not restrict.
function fill_allowed(l: line_t; b: bank_t): boolean;
var
  open: boolean;
  last: boolean;
begin
  if copies(l) != 0 | entries_used() >= ENTRY_COUNT then
    return false;
  end;
  open := false;
  for c: bank_t do
    last := false;
    if pipe[1].kind = FILL then
      last := pipe[1].target[c];
    end;
    if !full[c][line_set(l)] & !last then
      open := true;
      if c = b then
        return true;
      end;
    end;
  end;
  return !open & full[b][line_set(l)] & !router_posted[b];
end;

-- POSTED WRITE
-- Tag write in this slot, data write in the next cycle.
procedure write_posted(b: bank_t);
var
  s: set_t;
begin
  s := line_set(bank[b].posted_line);
  assert !bank[b].way[s][bank[b].posted_way].valid "posted write overwrites a valid line";
  bank[b].way[s][bank[b].posted_way].valid := true;
  bank[b].way[s][bank[b].posted_way].line := bank[b].posted_line;
  bank[b].lru[s] := (WAY_COUNT - 1) - bank[b].posted_way;
  bank[b].data_write := true;
  bank[b].posted := false;
  undefine bank[b].posted_line;
  undefine bank[b].posted_way;
end;

-- BANK SLOT
procedure bank_slot(b: bank_t; var stage: stage_t);
var
  s: set_t;
  victim: way_t;
  hits: 0..WAY_COUNT + 1;
  busy: boolean;
  through: boolean;
  stale: boolean;
  seen_valid: boolean;
begin
  assert !(bank[b].data_read & bank[b].data_write) "data array accessed twice in one cycle";
  bank[b].data_read := false;
  bank[b].data_write := false;

  -- a clear of the slot ahead, only kept when the bypass is left out
  stale := bank[b].cleared;
  bank[b].cleared := false;

  busy := false;
  if stage.kind != IDLE then
    busy := stage.target[b];
  end;

  if busy then
    s := line_set(stage.line);
    if stage.kind != FILL then
      hits := 0;
      for w: way_t do
        if bank[b].way[s][w].valid then
          if bank[b].way[s][w].line = stage.line then
            hits := hits + 1;
            bank[b].way[s][w].valid := false;
            undefine bank[b].way[s][w].line;
            if CLEAR_BYPASS = 0 then
              bank[b].cleared := true;
              bank[b].cleared_set := s;
              bank[b].cleared_way := w;
              bank[b].cleared_line := stage.line;
            end;
          end;
        end;
      end;
      if bank[b].posted then
        if bank[b].posted_line = stage.line then
          hits := hits + 1;
          bank[b].posted := false;
          undefine bank[b].posted_line;
          undefine bank[b].posted_way;
        end;
      end;
      assert hits <= 1 "lookup hits twice in one bank";
      if hits = 1 then
        assert !stage.returns "two lines reach the spine in one cycle";
        stage.returns := true;
        stage.result := stage.line;
        bank[b].data_read := true;
      end;
    else
      -- write-through: the old posted fill is written in this slot
      through := bank[b].posted;
      if through then
        write_posted(b);
      end;
      victim := bank[b].lru[s];
      for w: way_t do
        seen_valid := bank[b].way[s][WAY_COUNT - 1 - w].valid;
        if stale then
          if bank[b].cleared_set = s & bank[b].cleared_way = WAY_COUNT - 1 - w then
            seen_valid := true;
          end;
        end;
        if !seen_valid then
          victim := WAY_COUNT - 1 - w;
        end;
      end;
      seen_valid := bank[b].way[s][victim].valid;
      if stale & !seen_valid then
        if bank[b].cleared_set = s & bank[b].cleared_way = victim then
          seen_valid := true;
          bank[b].way[s][victim].line := bank[b].cleared_line;
        end;
      end;
      if seen_valid then
        assert !through "write-through fill finds no free way";
        stage.returns := true;
        stage.result := bank[b].way[s][victim].line;
        bank[b].data_read := true;
        bank[b].way[s][victim].valid := false;
        undefine bank[b].way[s][victim].line;
      end;
      bank[b].posted := true;
      bank[b].posted_line := stage.line;
      bank[b].posted_way := victim;
    end;
    stage.count[b] := valid_count(b, s);
  elsif bank[b].posted then
    write_posted(b);
  end;

  if !bank[b].cleared then
    undefine bank[b].cleared_set;
    undefine bank[b].cleared_way;
    undefine bank[b].cleared_line;
  end;
end;

-- ONE CLOCK CYCLE
procedure cycle(kind: kind_t; l: line_t; fill_bank: bank_t; leave: 0..LINE_COUNT);
var
  issue: stage_t;
  slot: stage_t;
  report: stage_t;
  s: set_t;
begin
  -- router decision on the state at the start of the cycle
  undefine issue;
  issue.kind := kind;
  if kind = READ | kind = SNOOP then
    issue.line := l;
    for b: bank_t do
      issue.target[b] := presence[b][line_set(l)];
    end;
    issue.returns := false;
  elsif kind = FILL then
    issue.line := l;
    for b: bank_t do
      issue.target[b] := b = fill_bank;
    end;
    issue.returns := false;
  end;

  -- bank slots
  slot := pipe[SLOT_AGE];
  if slot.kind = READ | slot.kind = SNOOP then
    for b: bank_t do
      if !slot.target[b] then
        assert !in_bank(b, slot.line) "lookup skips a bank that holds its line";
      end;
    end;
  end;
  for b: bank_t do
    bank_slot(b, slot);
  end;
  pipe[SLOT_AGE] := slot;

  -- presence reports; a fill issued after the reporting command wins
  report := pipe[REPORT_AGE];
  if report.kind != IDLE then
    s := line_set(report.line);
    for b: bank_t do
      if report.target[b] then
        if !fill_between(b, s, 1, REPORT_AGE - 1) & !(kind = FILL & fill_bank = b & line_set(l) = s) then
          presence[b][s] := report.count[b] != 0;
          full[b][s] := report.count[b] = WAY_COUNT;
        end;
      end;
    end;
    if report.returns then
      table_line[report.result] := true;
      table_read[report.result] := report.kind = READ;
    end;
  end;

  -- posted fills as the router sees them: a fill stays posted until its bank
  -- gets no command, and a fill to the bank posts the new one
  for b: bank_t do
    if kind = FILL & fill_bank = b then
      router_posted[b] := true;
    elsif router_posted[b] & (kind = IDLE | !issue.target[b]) then
      router_posted[b] := false;
    end;
  end;
  if kind = FILL then
    presence[fill_bank][line_set(l)] := true;
    full[fill_bank][line_set(l)] := true;
  end;

  -- lines leaving the block
  if leave < LINE_COUNT then
    table_line[leave] := false;
    undefine table_read[leave];
  end;

  -- advance
  for k: age_t do
    if k < PIPE_DEPTH then
      pipe[PIPE_DEPTH - k + 1] := pipe[PIPE_DEPTH - k];
    end;
  end;
  pipe[1] := issue;
end;

-- RESET
startstate "reset"
begin
  for k: age_t do
    undefine pipe[k];
    pipe[k].kind := IDLE;
  end;
  for b: bank_t do
    undefine bank[b];
    for s: set_t do
      for w: way_t do
        bank[b].way[s][w].valid := false;
      end;
      bank[b].lru[s] := 0;
      presence[b][s] := false;
      full[b][s] := false;
    end;
    bank[b].posted := false;
    bank[b].cleared := false;
    bank[b].data_read := false;
    bank[b].data_write := false;
    router_posted[b] := false;
  end;
  for l: line_t do
    table_line[l] := false;
    undefine table_read[l];
  end;
end;

-- CYCLES
ruleset leave: 0..LINE_COUNT do
  rule "idle"
    leave = LINE_COUNT | table_line[leave]
  ==>
  begin
    cycle(IDLE, 0, 0, leave);
  end;

  ruleset l: line_t do
    rule "read"
      (leave = LINE_COUNT | table_line[leave]) & lookup_allowed(READ, l)
    ==>
    begin
      cycle(READ, l, 0, leave);
    end;

    rule "snoop"
      (leave = LINE_COUNT | table_line[leave]) & lookup_allowed(SNOOP, l)
    ==>
    begin
      cycle(SNOOP, l, 0, leave);
    end;

    ruleset b: bank_t do
      rule "fill"
        (leave = LINE_COUNT | table_line[leave]) & fill_allowed(l, b)
      ==>
      begin
        cycle(FILL, l, b, leave);
      end;
    end;
  end;
end;

-- INVARIANTS
invariant "line in at most one place"
  forall l: line_t do copies(l) <= 1 end;

invariant "presence covers every line in a bank"
  forall b: bank_t do
    forall s: set_t do
      valid_count(b, s) != 0 -> presence[b][s]
    end
  end;

invariant "presence covers every fill before its slot"
  forall b: bank_t do
    forall s: set_t do
      fill_between(b, s, 1, SLOT_AGE) -> presence[b][s]
    end
  end;

invariant "full bit 0 only where a way is free"
  forall b: bank_t do
    forall s: set_t do
      !full[b][s] -> occupied(b, s) < WAY_COUNT
    end
  end;

invariant "posted fills in at most one bank"
  forall b: bank_t do
    forall c: bank_t do
      (b != c & router_posted[b]) -> !router_posted[c]
    end
  end;

invariant "reads within their share of entries"
  reads_held() <= READ_LIMIT;
