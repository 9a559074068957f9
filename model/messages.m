-- SIZES
const
  LINE_COUNT: 3;   -- line addresses, all in one set
  BANK_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 3;  -- recall table
  READ_LIMIT: 1;   -- entries that reads may hold, ENTRY_COUNT - 2
  EVICT_DEPTH: 2;  -- accepted, unissued evictions
  SNOOP_HOLD: 1;   -- 0 lets a snoop wait in the table behind a read line instead of at the router

type
  line_t: scalarset(LINE_COUNT);
  bank_t: scalarset(BANK_COUNT);
  way_t: 0..WAY_COUNT-1;
  entry_count_t: 0..ENTRY_COUNT;
  entry_index_t: 0..ENTRY_COUNT-1;
  evict_count_t: 0..EVICT_DEPTH;
  evict_index_t: 0..EVICT_DEPTH-1;
  data_t: 0..1;

  place_t: enum { LOCAL, HOME, INSIDE };
  command_t: enum { READ, SNOOP, FILL };
  response_t: enum { RSP_MISS, RSP_HIT, RSP_SPILL, RSP_NONE };
  pick_t: enum { PICK_READ, PICK_EVICT };

  entry_state_t: enum {
    ISSUED,      -- bank response in flight
    READ_LINE,   -- read hit, line waits for rdrsp
    READ_WAIT,   -- read miss behind a pending writeback of its line
    READ_MISS,
    SNOOP_LINE,  -- snoop hit, line waits for wb
    SNOOP_WAIT,  -- snoop miss behind a read line of its line
    SNOOP_MISS,
    SPILL_LINE   -- capacity spill, line waits for wb
  };

  way_entry_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  recall_t: record
    command: command_t;
    state: entry_state_t;
    line: line_t;
    data: data_t;
    response: response_t;
    response_line: line_t;
    response_data: data_t;
  end;

  evict_t: record
    line: line_t;
    data: data_t;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
  end;

-- STATE
var
  bank: array [bank_t] of array [way_t] of way_entry_t;
  table: array [entry_index_t] of recall_t;   -- oldest first
  used: entry_count_t;
  evict_queue: array [evict_index_t] of evict_t;
  evict_count: evict_count_t;
  read_port: request_t;
  snoop_port: request_t;
  round_robin: pick_t;
  rdrsp_held: boolean;   -- local side holds rdrsp_ready low until it can evict

  -- outside world
  place: array [line_t] of place_t;
  latest: array [line_t] of data_t;
  read_out: array [line_t] of boolean;
  snoop_out: array [line_t] of boolean;
  snoop_owed: array [line_t] of boolean;  -- line was inside when its snoop arrived

-- TABLE FUNCTIONS
function holds_line(e: recall_t): boolean;
begin
  return e.state = READ_LINE | e.state = SNOOP_LINE | e.state = SPILL_LINE;
end;

function pending_writeback(limit: entry_count_t; l: line_t): boolean;
begin
  for i: entry_index_t do
    if i < limit & (table[i].state = SNOOP_LINE | table[i].state = SPILL_LINE) & table[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function read_line_inside(limit: entry_count_t; l: line_t): boolean;
begin
  for i: entry_index_t do
    if i < limit & table[i].state = READ_LINE & table[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function read_holds_entry(l: line_t): boolean;
begin
  for i: entry_index_t do
    if i < used & table[i].command = READ & table[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function reads_held(): entry_count_t;
var
  count: entry_count_t;
begin
  count := 0;
  for i: entry_index_t do
    if i < used & table[i].command = READ then
      count := count + 1;
    end;
  end;
  return count;
end;

function table_holds(l: line_t): boolean;
begin
  for i: entry_index_t do
    if i < used & holds_line(table[i]) & table[i].line = l then
      return true;
    end;
  end;
  return false;
end;

procedure free_entry(index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i + 1 < used then
      table[i] := table[i + 1];
    end;
  end;
  used := used - 1;
  undefine table[used];
end;

function oldest_issued(): entry_count_t;
begin
  for i: entry_index_t do
    if i < used & table[i].state = ISSUED then
      return i;
    end;
  end;
  return used;
end;

function oldest_of(c: command_t; d: command_t): entry_count_t;
begin
  for i: entry_index_t do
    if i < used & (table[i].command = c | table[i].command = d) then
      return i;
    end;
  end;
  return used;
end;

-- ROUTER FUNCTIONS
function evict_match(l: line_t): boolean;
begin
  for i: evict_index_t do
    if i < evict_count & evict_queue[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function snoop_eligible(): boolean;
begin
  if !snoop_port.valid | used = ENTRY_COUNT then
    return false;
  end;
  if SNOOP_HOLD = 1 & read_holds_entry(snoop_port.line) then
    return false;
  end;
  return !evict_match(snoop_port.line);
end;

function read_eligible(): boolean;
begin
  if !read_port.valid | used = ENTRY_COUNT | reads_held() >= READ_LIMIT then
    return false;
  end;
  return !evict_match(read_port.line);
end;

function evict_eligible(): boolean;
begin
  return evict_count > 0 & used < ENTRY_COUNT;
end;

function victim_way(b: bank_t; w: way_t): boolean;
begin
  for v: way_t do
    if v < w & !bank[b][v].valid then
      return false;
    end;
  end;
  if bank[b][w].valid then
    for v: way_t do
      if !bank[b][v].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure issue_lookup(c: command_t; l: line_t);
var
  entry: recall_t;
  hits: 0..BANK_COUNT * WAY_COUNT;
begin
  undefine entry;
  entry.command := c;
  entry.state := ISSUED;
  entry.line := l;
  entry.response := RSP_MISS;
  hits := 0;
  for b: bank_t do
    for w: way_t do
      if bank[b][w].valid & bank[b][w].line = l then
        hits := hits + 1;
        entry.response := RSP_HIT;
        entry.response_data := bank[b][w].data;
        bank[b][w].valid := false;
        undefine bank[b][w].line;
        undefine bank[b][w].data;
      end;
    end;
  end;
  assert hits <= 1 "lookup found two copies";
  table[used] := entry;
  used := used + 1;
end;

-- OUTSIDE CHECKS
procedure line_leaves(l: line_t; d: data_t; destination: place_t);
begin
  assert place[l] = INSIDE "line leaves but is not inside";
  assert d = latest[l] "stale data leaves";
  place[l] := destination;
  snoop_owed[l] := false;
end;

procedure wake_reads(index: entry_index_t; l: line_t);
begin
  for i: entry_index_t do
    if i < used & table[i].state = READ_WAIT & table[i].line = l then
      assert i > index "read waits on a younger writeback";
      table[i].state := READ_MISS;
    end;
  end;
end;

procedure wake_snoops(index: entry_index_t; l: line_t);
begin
  for i: entry_index_t do
    if i < used & table[i].state = SNOOP_WAIT & table[i].line = l then
      assert i > index "snoop waits on a younger read";
      table[i].state := SNOOP_MISS;
    end;
  end;
end;

-- RESET
startstate "reset"
begin
  for b: bank_t do
    for w: way_t do
      bank[b][w].valid := false;
    end;
  end;
  used := 0;
  evict_count := 0;
  read_port.valid := false;
  snoop_port.valid := false;
  round_robin := PICK_READ;
  rdrsp_held := false;
  for l: line_t do
    place[l] := HOME;
    latest[l] := 0;
    read_out[l] := false;
    snoop_out[l] := false;
    snoop_owed[l] := false;
  end;
end;

-- LOCAL CACHE AND HOME
ruleset l: line_t do
  rule "home grants line to local cache"
    place[l] = HOME & !read_out[l]
  ==>
  begin
    place[l] := LOCAL;
  end;

  rule "rdreq transfer"
    !read_port.valid & place[l] != LOCAL & !read_out[l]
  ==>
  begin
    read_port.valid := true;
    read_port.line := l;
    read_out[l] := true;
  end;

  rule "snp transfer"
    !snoop_port.valid & !snoop_out[l]
  ==>
  begin
    snoop_port.valid := true;
    snoop_port.line := l;
    snoop_out[l] := true;
    snoop_owed[l] := place[l] = INSIDE;
  end;

  -- The local cache may stop taking read responses until it has room, which
  -- an eviction of its own makes.
  rule "local cache holds rdrsp for an eviction"
    place[l] = LOCAL & !rdrsp_held
  ==>
  begin
    rdrsp_held := true;
  end;
end;

ruleset l: line_t; d: data_t do
  rule "evict transfer"
    place[l] = LOCAL & evict_count < EVICT_DEPTH
  ==>
  begin
    evict_queue[evict_count].line := l;
    evict_queue[evict_count].data := d;
    evict_count := evict_count + 1;
    latest[l] := d;
    place[l] := INSIDE;
    rdrsp_held := false;
  end;
end;

-- ROUTER
rule "issue snoop"
  snoop_eligible()
==>
begin
  issue_lookup(SNOOP, snoop_port.line);
  snoop_port.valid := false;
  undefine snoop_port.line;
end;

rule "issue read"
  !snoop_eligible() & read_eligible() & (round_robin = PICK_READ | !evict_eligible())
==>
begin
  issue_lookup(READ, read_port.line);
  read_port.valid := false;
  undefine read_port.line;
  round_robin := PICK_EVICT;
end;

ruleset b: bank_t; w: way_t do
  rule "issue eviction"
    !snoop_eligible() & evict_eligible() & (round_robin = PICK_EVICT | !read_eligible()) & victim_way(b, w)
  ==>
  var
    entry: recall_t;
  begin
    undefine entry;
    entry.command := FILL;
    entry.state := ISSUED;
    if bank[b][w].valid then
      entry.response := RSP_SPILL;
      entry.response_line := bank[b][w].line;
      entry.response_data := bank[b][w].data;
    else
      entry.response := RSP_NONE;
    end;
    table[used] := entry;
    used := used + 1;

    bank[b][w].valid := true;
    bank[b][w].line := evict_queue[0].line;
    bank[b][w].data := evict_queue[0].data;
    for i: evict_index_t do
      if i + 1 < evict_count then
        evict_queue[i] := evict_queue[i + 1];
      end;
    end;
    evict_count := evict_count - 1;
    undefine evict_queue[evict_count];
    round_robin := PICK_READ;
  end;
end;

-- BANK RESPONSES
-- Responses reach the recall engine in issue order, so only the oldest
-- issued entry can take one.
rule "bank response"
  oldest_issued() < used
==>
var
  index: entry_index_t;
  l: line_t;
begin
  index := oldest_issued();
  switch table[index].command
  case READ:
    l := table[index].line;
    switch table[index].response
    case RSP_HIT:
      assert !table_holds(l) "read hits a bank and the recall table";
      table[index].state := READ_LINE;
      table[index].data := table[index].response_data;
    case RSP_MISS:
      if read_line_inside(index, l) then
        error "read matches a read line still inside";
      elsif pending_writeback(index, l) then
        table[index].state := READ_WAIT;
      else
        table[index].state := READ_MISS;
      end;
    else
      error "read takes a fill response";
    endswitch;

  case SNOOP:
    l := table[index].line;
    switch table[index].response
    case RSP_HIT:
      assert !table_holds(l) "snoop hits a bank and the recall table";
      table[index].state := SNOOP_LINE;
      table[index].data := table[index].response_data;
    case RSP_MISS:
      if read_line_inside(index, l) then
        assert SNOOP_HOLD = 0 "snoop meets a read line in the table";
        table[index].state := SNOOP_WAIT;
      else
        -- allocation order already puts a matching writeback ahead
        table[index].state := SNOOP_MISS;
      end;
    else
      error "snoop takes a fill response";
    endswitch;

  case FILL:
    switch table[index].response
    case RSP_SPILL:
      table[index].state := SPILL_LINE;
      table[index].line := table[index].response_line;
      table[index].data := table[index].response_data;
    case RSP_NONE:
      free_entry(index);
    else
      error "fill takes a lookup response";
    endswitch;
  endswitch;

  if index < used then
    if table[index].state != ISSUED then
      undefine table[index].response;
      undefine table[index].response_line;
      undefine table[index].response_data;
    end;
  end;
end;

-- OUTPUT PORTS
rule "rdrsp transfer"
  !rdrsp_held & oldest_of(READ, READ) < used
==>
var
  index: entry_index_t;
  l: line_t;
begin
  index := oldest_of(READ, READ);
  l := table[index].line;
  switch table[index].state
  case READ_LINE:
    assert read_out[l] "read hit nobody asked for";
    line_leaves(l, table[index].data, LOCAL);
    read_out[l] := false;
    wake_snoops(index, l);
    free_entry(index);
  case READ_MISS:
    assert read_out[l] "read miss nobody asked for";
    assert place[l] = HOME "read answers miss while the line is not at home";
    read_out[l] := false;
    free_entry(index);
  case ISSUED, READ_WAIT:
    -- head of line blocks rdrsp
  else
    error "read entry in a snoop or fill state";
  endswitch;
end;

rule "wb transfer"
  oldest_of(SNOOP, FILL) < used
==>
var
  index: entry_index_t;
  l: line_t;
begin
  index := oldest_of(SNOOP, FILL);
  switch table[index].state
  case SPILL_LINE:
    l := table[index].line;
    line_leaves(l, table[index].data, HOME);
    wake_reads(index, l);
    free_entry(index);
  case SNOOP_LINE:
    l := table[index].line;
    assert snoop_out[l] "snoop hit nobody asked for";
    line_leaves(l, table[index].data, HOME);
    snoop_out[l] := false;
    wake_reads(index, l);
    free_entry(index);
  case SNOOP_MISS:
    l := table[index].line;
    assert snoop_out[l] "snoop miss nobody asked for";
    assert !snoop_owed[l] "snoop answers miss for a line that was inside when it arrived";
    snoop_out[l] := false;
    free_entry(index);
  case ISSUED, SNOOP_WAIT:
    -- head of line blocks wb
  else
    error "writeback entry in a read state";
  endswitch;
end;

-- OWNERSHIP AND DATA
function copies_inside(l: line_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for b: bank_t do
    for w: way_t do
      if bank[b][w].valid & bank[b][w].line = l then
        count := count + 1;
      end;
    end;
  end;
  for i: evict_index_t do
    if i < evict_count & evict_queue[i].line = l then
      count := count + 1;
    end;
  end;
  for i: entry_index_t do
    if i < used then
      if holds_line(table[i]) & table[i].line = l then
        count := count + 1;
      end;
      if table[i].state = ISSUED then
        if table[i].response = RSP_HIT & table[i].line = l then
          count := count + 1;
        end;
        if table[i].response = RSP_SPILL & table[i].response_line = l then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function data_current(l: line_t): boolean;
begin
  for b: bank_t do
    for w: way_t do
      if bank[b][w].valid & bank[b][w].line = l & bank[b][w].data != latest[l] then
        return false;
      end;
    end;
  end;
  for i: evict_index_t do
    if i < evict_count & evict_queue[i].line = l & evict_queue[i].data != latest[l] then
      return false;
    end;
  end;
  for i: entry_index_t do
    if i < used then
      if holds_line(table[i]) & table[i].line = l & table[i].data != latest[l] then
        return false;
      end;
      if table[i].state = ISSUED & table[i].response = RSP_HIT & table[i].line = l & table[i].response_data != latest[l] then
        return false;
      end;
      if table[i].state = ISSUED & table[i].response = RSP_SPILL & table[i].response_line = l & table[i].response_data != latest[l] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "line in exactly one place"
  forall l: line_t do
    (place[l] = INSIDE -> copies_inside(l) = 1) & (place[l] != INSIDE -> copies_inside(l) = 0)
  end;

invariant "every copy inside holds the latest data"
  forall l: line_t do data_current(l) end;

invariant "responses return in issue order"
  forall i: entry_index_t do
    forall j: entry_index_t do
      (i < j & j < used & table[i].state = ISSUED) -> table[j].state = ISSUED
    end
  end;

-- DEADLOCK
invariant "reads within their share of entries"
  reads_held() <= READ_LIMIT;

liveness "block drains"
  used = 0 & evict_count = 0 & !read_port.valid & !snoop_port.valid & !rdrsp_held;
