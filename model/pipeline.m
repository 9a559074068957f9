-- SIZES AND TIMING
const
  LINE_COUNT: 3;    -- line addresses
  SET_COUNT: 1;     -- the last SET_COUNT-1 lines have a set each, the others share set 0
  BANK_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 6;   -- recall table
  WAIT_LIMIT: 4;    -- slots a posted write may wait before the router frees one
  SLOT_AGE: 2;      -- issue to the command's slot in its bank
  REPORT_AGE: 6;    -- issue to the presence report being applied
  PIPE_DEPTH: 6;

type
  line_t: 0..LINE_COUNT-1;
  set_t: 0..SET_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  count_t: 0..WAY_COUNT;
  age_t: 1..PIPE_DEPTH;
  wait_t: 0..WAIT_LIMIT;
  posted_age_t: 0..WAIT_LIMIT+2;
  kind_t: enum { IDLE, LOOKUP, FILL };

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
    posted_age: posted_age_t;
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
  router_wait: array [bank_t] of wait_t;
  table_line: array [line_t] of boolean;   -- line back in the top, not yet left

-- HELPERS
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

function withheld(b: bank_t): boolean;
begin
  return router_posted[b] & router_wait[b] = WAIT_LIMIT;
end;

function lookup_allowed(l: line_t): boolean;
begin
  for b: bank_t do
    if presence[b][line_set(l)] & withheld(b) then
      return false;
    end;
  end;
  return entries_used() < ENTRY_COUNT;
end;

-- A fill goes to a bank with a free way when the full bits show one, even if
-- that bank still has a posted fill, since the fill's slot then writes it. A
-- spill waits for a bank without a posted fill. The fill data bus carries the
-- second beat in the cycle after a fill, so no bank takes fills back to back.
function fill_allowed(l: line_t; b: bank_t): boolean;
var
  room: boolean;
begin
  if copies(l) != 0 | entries_used() >= ENTRY_COUNT then
    return false;
  end;
  room := false;
  for c: bank_t do
    if !full[c][line_set(l)] then
      room := true;
    end;
  end;
  if room then
    if pipe[1].kind = FILL then
      if pipe[1].target[b] then
        return false;
      end;
    end;
    return !full[b][line_set(l)];
  end;
  return !router_posted[b];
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
  bank[b].posted_age := 0;
end;

-- BANK SLOT
procedure bank_slot(b: bank_t; var stage: stage_t);
var
  s: set_t;
  victim: way_t;
  hits: 0..WAY_COUNT + 1;
  busy: boolean;
  through: boolean;
begin
  assert !(bank[b].data_read & bank[b].data_write) "data array accessed twice in one cycle";
  bank[b].data_read := false;
  bank[b].data_write := false;

  busy := false;
  if stage.kind != IDLE then
    busy := stage.target[b];
  end;

  if busy then
    s := line_set(stage.line);
    if stage.kind = LOOKUP then
      hits := 0;
      for w: way_t do
        if bank[b].way[s][w].valid then
          if bank[b].way[s][w].line = stage.line then
            hits := hits + 1;
            bank[b].way[s][w].valid := false;
            undefine bank[b].way[s][w].line;
          end;
        end;
      end;
      if bank[b].posted then
        if bank[b].posted_line = stage.line then
          hits := hits + 1;
          bank[b].posted := false;
          undefine bank[b].posted_line;
          undefine bank[b].posted_way;
          bank[b].posted_age := 0;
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
        if !bank[b].way[s][WAY_COUNT - 1 - w].valid then
          victim := WAY_COUNT - 1 - w;
        end;
      end;
      if bank[b].way[s][victim].valid then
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
      bank[b].posted_age := 0;
    end;
    stage.count[b] := valid_count(b, s);
    if bank[b].posted then
      bank[b].posted_age := bank[b].posted_age + 1;
      assert bank[b].posted_age <= WAIT_LIMIT + 1 "posted write starves";
    end;
  elsif bank[b].posted then
    write_posted(b);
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
  if kind = LOOKUP then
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
  if slot.kind = LOOKUP then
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
    end;
  end;

  -- router bookkeeping; a fill restarts its bank's wait count
  for b: bank_t do
    if kind = FILL & fill_bank = b then
      router_posted[b] := true;
      router_wait[b] := 0;
    elsif router_posted[b] then
      if kind != IDLE & issue.target[b] then
        assert router_wait[b] < WAIT_LIMIT "command sent to a withheld bank";
        router_wait[b] := router_wait[b] + 1;
      else
        router_posted[b] := false;
        router_wait[b] := 0;
      end;
    end;
  end;
  if kind = FILL then
    presence[fill_bank][line_set(l)] := true;
    full[fill_bank][line_set(l)] := true;
  end;

  -- lines leaving the block
  if leave < LINE_COUNT then
    table_line[leave] := false;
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
    bank[b].posted_age := 0;
    bank[b].data_read := false;
    bank[b].data_write := false;
    router_posted[b] := false;
    router_wait[b] := 0;
  end;
  for l: line_t do
    table_line[l] := false;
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
    rule "lookup"
      (leave = LINE_COUNT | table_line[leave]) & lookup_allowed(l)
    ==>
    begin
      cycle(LOOKUP, l, 0, leave);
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
