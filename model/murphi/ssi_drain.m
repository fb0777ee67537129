-- Line drain and store-queue port, one rule firing per clock cycle

const
  STORES:  2;
  LINES:   3;
  CREDITS: 2;
  ROWS:    3;
  MAXROWS: 2;

type
  Slot:     0..STORES-1;
  SlotOrNo: 0..STORES;
  Used:     0..STORES;
  LineNo:   0..LINES-1;
  Lines:    0..LINES;
  Credit:   0..CREDITS;
  RowCount: 0..ROWS;
  Refunds:  0..4;
  Age:      1..3;

  Stage: record
    valid: boolean;
    store: Slot;
    line:  LineNo;
    empty: boolean;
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
    faulted:  boolean;
    fault:    LineNo;
    freed:    boolean;
    offered:  Lines;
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
  flt_reg:    Fault;
  hit_reg:    Fault;
  sent:       array [0..CREDITS-1] of LineRef;
  sent_len:   Credit;

  -- drain stages after the pick
  read_addr:  Stage;
  sram_out:   Stage;
  line_word:  Stage;
  line_out:   Stage;

  -- store table and row ring
  table:      array [Slot] of Store;
  head:       Slot;
  used:       Used;
  rows_free:  RowCount;

  -- store queue
  sq:         array [0..CREDITS-1] of SqLine;
  sq_len:     Credit;
  sq_store:   array [Slot] of SqStore;

-- helpers

function older(a: Slot; b: Slot): boolean;
begin
  return (a + STORES - head) % STORES < (b + STORES - head) % STORES;
end;

function nth(k: Used): Slot;
begin
  return (head + k) % STORES;
end;

function in_stages(s: Slot): boolean;
begin
  return (read_addr.valid & read_addr.store = s) |
         (sram_out.valid & sram_out.store = s) |
         (line_word.valid & line_word.store = s) |
         (line_out.valid & line_out.store = s);
end;

function awaiting(s: Slot): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < sent_len then
      if sent[i].store = s then return true; end;
    end;
  end;
  return false;
end;

function stage_count(): 0..4;
var n: 0..4;
begin
  n := 0;
  if read_addr.valid then n := n + 1; end;
  if sram_out.valid then n := n + 1; end;
  if line_word.valid then n := n + 1; end;
  if line_out.valid then n := n + 1; end;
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
  return n;
end;

-- the store whose beats the sequencer is taking, STORES when none
function sequencer_store(): SlotOrNo;
begin
  for k: 0..STORES-1 do
    if k < used then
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

function pick_store(seq: SlotOrNo; fin: Lines): SlotOrNo;
var s: Slot;
begin
  if count = 0 then return STORES; end;
  for k: 0..STORES-1 do
    if k < used then
      s := nth(k);
      if !table[s].faulted & table[s].picked < finished_now(s, seq, fin) then
        return s;
      end;
    end;
  end;
  return STORES;
end;

function squashed(st: Stage): boolean;
begin
  return st.valid & hit_reg.valid & st.store = hit_reg.store & st.line > hit_reg.line;
end;

function rows_done(s: Slot): boolean;
begin
  return table[s].last &
         (table[s].picked = table[s].lines | table[s].faulted) &
         !(read_addr.valid & read_addr.store = s);
end;

-- A fault returned with the last credit is still in the lookup register when
-- the credit count of the store reaches zero. Completion waits for it so that
-- the fault is in the table first.
function can_complete(s: Slot): boolean;
begin
  return table[s].last &
         (table[s].picked = table[s].lines | table[s].faulted) &
         !in_stages(s) & !awaiting(s) &
         !(hit_reg.valid & hit_reg.store = s);
end;

-- reset

startstate
begin
  count := CREDITS;
  credit_reg := false;
  undefine flt_reg;
  flt_reg.valid := false;
  undefine hit_reg;
  hit_reg.valid := false;
  undefine sent;
  sent_len := 0;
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
  head := 0;
  used := 0;
  rows_free := ROWS;
  undefine sq;
  sq_len := 0;
  undefine sq_store;
end;

-- Inputs of one cycle: a store start (lines, rows), finished lines from the
-- sequencer, whether the picked line is empty, ln_credit and flt_valid. Choices
-- that change nothing are pinned to one value to keep the rule count down.
ruleset start: 0..LINES+1; start_rows: 1..MAXROWS;
        fin: Lines; last: boolean; empty: boolean;
        credit: boolean; fault: 0..CREDITS do
rule "cycle"
  (start > 0 -> used < STORES & rows_free >= (start > 1 ? start_rows : 0)) &
  (start <= 1 -> start_rows = 1) &
  (sequencer_store() = STORES -> fin = 0 & !last) &
  (sequencer_store() < STORES ->
     fin >= table[sequencer_store()].finished & fin <= table[sequencer_store()].lines &
     (last -> fin = table[sequencer_store()].lines)) &
  (empty -> pick_store(sequencer_store(), fin) < STORES) &
  (credit -> sq_len > 0) &
  (fault > 0 -> fault <= sq_len & !sq[fault - 1].faulted)
==>
var seq:     SlotOrNo;
    pick:    SlotOrNo;
    picked:  Stage;
    refunds: Refunds;
    hit:     Fault;
    returned: Fault;
    s:       Slot;
    n:       LineNo;
    found:   boolean;
    freeing: SlotOrNo;
    done:    boolean;
    next_ra, next_so, next_lw, next_lo: Stage;
begin
  seq := sequencer_store();

  -- line offered on the port
  if line_out.valid then
    s := line_out.store;
    n := line_out.line;
    assert n >= table[s].offered "line offered out of order or twice";
    for o: Slot do
      if o != s & table[o].active & older(o, s) then
        assert (table[o].picked = table[o].lines | table[o].faulted) & !in_stages(o)
          "line overtook an older store";
      end;
    end;
    if sq_store[s].faulted then
      assert sq_store[s].age < 3 "line of a faulted store offered three cycles after the fault";
    end;
    assert sent_len < CREDITS "sent-line queue full";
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

  -- pick
  pick := pick_store(seq, fin);
  undefine picked;
  picked.valid := false;
  if pick < STORES then
    picked.valid := true;
    picked.store := pick;
    picked.line := table[pick].picked;
    picked.empty := empty;
  end;

  -- SRAM read
  if read_addr.valid then
    assert !table[read_addr.store].freed "SRAM read of freed rows";
  end;

  -- stage moves, with the registered fault squashing younger lines of its store
  refunds := 0;
  next_ra := picked;
  next_so := read_addr;
  next_lw := sram_out;
  next_lo := line_word;
  if squashed(next_ra) then next_ra.valid := false; refunds := refunds + 1; end;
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

  -- credit count
  assert count + (credit_reg ? 1 : 0) + refunds - (pick < STORES ? 1 : 0) <= CREDITS
    "credit count above its maximum";
  count := count + (credit_reg ? 1 : 0) + refunds - (pick < STORES ? 1 : 0);

  -- row free, oldest store first
  freeing := STORES;
  for k: 0..STORES-1 do
    if k < used & freeing = STORES then
      if !table[nth(k)].freed then
        freeing := nth(k);
      end;
    end;
  end;
  if freeing < STORES then
    if !rows_done(freeing) then
      freeing := STORES;
    end;
  end;

  -- completion of the oldest store
  done := used > 0;
  if done then
    done := can_complete(head);
  end;
  if done then
    s := head;
    assert table[s].freed | freeing = s "completion before the rows are freed";
    for i: 0..CREDITS-1 do
      if i < sq_len then
        assert sq[i].store != s "completion before every credit";
      end;
    end;
    assert table[s].faulted = sq_store[s].faulted "completion fault flag wrong";
    if table[s].faulted then
      assert table[s].fault = sq_store[s].fault "completion names the wrong line";
    end;
  end;

  -- table updates: offered line, pick, finished count, fault record
  if line_out.valid then
    table[line_out.store].offered := line_out.line + 1;
  end;
  if pick < STORES then
    table[pick].picked := table[pick].picked + 1;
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
  if freeing < STORES then
    table[freeing].freed := true;
    rows_free := rows_free + table[freeing].rows;
  end;

  -- sent-line queue: credit pops the oldest, the offered line is appended
  if credit_reg then
    assert sent_len > 0 "credit with no line awaiting it";
    for i: 0..CREDITS-2 do
      sent[i] := sent[i+1];
    end;
    undefine sent[CREDITS-1];
    sent_len := sent_len - 1;
  end;
  if line_out.valid then
    sent[sent_len].store := line_out.store;
    sent[sent_len].line := line_out.line;
    sent_len := sent_len + 1;
  end;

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
  if credit then
    for i: 0..CREDITS-2 do
      sq[i] := sq[i+1];
    end;
    undefine sq[CREDITS-1];
    sq_len := sq_len - 1;
  end;
  if line_out.valid then
    assert sq_len < CREDITS "store queue got a line without a credit";
    sq[sq_len].store := line_out.store;
    sq[sq_len].line := line_out.line;
    sq[sq_len].faulted := false;
    sq_len := sq_len + 1;
  end;

  -- registers
  credit_reg := credit;
  hit_reg := hit;
  flt_reg := returned;
  read_addr := next_ra;
  sram_out := next_so;
  line_word := next_lw;
  line_out := next_lo;

  -- completion frees the entry, then a new store may take the tail
  if done then
    undefine table[head];
    table[head].active := false;
    undefine sq_store[head];
    head := (head + 1) % STORES;
    used := used - 1;
  end;
  if start > 0 then
    s := (head + used) % STORES;
    undefine table[s];
    table[s].active := true;
    table[s].lines := start - 1;
    table[s].rows := (start > 1 ? start_rows : 0);
    table[s].finished := 0;
    table[s].last := false;
    table[s].picked := 0;
    table[s].faulted := false;
    table[s].freed := false;
    table[s].offered := 0;
    rows_free := rows_free - table[s].rows;
    undefine sq_store[s];
    sq_store[s].faulted := false;
    used := used + 1;
  end;
end;
end;

-- credits

invariant "credit count in range"
  count >= 0 & count <= CREDITS;

invariant "every credit in exactly one place"
  count + stage_count() + sq_len + (credit_reg ? 1 : 0) = CREDITS;

invariant "sent lines match the store queue"
  sent_len = sq_len + (credit_reg ? 1 : 0);

invariant "rows in the ring"
  rows_free + rows_held() = ROWS;

liveness "block drains"
  used = 0 & count = CREDITS & rows_free = ROWS;
