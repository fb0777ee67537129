-- Line drain and store-queue port, one rule firing per clock cycle

const
  STORES:  2;
  DRAINS:  1;
  LINES:   3;
  CREDITS: 2;
  ROWS:    3;
  MAXROWS: 2;

type
  Slot:     0..STORES-1;
  SlotOrNo: 0..STORES;
  Used:     0..STORES;
  Entry:    0..DRAINS-1;
  Draining: 0..DRAINS;
  LineNo:   0..LINES-1;
  Lines:    0..LINES;
  Credit:   0..CREDITS;
  RowCount: 0..ROWS;
  Refunds:  0..3;
  Age:      1..3;

  -- owner is a checker field, the store whose drain entry the line was built from
  Stage: record
    valid: boolean;
    store: Slot;
    line:  LineNo;
    empty: boolean;
    owner: Slot;
  end;

  Fault: record
    valid: boolean;
    store: Slot;
    line:  LineNo;
  end;

  -- offered is a checker field, the lowest line the port may still offer
  Store: record
    active:   boolean;
    lines:    Lines;
    rows:     RowCount;
    finished: Lines;
    last:     boolean;
    picked:   Lines;
    drained:  boolean;
    faulted:  boolean;
    fault:    LineNo;
    freed:    boolean;
    offered:  Lines;
  end;

  -- The owners are checker fields, the stores that last wrote the fields of
  -- the start and those of the init.
  DrainEntry: record
    ready:      boolean;
    owner:      Slot;
    init_owner: Slot;
  end;

  StartReg: record
    valid: boolean;
    store: Slot;
    lines: Lines;
    rows:  RowCount;
  end;

  InitReg: record
    valid: boolean;
    store: Slot;
  end;

  Cursor: record
    loaded: boolean;
    store:  Slot;
  end;

  LineRef: record
    store: Slot;
    line:  LineNo;
  end;

  SqLine: record
    store:   Slot;
    line:    LineNo;
    faulted: boolean;
  end;

  -- age counts cycles since the first fault the store queue returned
  SqStore: record
    faulted: boolean;
    fault:   LineNo;
    age:     Age;
  end;

var
  -- store-queue port
  count:      Credit;
  credit_reg: boolean;
  extra_reg:  boolean;
  flt_reg:    Fault;
  hit_reg:    Fault;
  sent:       array [0..CREDITS-1] of LineRef;
  sent_len:   Credit;

  -- start and init registers, cursor
  start_reg:  StartReg;
  init_reg:   InitReg;
  cursor:     Cursor;
  load_index: Slot;
  draining:   Draining;

  -- drain stages after the pick
  read_addr:  Stage;
  sram_out:   Stage;
  line_word:  Stage;
  line_out:   Stage;

  -- store table, drain table and row ring
  table:      array [Slot] of Store;
  drain:      array [Entry] of DrainEntry;
  head:       Slot;
  used:       Used;
  rows_free:  RowCount;

  -- store queue
  sq:         array [0..CREDITS-1] of SqLine;
  sq_len:     Credit;
  sq_store:   array [Slot] of SqStore;

-- helpers

function entry(s: Slot): Entry;
begin
  return s % DRAINS;
end;

function older(a: Slot; b: Slot): boolean;
begin
  return (a + STORES - head) % STORES < (b + STORES - head) % STORES;
end;

function nth(k: Used): Slot;
begin
  return (head + k) % STORES;
end;

function holds(st: Stage; s: Slot): boolean;
begin
  return st.valid & st.store = s;
end;

function in_stages(s: Slot): boolean;
begin
  return holds(read_addr, s) | holds(sram_out, s) | holds(line_word, s) | holds(line_out, s);
end;

function stage_count(): 0..3;
var n: 0..3;
begin
  n := 0;
  if read_addr.valid then n := n + 1; end;
  if sram_out.valid then n := n + 1; end;
  if line_word.valid then n := n + 1; end;
  return n;
end;

function rows_held(): 0..ROWS*STORES;
var n: 0..ROWS*STORES;
begin
  n := 0;
  for s: Slot do
    if table[s].active then
      if !table[s].freed then n := n + table[s].rows; end;
    end;
  end;
  if start_reg.valid then n := n + start_reg.rows; end;
  return n;
end;

-- the store whose beats the sequencer is taking, STORES when none
function sequencer_store(): SlotOrNo;
begin
  for k: 0..STORES-1 do
    if k < used then
      if !table[nth(k)].active then return STORES; end;
      if !table[nth(k)].last then return nth(k); end;
    end;
  end;
  return STORES;
end;

-- Finished lines reach the pick in the cycle of the SRAM write, so the count
-- of this cycle is used before it is registered in the table.
function finished_now(s: Slot; seq: SlotOrNo; fin: Lines): Lines;
begin
  if seq = s then return fin; end;
  return table[s].finished;
end;

function fault_cut(): boolean;
begin
  return cursor.loaded & hit_reg.valid & hit_reg.store = cursor.store;
end;

function picks(seq: SlotOrNo; fin: Lines): boolean;
begin
  return cursor.loaded & count > 0 & !fault_cut() &
         table[cursor.store].picked < finished_now(cursor.store, seq, fin);
end;

function squashed(st: Stage): boolean;
begin
  return st.valid & hit_reg.valid & st.store = hit_reg.store;
end;

-- A credit is taken only while the sent-line queue holds a line.
function pops(): boolean;
begin
  return credit_reg & sent_len > 0;
end;

-- The store queue may raise ln_credit without a line to answer. Such a credit
-- is only allowed where it will find the sent-line queue empty, because one
-- that meets a waiting line cannot be told from that line's own credit.
function queue_empty_next(): boolean;
begin
  return sent_len = (pops() ? 1 : 0) &
         !(line_word.valid & !line_word.empty & !squashed(line_word));
end;

function rows_done(s: Slot): boolean;
begin
  return table[s].active & table[s].last & table[s].drained & !holds(read_addr, s);
end;

-- reset

startstate
begin
  count := CREDITS;
  credit_reg := false;
  extra_reg := false;
  undefine flt_reg;
  flt_reg.valid := false;
  undefine hit_reg;
  hit_reg.valid := false;
  undefine sent;
  sent_len := 0;
  undefine start_reg;
  start_reg.valid := false;
  undefine init_reg;
  init_reg.valid := false;
  undefine cursor;
  cursor.loaded := false;
  load_index := 0;
  draining := 0;
  undefine read_addr;
  read_addr.valid := false;
  undefine sram_out;
  sram_out.valid := false;
  undefine line_word;
  line_word.valid := false;
  undefine line_out;
  line_out.valid := false;
  undefine table;
  for s: Slot do
    table[s].active := false;
  end;
  undefine drain;
  for e: Entry do
    drain[e].ready := false;
  end;
  head := 0;
  used := 0;
  rows_free := ROWS;
  undefine sq;
  sq_len := 0;
  undefine sq_store;
end;

-- Inputs of one cycle: a store start (lines, rows), finished lines from the
-- sequencer, whether the picked line is empty, ln_credit (a line's credit or
-- an extra one) and flt_valid. Choices that change nothing are pinned to one
-- value to keep the rule count down.
ruleset start: 0..LINES+1; start_rows: 1..MAXROWS;
        fin: Lines; last: boolean; empty: boolean;
        credit: boolean; extra: boolean; fault: 0..CREDITS do
rule "cycle"
  (start > 0 -> used < STORES & draining < DRAINS &
                rows_free >= (start > 1 ? start_rows : 0)) &
  (start <= 1 -> start_rows = 1) &
  (sequencer_store() = STORES -> fin = 0 & !last) &
  (sequencer_store() < STORES ->
     fin >= table[sequencer_store()].finished & fin <= table[sequencer_store()].lines &
     (last -> fin = table[sequencer_store()].lines)) &
  (empty -> picks(sequencer_store(), fin)) &
  (credit -> sq_len > 0 | line_out.valid) &
  (extra -> !credit & queue_empty_next()) &
  (fault > 0 -> fault <= sq_len & !sq[fault - 1].faulted)
==>
var seq:      SlotOrNo;
    pick:     boolean;
    cut:      boolean;
    done:     boolean;
    load:     boolean;
    pop:      boolean;
    picked:   Stage;
    refunds:  Refunds;
    hit:      Fault;
    returned: Fault;
    s:        Slot;
    n:        LineNo;
    found:    boolean;
    freeing:  SlotOrNo;
    complete: boolean;
    fault_now: boolean;
    answered: boolean;
    fault_line: LineNo;
    next_ra, next_so, next_lw, next_lo: Stage;
begin
  seq := sequencer_store();
  answered := false;

  -- line offered on the port
  if line_out.valid then
    s := line_out.store;
    n := line_out.line;
    assert line_out.owner = s "line built from another store's drain entry";
    assert n >= table[s].offered "line offered out of order or twice";
    for o: Slot do
      if o != s & table[o].active & older(o, s) then
        assert table[o].drained & !in_stages(o) "line overtook an older store";
      end;
    end;
    if sq_store[s].faulted then
      assert sq_store[s].age < 3 "line of a faulted store offered three cycles after the fault";
    end;
  end;

  -- fault lookup in the sent-line queue
  undefine hit;
  hit.valid := false;
  if flt_reg.valid then
    found := false;
    for i: 0..CREDITS-1 do
      if i < sent_len then
        if sent[i].store = flt_reg.store & sent[i].line = flt_reg.line then
          found := true;
        end;
      end;
    end;
    assert found "fault for a line not awaiting its credit";
    hit := flt_reg;
  end;

  -- pick from the cursor, which a fault on its store stops
  cut := fault_cut();
  pick := picks(seq, fin);
  undefine picked;
  picked.valid := false;
  done := false;
  if cursor.loaded then
    s := cursor.store;
    if pick then
      assert drain[entry(s)].owner = s "mask read from a drain entry restarted by a younger store";
      picked.valid := true;
      picked.store := s;
      picked.line := table[s].picked;
      picked.empty := empty;
      picked.owner := drain[entry(s)].owner;
    end;
    done := table[s].lines = 0 | cut | (pick & table[s].picked + 1 = table[s].lines);
    cover done & table[s].lines = 0 "store with no lines drained";
    cover cut & table[s].picked < table[s].lines "fault stops a store's picks";
  end;

  -- next store into the cursor, in index order
  load := (!cursor.loaded | done) & table[load_index].active &
          drain[entry(load_index)].ready & !table[load_index].drained;
  if load then
    assert drain[entry(load_index)].owner = load_index &
           drain[entry(load_index)].init_owner = load_index
      "cursor loaded from another store's drain entry";
  end;

  -- SRAM read
  if read_addr.valid then
    assert !table[read_addr.store].freed "SRAM read of freed rows";
  end;

  -- stage moves, with the lookup result squashing its store's lines
  refunds := 0;
  next_ra := picked;
  next_so := read_addr;
  next_lw := sram_out;
  next_lo := line_word;
  if squashed(next_so) then next_so.valid := false; refunds := refunds + 1; end;
  if squashed(next_lw) then next_lw.valid := false; refunds := refunds + 1; end;
  if squashed(next_lo) then
    next_lo.valid := false;
    refunds := refunds + 1;
  elsif next_lo.valid & next_lo.empty then
    next_lo.valid := false;
    refunds := refunds + 1;
  end;
  if !next_ra.valid then undefine next_ra; next_ra.valid := false; end;
  if !next_so.valid then undefine next_so; next_so.valid := false; end;
  if !next_lw.valid then undefine next_lw; next_lw.valid := false; end;
  if !next_lo.valid then undefine next_lo; next_lo.valid := false; end;

  -- credit count and ERROR.credit
  pop := pops();
  assert (credit_reg & !pop) = extra_reg "ERROR.credit not set by exactly the extra credits";
  cover extra_reg & stage_count() > 0 "extra credit with lines in the drain stages";
  cover extra_reg & pick "extra credit beside a pick";
  assert count + refunds + (pop ? 1 : 0) - (pick ? 1 : 0) <= CREDITS
    "credit count above its maximum";
  count := count + refunds + (pop ? 1 : 0) - (pick ? 1 : 0);

  -- sent-line queue: the credit pops the oldest, the word stage's line is appended
  if pop then
    for i: 0..CREDITS-2 do
      sent[i] := sent[i+1];
    end;
    undefine sent[CREDITS-1];
    sent_len := sent_len - 1;
  end;
  if next_lo.valid then
    assert sent_len < CREDITS "sent-line queue full";
    sent[sent_len].store := next_lo.store;
    sent[sent_len].line := next_lo.line;
    sent_len := sent_len + 1;
  end;

  -- row free, oldest store first
  freeing := STORES;
  for k: 0..STORES-1 do
    if k < used & freeing = STORES then
      if table[nth(k)].active & !table[nth(k)].freed then
        freeing := nth(k);
      end;
    end;
  end;
  if freeing < STORES then
    if !rows_done(freeing) then
      freeing := STORES;
    end;
  end;

  -- The head completes in the cycle its last awaited credit is released, with
  -- the lookup result of that cycle in its fault, and never while a fault is
  -- waiting for its lookup.
  complete := false;
  if used > 0 then
    s := head;
    if table[s].active then
      complete := table[s].last & table[s].drained & table[s].freed & !flt_reg.valid &
                  !holds(next_so, s) & !holds(next_lw, s);
      for i: 0..CREDITS-1 do
        if i < sent_len then
          if sent[i].store = s then complete := false; end;
        end;
      end;
    end;
  end;
  if complete then
    s := head;
    cover hit_reg.valid & hit_reg.store = s "completion with the fault of its lookup result";
    fault_now := table[s].faulted;
    if fault_now then fault_line := table[s].fault; end;
    if hit_reg.valid & hit_reg.store = s then
      if !fault_now | hit_reg.line < fault_line then
        fault_line := hit_reg.line;
      end;
      fault_now := true;
    end;
    for i: 0..CREDITS-1 do
      if i < sq_len then
        assert sq[i].store != s "completion before every credit";
      end;
    end;
    assert table[s].freed | freeing = s "completion before the rows are freed";
    assert fault_now = sq_store[s].faulted "completion fault flag wrong";
    if fault_now then
      assert fault_line = sq_store[s].fault "completion names the wrong line";
    end;
  end;

  -- table updates: offered line, pick, finished count, fault record, drained
  if line_out.valid then
    table[line_out.store].offered := line_out.line + 1;
  end;
  if pick then
    table[cursor.store].picked := table[cursor.store].picked + 1;
  end;
  if seq < STORES then
    if fin > table[seq].finished | last then
      assert !table[seq].freed "SRAM write to freed rows";
    end;
    table[seq].finished := fin;
    table[seq].last := last;
  end;
  if hit_reg.valid then
    s := hit_reg.store;
    if !table[s].faulted | hit_reg.line < table[s].fault then
      table[s].faulted := true;
      table[s].fault := hit_reg.line;
    end;
  end;
  if done then
    table[cursor.store].drained := true;
  end;
  if freeing < STORES then
    table[freeing].freed := true;
    rows_free := rows_free + table[freeing].rows;
  end;

  -- cursor and drain count
  if load then
    cursor.loaded := true;
    cursor.store := load_index;
    load_index := (load_index + 1) % STORES;
  elsif done then
    undefine cursor;
    cursor.loaded := false;
  end;
  draining := draining + (start > 0 ? 1 : 0) - (done ? 1 : 0);

  -- store queue: age of faults, new fault, credit of the oldest line, new line
  for t: Slot do
    if table[t].active then
      if sq_store[t].faulted then
        if sq_store[t].age < 3 then
          sq_store[t].age := sq_store[t].age + 1;
        end;
      end;
    end;
  end;
  undefine returned;
  returned.valid := fault > 0;
  if fault > 0 then
    returned.store := sq[fault - 1].store;
    returned.line := sq[fault - 1].line;
    sq[fault - 1].faulted := true;
    s := returned.store;
    if !sq_store[s].faulted then
      sq_store[s].age := 1;
      sq_store[s].faulted := true;
      sq_store[s].fault := returned.line;
    elsif returned.line < sq_store[s].fault then
      sq_store[s].fault := returned.line;
    end;
  end;
  if credit & sq_len > 0 then
    for i: 0..CREDITS-2 do
      sq[i] := sq[i+1];
    end;
    undefine sq[CREDITS-1];
    sq_len := sq_len - 1;
  elsif credit then
    answered := true;
  end;
  if line_out.valid & !answered then
    assert sq_len < CREDITS "store queue got a line without a credit";
    sq[sq_len].store := line_out.store;
    sq[sq_len].line := line_out.line;
    sq[sq_len].faulted := false;
    sq_len := sq_len + 1;
  end;

  -- registers
  credit_reg := credit | extra;
  extra_reg := extra;
  hit_reg := hit;
  flt_reg := returned;
  read_addr := next_ra;
  sram_out := next_so;
  line_word := next_lw;
  line_out := next_lo;

  -- completion frees the entry
  if complete then
    undefine table[head];
    table[head].active := false;
    undefine sq_store[head];
    head := (head + 1) % STORES;
    used := used - 1;
  end;

  -- second cycle of a start: the init fields, then the entry can be loaded
  if init_reg.valid then
    drain[entry(init_reg.store)].ready := true;
    drain[entry(init_reg.store)].init_owner := init_reg.store;
  end;
  undefine init_reg;
  init_reg.valid := false;

  -- first cycle of a start: store table entry and drain entry written
  if start_reg.valid then
    s := start_reg.store;
    undefine table[s];
    table[s].active := true;
    table[s].lines := start_reg.lines;
    table[s].rows := start_reg.rows;
    table[s].finished := 0;
    table[s].last := false;
    table[s].picked := 0;
    table[s].drained := false;
    table[s].faulted := false;
    table[s].freed := false;
    table[s].offered := 0;
    undefine sq_store[s];
    sq_store[s].faulted := false;
    for o: Slot do
      if o != s then
        cover table[o].active & !table[o].freed "drain entry restarted while the store before it drains its rows";
        cover table[o].active & table[o].freed "drain entry restarted while the store before it awaits credits";
      end;
    end;
    drain[entry(s)].ready := false;
    drain[entry(s)].owner := s;
    init_reg.valid := true;
    init_reg.store := s;
  end;
  undefine start_reg;
  start_reg.valid := false;

  -- start handshake
  if start > 0 then
    start_reg.valid := true;
    start_reg.store := (head + used) % STORES;
    start_reg.lines := start - 1;
    start_reg.rows := (start > 1 ? start_rows : 0);
    rows_free := rows_free - start_reg.rows;
    used := used + 1;
  end;
end;
end;

-- credits

invariant "credit count in range"
  count >= 0 & count <= CREDITS;

invariant "at most CREDITS lines await credits"
  sent_len <= CREDITS;

invariant "every credit in exactly one place"
  count + stage_count() + sent_len = CREDITS;

invariant "sent lines match the store queue"
  sent_len = sq_len + (line_out.valid ? 1 : 0) + (credit_reg & !extra_reg ? 1 : 0);

invariant "rows in the ring"
  rows_free + rows_held() = ROWS;

liveness "block drains"
  used = 0 & count = CREDITS & rows_free = ROWS;
