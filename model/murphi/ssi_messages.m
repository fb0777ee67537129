-- Lines, credits and faults between the block and the store queue

const
  STORES:  2;
  LINES:   3;
  CREDITS: 2;
  UPDEPTH: 4;

type
  Slot:   0..STORES-1;
  Used:   0..STORES;
  LineNo: 0..LINES-1;
  Lines:  0..LINES;
  Credit: 0..CREDITS;
  Up:     0..UPDEPTH;

  LineRef: record
    store: Slot;
    line:  LineNo;
  end;

  -- late is a checker bit: the line left after the block took its store's fault
  LineMsg: record
    store: Slot;
    line:  LineNo;
    late:  boolean;
  end;

  Kind: enum { CREDIT, FAULT, FAULT_CREDIT };

  UpMsg: record
    kind:  Kind;
    store: Slot;
    line:  LineNo;
  end;

  Store: record
    active:   boolean;
    finished: Lines;
    last:     boolean;
    picked:   Lines;
    empty:    array [LineNo] of boolean;
    faulted:  boolean;
    fault:    LineNo;
  end;

  SqLine: record
    store:   Slot;
    line:    LineNo;
    faulted: boolean;
  end;

  SqStore: record
    faulted:  boolean;
    fault:    LineNo;
    received: Lines;
    written:  Lines;
  end;

var
  -- block
  count:     Credit;
  head:      Slot;
  used:      Used;
  table:     array [Slot] of Store;
  drain:     array [0..CREDITS-1] of LineRef;
  drain_len: Credit;
  sent:      array [0..CREDITS-1] of LineRef;
  sent_len:  Credit;

  -- wires
  down:      array [0..CREDITS-1] of LineMsg;
  down_len:  Credit;
  up:        array [0..UPDEPTH-1] of UpMsg;
  up_len:    Up;

  -- store queue and memory
  sq:        array [0..CREDITS-1] of SqLine;
  sq_len:    Credit;
  sq_store:  array [Slot] of SqStore;

-- queue helpers

procedure drop_drain_head();
begin
  for i: 0..CREDITS-2 do
    drain[i] := drain[i+1];
  end;
  undefine drain[CREDITS-1];
  drain_len := drain_len - 1;
end;

procedure drop_sent_head();
begin
  for i: 0..CREDITS-2 do
    sent[i] := sent[i+1];
  end;
  undefine sent[CREDITS-1];
  sent_len := sent_len - 1;
end;

procedure drop_down_head();
begin
  for i: 0..CREDITS-2 do
    down[i] := down[i+1];
  end;
  undefine down[CREDITS-1];
  down_len := down_len - 1;
end;

procedure drop_up_head();
begin
  for i: 0..UPDEPTH-2 do
    up[i] := up[i+1];
  end;
  undefine up[UPDEPTH-1];
  up_len := up_len - 1;
end;

procedure drop_sq_head();
begin
  for i: 0..CREDITS-2 do
    sq[i] := sq[i+1];
  end;
  undefine sq[CREDITS-1];
  sq_len := sq_len - 1;
end;

procedure send_up(kind: Kind; store: Slot; line: LineNo);
begin
  assert up_len < UPDEPTH "return wires overflow";
  up[up_len].kind := kind;
  if kind != CREDIT then
    up[up_len].store := store;
    up[up_len].line := line;
  end;
  up_len := up_len + 1;
end;

-- A line is written only when no line of its store at or before it faulted.
-- Otherwise it is dropped but keeps its place and still returns its credit.
procedure retire_sq_head();
var s: Slot;
    n: LineNo;
begin
  s := sq[0].store;
  n := sq[0].line;
  if !sq_store[s].faulted | n < sq_store[s].fault then
    for k: LineNo do
      if k >= sq_store[s].written & k < n then
        assert table[s].empty[k] "memory skipped a line";
      end;
    end;
    sq_store[s].written := n + 1;
  end;
  drop_sq_head();
end;

function older(a: Slot; b: Slot): boolean;
begin
  return (a + STORES - head) % STORES < (b + STORES - head) % STORES;
end;

function credits_returning(): Up;
var n: Up;
begin
  n := 0;
  for i: 0..UPDEPTH-1 do
    if i < up_len then
      if up[i].kind != FAULT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function holds_line(s: Slot): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < drain_len then
      if drain[i].store = s then return true; end;
    end;
    if i < sent_len then
      if sent[i].store = s then return true; end;
    end;
  end;
  return false;
end;

function in_sent(s: Slot; n: LineNo): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < sent_len then
      if sent[i].store = s & sent[i].line = n then return true; end;
    end;
  end;
  return false;
end;

-- Only lines of the faulted store younger than the fault are removed, and each
-- one gives its credit back at once.
procedure squash(s: Slot; n: LineNo);
var keep: array [0..CREDITS-1] of LineRef;
    kept: Credit;
begin
  undefine keep;
  kept := 0;
  for i: 0..CREDITS-1 do
    if i < drain_len then
      if drain[i].store = s & drain[i].line > n then
        count := count + 1;
      else
        keep[kept] := drain[i];
        kept := kept + 1;
      end;
    end;
  end;
  drain := keep;
  drain_len := kept;
end;

procedure take_fault(s: Slot; n: LineNo);
begin
  assert in_sent(s, n) "fault for a line not awaiting its credit";
  if !table[s].faulted | n < table[s].fault then
    table[s].faulted := true;
    table[s].fault := n;
    squash(s, n);
  end;
end;

procedure take_credit();
begin
  assert sent_len > 0 "credit with no line awaiting it";
  drop_sent_head();
  assert count < CREDITS "credit count above its maximum";
  count := count + 1;
end;

function sequencer_store(s: Slot): boolean;
begin
  if !table[s].active | table[s].last then return false; end;
  for o: Slot do
    if o != s & table[o].active & older(o, s) & !table[o].last then
      return false;
    end;
  end;
  return true;
end;

function pick_store(s: Slot): boolean;
begin
  if !table[s].active | table[s].faulted | table[s].picked >= table[s].finished then
    return false;
  end;
  for o: Slot do
    if o != s & table[o].active & older(o, s) then
      if !table[o].faulted & table[o].picked < table[o].finished then
        return false;
      end;
    end;
  end;
  return true;
end;

-- reset

startstate
begin
  count := CREDITS;
  head := 0;
  used := 0;
  undefine table;
  for s: Slot do
    table[s].active := false;
  end;
  undefine drain;
  drain_len := 0;
  undefine sent;
  sent_len := 0;
  undefine down;
  down_len := 0;
  undefine up;
  up_len := 0;
  undefine sq;
  sq_len := 0;
  undefine sq_store;
end;

-- store start

rule "start"
  used < STORES
==>
var s: Slot;
begin
  s := (head + used) % STORES;
  undefine table[s];
  table[s].active := true;
  table[s].finished := 0;
  table[s].last := false;
  table[s].picked := 0;
  table[s].faulted := false;
  undefine sq_store[s];
  sq_store[s].faulted := false;
  sq_store[s].received := 0;
  sq_store[s].written := 0;
  used := used + 1;
end;

-- sequencer

ruleset s: Slot; n: Lines; last: boolean do
  rule "finish lines"
    sequencer_store(s) & n >= table[s].finished & (n > table[s].finished | last) &
    (last -> n = LINES)
  ==>
  begin
    table[s].finished := n;
    table[s].last := last;
  end;
end;

-- drain

ruleset s: Slot; empty: boolean do
  rule "pick"
    count > 0 & pick_store(s)
  ==>
  begin
    count := count - 1;
    drain[drain_len].store := s;
    drain[drain_len].line := table[s].picked;
    drain_len := drain_len + 1;
    table[s].empty[table[s].picked] := empty;
    table[s].picked := table[s].picked + 1;
  end;
end;

rule "send line"
  drain_len > 0
==>
var s: Slot;
    n: LineNo;
begin
  s := drain[0].store;
  n := drain[0].line;
  drop_drain_head();
  if table[s].empty[n] then
    count := count + 1;
  else
    assert down_len < CREDITS "line without a credit";
    down[down_len].store := s;
    down[down_len].line := n;
    down[down_len].late := table[s].faulted;
    down_len := down_len + 1;
    sent[sent_len].store := s;
    sent[sent_len].line := n;
    sent_len := sent_len + 1;
  end;
end;

-- block takes credits and faults

rule "take return"
  up_len > 0
==>
begin
  if up[0].kind != CREDIT then
    take_fault(up[0].store, up[0].line);
  end;
  if up[0].kind != FAULT then
    take_credit();
  end;
  drop_up_head();
end;

-- completion

rule "complete"
  used > 0 & table[head].last &
  (table[head].faulted | table[head].picked = LINES) &
  !holds_line(head)
==>
var s: Slot;
    limit: Lines;
begin
  s := head;

  -- nothing of the store may still be in the store queue or on the wires
  for i: 0..CREDITS-1 do
    if i < down_len then
      assert down[i].store != s "completion with a line on its way";
    end;
    if i < sq_len then
      assert sq[i].store != s "completion before every credit";
    end;
  end;

  -- fault agrees with the oldest one the store queue returned
  assert table[s].faulted = sq_store[s].faulted "completion fault flag wrong";
  if table[s].faulted then
    assert table[s].fault = sq_store[s].fault "completion names the wrong line";
    limit := table[s].fault;
  else
    limit := LINES;
  end;

  -- memory holds every line below the fault
  assert sq_store[s].written <= limit "line at or after the fault written";
  for k: LineNo do
    if k >= sq_store[s].written & k < limit then
      assert k < table[s].picked "line below the fault never picked";
      assert table[s].empty[k] "line below the fault missing in memory";
    end;
  end;

  undefine table[s];
  table[s].active := false;
  undefine sq_store[s];
  head := (head + 1) % STORES;
  used := used - 1;
end;

-- store queue

rule "take line"
  down_len > 0
==>
var s: Slot;
    n: LineNo;
begin
  s := down[0].store;
  n := down[0].line;
  assert sq_len < CREDITS "line arrived without a credit";
  assert n >= sq_store[s].received "lines of a store out of order or repeated";
  for o: Slot do
    if o != s & table[o].active & older(o, s) then
      assert table[o].faulted | table[o].picked = LINES "line overtook an older store";
    end;
  end;
  if sq_store[s].faulted & n > sq_store[s].fault then
    assert !down[0].late "younger line of a faulted store sent after the squash";
  end;
  sq_store[s].received := n + 1;
  sq[sq_len].store := s;
  sq[sq_len].line := n;
  sq[sq_len].faulted := false;
  sq_len := sq_len + 1;
  drop_down_head();
end;

ruleset i: 0..CREDITS-1; with_credit: boolean do
  rule "return fault"
    i < sq_len & !sq[i].faulted
  ==>
  var s: Slot;
      n: LineNo;
  begin
    s := sq[i].store;
    n := sq[i].line;
    sq[i].faulted := true;
    if !sq_store[s].faulted | n < sq_store[s].fault then
      sq_store[s].faulted := true;
      sq_store[s].fault := n;
    end;
    if with_credit then
      send_up(FAULT_CREDIT, s, n);
      retire_sq_head();
    else
      send_up(FAULT, s, n);
    end;
  end;
end;

rule "return credit"
  sq_len > 0
==>
begin
  retire_sq_head();
  send_up(CREDIT, 0, 0);
end;

-- credits

invariant "credit count in range"
  count >= 0 & count <= CREDITS;

invariant "every credit in exactly one place"
  count + drain_len + down_len + sq_len + credits_returning() = CREDITS;

invariant "sent lines match the store queue"
  sent_len = down_len + sq_len + credits_returning();

liveness "block drains"
  used = 0 & up_len = 0 & count = CREDITS;
