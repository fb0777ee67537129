// Self-checking top-level testbench of the segment store interleaver

module ssi_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_BANKS = 16;
  localparam int CREDITS = 8;
  localparam int MAX_STORES = 512;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_LINES = 8192;
  localparam int MAX_CYCLES = 24000;
  localparam int MAX_EVENTS = 4;
  localparam int MAX_FAULT_PLANS = 64;
  localparam int MAX_REQUESTS = 2048;
  localparam int MAX_PAUSES = 32;
  localparam int MODEL_DESCS = 512;
  localparam int MODEL_LINES = 4096;
  localparam int MODEL_CMPS = 512;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         rb_valid;
  logic         rb_ready;
  logic [511:0] rb_data;
  logic [63:0]  rb_emask;
  logic [2:0]   rb_field;
  logic [5:0]   rb_tag;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         ln_valid;
  logic [511:0] ln_data;
  logic [63:0]  ln_be;
  logic [41:0]  ln_addr;
  logic [7:0]   ln_elem;
  logic [5:0]   ln_tag;
  logic         ln_credit;
  logic         flt_valid;
  logic [5:0]   flt_tag;
  logic [5:0]   flt_line;
  logic         cmp_valid;
  logic [5:0]   cmp_tag;
  logic         cmp_fault;
  logic [7:0]   cmp_elem;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  ssi dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready),
    .rb_data    (rb_data),
    .rb_emask   (rb_emask),
    .rb_field   (rb_field),
    .rb_tag     (rb_tag),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data),
    .ln_be      (ln_be),
    .ln_addr    (ln_addr),
    .ln_elem    (ln_elem),
    .ln_tag     (ln_tag),
    .ln_credit  (ln_credit),
    .flt_valid  (flt_valid),
    .flt_tag    (flt_tag),
    .flt_line   (flt_line),
    .cmp_valid  (cmp_valid),
    .cmp_tag    (cmp_tag),
    .cmp_fault  (cmp_fault),
    .cmp_elem   (cmp_elem),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Mismatch reporting
  int    errors;
  string first_error;
  bit    ended;
  bit    verbose;
  string test_name;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 12)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic void end_run();
    if (ended)
      return;
    ended = 1;
    if (resolve_next < sb_beat_count)
      fail($sformatf("%0d beats taken that no accepted descriptor expects", sb_beat_count - resolve_next));
    $display("%s: %0d cycles, %0d descriptors, %0d beats, %0d lines, %0d completions, %0d faults taken", test_name,
             cycle, sb_desc_count, sb_beat_count, sq_count, n_cmp, n_faults);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%0d mismatches in %s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endfunction

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERROR = 8'h0C;
  localparam logic [7:0] ADDR_LINES = 8'h10;
  localparam logic [7:0] ADDR_STORES = 8'h14;
  localparam logic [7:0] ADDR_FAULTS = 8'h18;
  localparam logic [7:0] ADDR_BEATS = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5551_0010;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0088;

  // Bank map table, as in ssi_pkg::map_params for 16 banks, keyed by E, nf and base mod 8
  function automatic void map_params(input int esize, input int nf, input int base_low, output int skew,
                                     output int col0);
    skew = 1;
    col0 = 0;
    case (esize * 100 + nf * 10 + base_low)
      270: col0 = 4;
      272, 274, 276: col0 = 3;
      280, 282, 284: col0 = 0;
      286: col0 = 15;
      440, 444: col0 = 0;
      470: col0 = 3;
      474: col0 = 2;
      480, 484: col0 = 0;
      840, 880: col0 = 0;
      default: skew = 0;
    endcase
  endfunction

  function automatic int bank_of(longint word, int skew);
    return int'((word + longint'(skew) * (word / NUM_BANKS)) % NUM_BANKS);
  endfunction

  // Descriptor fields and the store's walk and lines
  typedef struct {
    longint base;
    int     esize_code;
    int     esize;
    int     nf;
    int     vl;
    int     vstart;
    bit     vm;
    int     tag;
    int     kind;
    int     vlmax;
    int     b_lo;
    int     b_hi;
    int     nbeats;
    longint f0;
    longint f1;
    longint l0;
    longint l1;
    int     skew;
    int     col0;
  } store_t;

  localparam int KIND_LINES = 0;
  localparam int KIND_EMPTY = 1;
  localparam int KIND_ERROR = 2;

  function automatic store_t decode(logic [127:0] d);
    store_t r;
    int walk_vl;
    int segment;
    r.base = longint'(d[47:0]);
    r.nf = int'(d[50:48]) + 1;
    r.esize_code = int'(d[52:51]);
    r.esize = 1 << r.esize_code;
    r.vl = int'(d[61:53]);
    r.vstart = int'(d[70:62]);
    r.vm = d[71];
    r.tag = int'(d[77:72]);
    r.vlmax = 256 / r.esize;
    walk_vl = (r.vl < r.vlmax) ? r.vl : r.vlmax;
    r.b_lo = 0;
    r.b_hi = -1;
    r.nbeats = 0;
    r.f0 = 0;
    r.f1 = -1;
    r.l0 = 0;
    r.l1 = -1;
    map_params(r.esize, r.nf, int'(d[2:0]), r.skew, r.col0);
    if (r.vl == 0 || r.vstart >= r.vl) begin
      r.kind = KIND_EMPTY;
      return r;
    end
    r.kind = ((r.base % r.esize) != 0 || r.vl > r.vlmax) ? KIND_ERROR : KIND_LINES;
    r.b_lo = r.vstart * r.esize / 64;
    r.b_hi = (walk_vl * r.esize + 63) / 64 - 1;
    if (r.b_hi >= r.b_lo)
      r.nbeats = (r.b_hi - r.b_lo + 1) * r.nf;
    if (r.kind == KIND_LINES) begin
      segment = r.nf * r.esize;
      r.f0 = r.base + longint'(r.vstart) * segment;
      r.f1 = r.base + longint'(r.vl) * segment - 1;
      r.l0 = r.f0 >> 6;
      r.l1 = r.f1 >> 6;
    end
    return r;
  endfunction

  function automatic logic [127:0] make_desc(longint base, int esize_code, int nf, int vl, int vstart,
                                             bit vm, int tag);
    logic [127:0] d;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[47:0] = base[47:0];
    d[50:48] = 3'(nf - 1);
    d[52:51] = 2'(esize_code);
    d[61:53] = 9'(vl);
    d[70:62] = 9'(vstart);
    d[71] = vm;
    d[77:72] = 6'(tag);
    return d;
  endfunction

  // Stimulus plan, in the order the agents offer it
  logic [127:0] plan_desc [MAX_STORES];
  logic [511:0] plan_data [MAX_BEATS];
  logic [63:0]  plan_mask [MAX_BEATS];
  logic [2:0]   plan_field [MAX_BEATS];
  logic [5:0]   plan_tag [MAX_BEATS];
  int           plan_beat_store [MAX_BEATS];
  int           plan_beat_offer [MAX_BEATS];
  int plan_desc_count;
  int plan_beat_count;
  int desc_next;
  int desc_limit;
  int desc_gap_pct;
  bit desc_holding;
  int beat_next;
  int beat_limit;
  int beat_gap_pct;
  int beat_lead;
  bit beat_holding;

  localparam int MASK_RANDOM = 0;
  localparam int MASK_ONES = 1;
  localparam int MASK_ZEROS = 2;
  localparam int MASK_MODEL = 3;
  localparam int MASK_PATCHY = 4;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_FIELD = 1;
  localparam int CORRUPT_TAG = 2;

  function automatic void plan_clear();
    plan_desc_count = 0;
    plan_beat_count = 0;
    desc_next = 0;
    beat_next = 0;
    desc_holding = 0;
    beat_holding = 0;
    desc_limit = MAX_STORES;
    beat_limit = MAX_BEATS;
  endfunction

  function automatic logic [511:0] model_beat_data(int n);
    logic [511:0] data;
    for (int k = 0; k < 64; k++)
      data[8*k +: 8] = 8'((n * 37 + k * 11 + 5) % 256);
    return data;
  endfunction

  function automatic logic [63:0] model_beat_mask(int n);
    logic [63:0] mask;
    for (int j = 0; j < 64; j++)
      mask[j] = ((n * 7 + j * 3) % 5) != 0;
    return mask;
  endfunction

  // Adds a descriptor and its walk; corrupt_at picks the beat of the walk that gets a wrong field or tag
  function automatic int plan_store(logic [127:0] d, int mask_kind, int corrupt_kind, int corrupt_at);
    store_t r;
    int index;
    int n;
    r = decode(d);
    index = plan_desc_count;
    plan_desc[index] = d;
    plan_desc_count++;
    for (int pos = 0; pos < r.nbeats; pos++) begin
      n = plan_beat_count;
      if (mask_kind == MASK_MODEL)
        plan_data[n] = model_beat_data(n);
      else
        plan_data[n] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      case (mask_kind)
        MASK_ONES:   plan_mask[n] = '1;
        MASK_ZEROS:  plan_mask[n] = '0;
        MASK_MODEL:  plan_mask[n] = model_beat_mask(n);
        MASK_PATCHY: plan_mask[n] = ($urandom_range(2) == 0) ? 64'h0 : {$urandom, $urandom};
        default:     plan_mask[n] = {$urandom, $urandom};
      endcase
      plan_field[n] = 3'(pos % r.nf);
      plan_tag[n] = 6'(r.tag);
      plan_beat_store[n] = index;
      plan_beat_offer[n] = -1;
      if (pos == corrupt_at && corrupt_kind == CORRUPT_FIELD)
        plan_field[n] = plan_field[n] ^ 3'd1;
      if (pos == corrupt_at && corrupt_kind == CORRUPT_TAG)
        plan_tag[n] = plan_tag[n] ^ 6'd1;
      plan_beat_count++;
    end
    return index;
  endfunction

  // Beat bytes that name their own address and the store, so a word from a wrong bank, row or half, or left
  // from an earlier store, reads differently
  function automatic void plan_address_data(int s, int first);
    store_t r;
    int per;
    int b;
    int f;
    int e;
    longint address;
    r = decode(plan_desc[s]);
    per = 64 / r.esize;
    for (int n = first; n < first + r.nbeats; n++) begin
      b = r.b_lo + (n - first) / r.nf;
      f = (n - first) % r.nf;
      for (int k = 0; k < 64; k++) begin
        e = b * per + k / r.esize;
        address = r.base + (longint'(e) * r.nf + f) * r.esize + k % r.esize;
        plan_data[n][8*k +: 8] = 8'(address) ^ 8'(address >> 8) ^ 8'(s * 29);
      end
    end
  endfunction

  function automatic longint random_base(int esize);
    longint base;
    base = {$urandom, $urandom};
    base = base & 48'h7fff_ffff_f000;
    base = base | longint'($urandom_range(4095));
    return base & ~longint'(esize - 1);
  endfunction

  function automatic int add_store(int esize_code, int nf, int vl, int vstart, bit vm, int mask_kind);
    return plan_store(make_desc(random_base(1 << esize_code), esize_code, nf, vl, vstart, vm,
                                plan_desc_count % 64), mask_kind, CORRUPT_NONE, -1);
  endfunction

  function automatic int add_store_at(longint base, int esize_code, int nf, int vl, int vstart, bit vm,
                                      int mask_kind);
    return plan_store(make_desc(base, esize_code, nf, vl, vstart, vm, plan_desc_count % 64), mask_kind,
                      CORRUPT_NONE, -1);
  endfunction

  // Store-queue model settings
  int credit_delay_min;
  int credit_delay_max;
  bit starve;
  int credit_allow;
  int credit_force;
  int credit_at;
  int flt_force;
  int flt_at;
  int beat_at;
  int desc_at;
  logic [5:0] at_tag;
  logic [5:0] flt_force_tag;
  logic [5:0] flt_force_line;

  // Planned faults: the fault for target line goes out delay cycles after trigger line is offered
  int         fp_count;
  int         fp_store [MAX_FAULT_PLANS];
  longint     fp_target [MAX_FAULT_PLANS];
  longint     fp_trigger [MAX_FAULT_PLANS];
  int         fp_delay [MAX_FAULT_PLANS];
  bit         fp_with_credit [MAX_FAULT_PLANS];
  int         fp_fire [MAX_FAULT_PLANS];
  int         fp_line [MAX_FAULT_PLANS];

  function automatic void plan_fault(int store, longint target, longint trigger, int delay, bit with_credit);
    fp_store[fp_count] = store;
    fp_target[fp_count] = target;
    fp_trigger[fp_count] = trigger;
    fp_delay[fp_count] = delay;
    fp_with_credit[fp_count] = with_credit;
    fp_fire[fp_count] = -1;
    fp_line[fp_count] = -1;
    fp_count++;
  endfunction

  // Register requests
  bit         rq_we [MAX_REQUESTS];
  logic [7:0] rq_addr [MAX_REQUESTS];
  logic [31:0] rq_wdata [MAX_REQUESTS];
  logic [31:0] rq_rdata [MAX_REQUESTS];
  bit         rq_done [MAX_REQUESTS];
  bit         rq_ignored [MAX_REQUESTS];
  int         rq_cycle [MAX_REQUESTS];
  int         rq_count;
  int         rq_next;
  int         rq_hold_until;
  int         rq_on_pins;

  // Reset control
  int reset_request;
  bit edge_beat;
  bit edge_desc;

  // Scoreboard: descriptors and beats as taken at the pins
  store_t st [MAX_STORES];
  int     st_first_beat [MAX_STORES];
  int     st_desc_cycle [MAX_STORES];
  longint st_next_line [MAX_STORES];
  int     st_sent [MAX_STORES];
  int     st_credited [MAX_STORES];
  int     st_last_credit [MAX_STORES];
  int     st_beats_done [MAX_STORES];
  int     st_last_beat_cycle [MAX_STORES];
  bit     st_faulted [MAX_STORES];
  int     st_fault_dist [MAX_STORES];
  int     st_fault_elem [MAX_STORES];
  int     st_events [MAX_STORES];
  int     st_event_cycle [MAX_STORES][MAX_EVENTS];
  int     st_event_dist [MAX_STORES][MAX_EVENTS];
  int     st_cmp_cycle [MAX_STORES];
  int     st_cmp_fault [MAX_STORES];
  int     st_cmp_elem [MAX_STORES];
  int     sb_desc_count;

  logic [511:0] bt_data [MAX_BEATS];
  logic [63:0]  bt_mask [MAX_BEATS];
  logic [2:0]   bt_field [MAX_BEATS];
  logic [5:0]   bt_tag [MAX_BEATS];
  int           bt_cycle [MAX_BEATS];
  int           bt_passes [MAX_BEATS];
  int           bt_start [MAX_BEATS];
  int           bt_due [MAX_BEATS];
  int           sb_beat_count;
  int           resolve_next;
  int           resolve_store;

  int line_store;
  int cmp_next;
  int last_offer;

  // Sent lines, in send order
  int         sq_store [MAX_LINES];
  longint     sq_addr [MAX_LINES];
  int         sq_elem [MAX_LINES];
  int         sq_tag [MAX_LINES];
  int         sq_cycle [MAX_LINES];
  int         sq_due [MAX_LINES];
  bit         sq_dropped [MAX_LINES];
  int         sq_plan [MAX_LINES];
  bit         sq_fault_sent [MAX_LINES];
  int         sq_count;
  int         sq_head;
  int         fault_on_pins;

  // Cumulative lines and credits per cycle, for the credit estimate
  int offered_by [MAX_CYCLES];
  int credited_by [MAX_CYCLES];

  // Expected register view
  bit exp_err_walk;
  bit exp_err_desc;
  bit exp_err_fault;
  bit exp_err_credit;
  int n_cmp;
  int n_faults;
  bit faults_ambiguous;
  bit ctrl_pause;
  int pause_count;
  int pause_from [MAX_PAUSES];
  int pause_to [MAX_PAUSES];

  // Figures
  real    need_cycles;
  longint pass_cycles;
  int first_beat_cycle;
  int last_beat_cycle;
  int latency_max;
  int wait_max;
  int awaiting_max;
  int counted_lines;
  bit check_bound;
  bit [NUM_BANKS-1:0] bank_seen;
  bit [NUM_BANKS*8-1:0] bank_word_seen;
  int bank_latency [NUM_BANKS];

  // Model vectors
  bit           model_mode;
  logic [127:0] model_desc [MODEL_DESCS];
  logic [639:0] model_line [MODEL_LINES];
  logic [15:0]  model_cmp [MODEL_CMPS];
  int           model_line_count;
  int           model_cmp_count;
  int           model_line_next;
  int           model_cmp_next;

  // Cycle bookkeeping
  int   cycle;
  int   cycle_limit;
  int   reset_low;
  int   since_reset;
  int   reg_pending;
  event sampled;

  function automatic void sb_clear();
    sb_desc_count = 0;
    sb_beat_count = 0;
    resolve_next = 0;
    resolve_store = 0;
    line_store = 0;
    cmp_next = 0;
    last_offer = -100;
    sq_count = 0;
    sq_head = 0;
    fp_count = 0;
    exp_err_walk = 0;
    exp_err_desc = 0;
    exp_err_fault = 0;
    exp_err_credit = 0;
    n_cmp = 0;
    n_faults = 0;
    faults_ambiguous = 0;
    reg_pending = -1;
    if (ctrl_pause && pause_count > 0)
      pause_to[pause_count - 1] = cycle;
    ctrl_pause = 0;
  endfunction

  // Element state: 1 active, 0 inactive, -1 mask beat not taken yet
  function automatic int elem_state(int s, int e);
    int per;
    int b;
    int n;
    if (e < st[s].vstart || e >= st[s].vl)
      return 0;
    if (!st[s].vm)
      return 1;
    per = 64 / st[s].esize;
    b = e / per;
    n = st_first_beat[s] + (b - st[s].b_lo) * st[s].nf;
    if (n >= sb_beat_count)
      return -1;
    return bt_mask[n][e - b * per] ? 1 : 0;
  endfunction

  // Expected line, or -1 when a beat it needs has not been taken
  function automatic int line_expect(int s, longint line, output logic [63:0] be, output logic [511:0] data,
                                     output int elem);
    longint address;
    longint offset;
    int segment;
    int per;
    int e;
    int rest;
    int f;
    int b;
    int n;
    int state;
    be = '0;
    data = '0;
    elem = 256;
    segment = st[s].nf * st[s].esize;
    per = 64 / st[s].esize;
    for (int k = 0; k < 64; k++) begin
      address = line * 64 + k;
      if (address < st[s].f0 || address > st[s].f1)
        continue;
      offset = address - st[s].base;
      e = int'(offset / segment);
      rest = int'(offset % segment);
      f = rest / st[s].esize;
      state = elem_state(s, e);
      if (state < 0)
        return -1;
      if (state == 0)
        continue;
      b = e / per;
      n = st_first_beat[s] + (b - st[s].b_lo) * st[s].nf + f;
      if (n >= sb_beat_count)
        return -1;
      be[k] = 1'b1;
      data[8*k +: 8] = bt_data[n][8 * ((e - b * per) * st[s].esize + rest % st[s].esize) +: 8];
      if (e < elem)
        elem = e;
    end
    return 0;
  endfunction

  // Next line with an enabled byte from a line on: the line, -1 when none is left, -2 when not yet known
  function automatic longint next_line(int s, longint from);
    logic [63:0] be;
    logic [511:0] data;
    int elem;
    for (longint line = from; line <= st[s].l1; line++) begin
      if (line_expect(s, line, be, data, elem) < 0)
        return -2;
      if (be != 0)
        return line;
    end
    return -1;
  endfunction

  // Words a beat touches and the passes its bank map needs
  function automatic void beat_cost(int s, int b, int f, output int words, output int passes);
    int count [NUM_BANKS];
    longint last_word;
    longint word;
    longint address;
    int per;
    int e;
    for (int i = 0; i < NUM_BANKS; i++)
      count[i] = 0;
    words = 0;
    passes = 1;
    if (st[s].kind != KIND_LINES)
      return;
    last_word = -1;
    per = 64 / st[s].esize;
    for (int j = 0; j < per; j++) begin
      e = b * per + j;
      if (elem_state(s, e) != 1)
        continue;
      for (int byte_index = 0; byte_index < st[s].esize; byte_index++) begin
        address = st[s].base + (longint'(e) * st[s].nf + f) * st[s].esize + byte_index;
        word = address >> 3;
        if (word != last_word) begin
          words++;
          last_word = word;
          count[bank_of(word - (st[s].f0 >> 3) + st[s].col0, st[s].skew)]++;
        end
      end
    end
    for (int i = 0; i < NUM_BANKS; i++)
      if (count[i] > passes)
        passes = count[i];
  endfunction

  // Assigns taken beats to stores by the walk, once their descriptors are known
  function automatic void resolve_beats();
    int s;
    int pos;
    int b;
    int f;
    int words;
    int passes;
    while (resolve_next < sb_beat_count) begin
      while (resolve_store < sb_desc_count &&
             resolve_next >= st_first_beat[resolve_store] + st[resolve_store].nbeats)
        resolve_store++;
      if (resolve_store >= sb_desc_count)
        break;
      s = resolve_store;
      if (bt_cycle[resolve_next] < st_desc_cycle[s] + 4)
        fail($sformatf("beat %0d of store %0d taken in cycle %0d, at d%s of its descriptor (cycle %0d), before d + 4",
                       resolve_next, s, bt_cycle[resolve_next], signed_text(bt_cycle[resolve_next] - st_desc_cycle[s]),
                       st_desc_cycle[s]));
      pos = resolve_next - st_first_beat[s];
      b = st[s].b_lo + pos / st[s].nf;
      f = pos % st[s].nf;
      if (int'(bt_field[resolve_next]) != f || int'(bt_tag[resolve_next]) != st[s].tag)
        exp_err_walk = 1;
      st_beats_done[s]++;
      st_last_beat_cycle[s] = bt_cycle[resolve_next];
      beat_cost(s, b, f, words, passes);
      bt_passes[resolve_next] = passes;
      bt_start[resolve_next] = bt_cycle[resolve_next];
      if (resolve_next > 0 && bt_start[resolve_next - 1] + bt_passes[resolve_next - 1] > bt_start[resolve_next])
        bt_start[resolve_next] = bt_start[resolve_next - 1] + bt_passes[resolve_next - 1];
      // The bound counts from the later of the beat's and its descriptor's acceptance
      bt_due[resolve_next] = (st_desc_cycle[s] > bt_cycle[resolve_next]) ? st_desc_cycle[s] : bt_cycle[resolve_next];
      need_cycles += (words <= NUM_BANKS) ? 1.0 : real'(words) / NUM_BANKS;
      pass_cycles += passes;
      if (verbose)
        $display("beat %0d cycle %0d store %0d (%0d, %0d) words %0d passes %0d start %0d", resolve_next,
                 bt_cycle[resolve_next], s, b, f, words, passes, bt_start[resolve_next]);
      resolve_next++;
    end
  endfunction

  // Store whose walk holds beat n, or -1 while its descriptor has not been taken
  function automatic int beat_owner(int n);
    for (int s = 0; s < sb_desc_count; s++)
      if (n < st_first_beat[s] + st[s].nbeats)
        return s;
    return -1;
  endfunction

  function automatic void take_desc(logic [127:0] d);
    int s;
    s = sb_desc_count;
    if (s >= MAX_STORES) begin
      fail("descriptor table of the bench is full");
      return;
    end
    st[s] = decode(d);
    st_first_beat[s] = (s == 0) ? 0 : st_first_beat[s - 1] + st[s - 1].nbeats;
    st_desc_cycle[s] = cycle;
    st_next_line[s] = st[s].l0;
    st_sent[s] = 0;
    st_credited[s] = 0;
    st_last_credit[s] = -100;
    st_beats_done[s] = 0;
    st_last_beat_cycle[s] = -100;
    st_faulted[s] = 0;
    st_fault_dist[s] = 64;
    st_fault_elem[s] = 0;
    st_events[s] = 0;
    st_cmp_cycle[s] = -1;
    st_cmp_fault[s] = -1;
    st_cmp_elem[s] = -1;
    if (st[s].kind == KIND_ERROR)
      exp_err_desc = 1;
    if (verbose)
      $display("store %0d cycle %0d: base %h E %0d nf %0d vl %0d vstart %0d vm %0d tag %0d kind %0d lines %h..%h",
               s, cycle, st[s].base, st[s].esize, st[s].nf, st[s].vl, st[s].vstart, st[s].vm, st[s].tag, st[s].kind,
               st[s].l0, st[s].l1);
    sb_desc_count++;
    resolve_beats();
  endfunction

  function automatic void take_beat();
    int n;
    n = sb_beat_count;
    if (n >= MAX_BEATS) begin
      fail("beat table of the bench is full");
      return;
    end
    bt_data[n] = rb_data;
    bt_mask[n] = rb_emask;
    bt_field[n] = rb_field;
    bt_tag[n] = rb_tag;
    bt_cycle[n] = cycle;
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    sb_beat_count++;
    resolve_beats();
  endfunction

  // Distance of a line from the store's first line, as the fault order counts it
  function automatic int line_distance(int s, longint line);
    return int'((line - st[s].l0) & 63);
  endfunction

  // Latency and wait figures of an offered line
  function automatic void line_timing(int s, longint line);
    int b;
    int n;
    int t;
    int latency;
    bit held_credit;
    bit held_conflict;
    bit held_port;
    int first_bank;
    longint first_word;
    b = int'((line - (st[s].base >> 6)) / st[s].nf);
    if (b < st[s].b_lo)
      b = st[s].b_lo;
    if (b > st[s].b_hi)
      b = st[s].b_hi;
    n = st_first_beat[s] + (b - st[s].b_lo) * st[s].nf + st[s].nf - 1;
    if (n >= resolve_next)
      return;
    t = bt_due[n];
    latency = cycle - t;
    held_conflict = bt_passes[n] > 1 || bt_start[n] > bt_cycle[n];
    held_port = last_offer >= ((bt_start[n] > t) ? bt_start[n] : t) + 8;
    held_credit = 0;
    for (int pick = t + 4; pick <= cycle - 4; pick++)
      if (pick >= 2 && pick + 3 < MAX_CYCLES && CREDITS - offered_by[pick + 3] + credited_by[pick - 2] <= 0)
        held_credit = 1;
    for (int i = 0; i < pause_count; i++)
      if (pause_to[i] >= t + 4 && pause_from[i] <= cycle - 4)
        held_credit = 1;
    if (verbose)
      $display("line %h store %0d cycle %0d beat %0d of cycle %0d: latency %0d%s%s%s", line, s, cycle, n, t, latency,
               held_credit ? " credit" : "", held_conflict ? " conflict" : "", held_port ? " port" : "");
    if (held_credit || held_conflict)
      return;
    if (latency > wait_max)
      wait_max = latency;
    if (held_port)
      return;
    counted_lines++;
    if (latency > latency_max)
      latency_max = latency;
    first_word = ((line * 64 > st[s].f0) ? line * 64 : st[s].f0) >> 3;
    first_bank = bank_of(first_word - (st[s].f0 >> 3) + st[s].col0, st[s].skew);
    bank_seen[first_bank] = 1'b1;
    if (latency > bank_latency[first_bank])
      bank_latency[first_bank] = latency;
    if (check_bound && latency > 8)
      fail($sformatf("line %h of store %0d (first word in bank %0d) offered %0d cycles after its beat and descriptor (cycle %0d)",
                     line, s, first_bank, latency, t));
  endfunction

  function automatic void check_model_line();
    logic [639:0] expected;
    logic [63:0] be;
    if (model_line_next >= model_line_count) begin
      fail("line beyond the model's list");
      return;
    end
    expected = model_line[model_line_next];
    be = expected[575:512];
    if (ln_tag != expected[631:626] || ln_elem != expected[625:618] || ln_addr != expected[617:576] ||
        ln_be != be || ((ln_data ^ expected[511:0]) & bytes_of(be)) != '0)
      fail($sformatf("model line %0d: expected tag %0d elem %0d addr %h be %h, seen tag %0d elem %0d addr %h be %h",
                     model_line_next, expected[631:626], expected[625:618], expected[617:576], be,
                     ln_tag, ln_elem, ln_addr, ln_be));
    model_line_next++;
  endfunction

  function automatic logic [511:0] bytes_of(logic [63:0] be);
    logic [511:0] wide;
    for (int k = 0; k < 64; k++)
      wide[8*k +: 8] = {8{be[k]}};
    return wide;
  endfunction

  // Bank and line word position of a checked line's first enabled word
  function automatic void note_first_word(int s, longint line, logic [63:0] be);
    int position;
    int bank;
    position = -1;
    for (int k = 63; k >= 0; k--)
      if (be[k])
        position = k / 8;
    if (position < 0)
      return;
    bank = bank_of(line * 8 + position - (st[s].f0 >> 3) + st[s].col0, st[s].skew);
    bank_word_seen[bank * 8 + position] = 1'b1;
  endfunction

  function automatic void take_line();
    int s;
    longint line;
    bit in_window;
    bit squashed;
    int distance;
    logic [63:0] be;
    logic [511:0] data;
    int elem;
    int i;
    s = line_store;
    line = -1;
    in_window = 0;
    forever begin
      if (s >= sb_desc_count) begin
        fail($sformatf("line %h tag %0d offered with no store left to send", ln_addr, ln_tag));
        return;
      end
      if (st[s].kind != KIND_LINES) begin
        s++;
        continue;
      end
      line = next_line(s, st_next_line[s]);
      if (line == -2) begin
        fail($sformatf("line %h tag %0d offered before store %0d's beats were taken", ln_addr, ln_tag, s));
        return;
      end
      if (line == -1) begin
        s++;
        continue;
      end
      squashed = 0;
      in_window = 0;
      distance = line_distance(s, line);
      for (int k = 0; k < st_events[s]; k++)
        if (distance > st_event_dist[s][k]) begin
          if (cycle >= st_event_cycle[s][k] + 3)
            squashed = 1;
          else
            in_window = 1;
        end
      if (squashed || (in_window && (ln_addr != 42'(line) || int'(ln_tag) != st[s].tag))) begin
        s++;
        continue;
      end
      break;
    end
    line_store = s;
    void'(line_expect(s, line, be, data, elem));
    if (ln_addr != 42'(line) || int'(ln_tag) != st[s].tag)
      fail($sformatf("expected line %h tag %0d of store %0d, seen line %h tag %0d", line, st[s].tag, s, ln_addr,
                     ln_tag));
    else if (ln_be != be)
      fail($sformatf("line %h of store %0d: expected be %h, seen %h", line, s, be, ln_be));
    else if (((ln_data ^ data) & bytes_of(be)) != '0)
      fail($sformatf("line %h of store %0d: expected data %h, seen %h (be %h)", line, s, data, ln_data, be));
    else if (int'(ln_elem) != elem)
      fail($sformatf("line %h of store %0d: expected elem %0d, seen %0d", line, s, elem, ln_elem));
    else
      note_first_word(s, line, be);
    st_next_line[s] = line + 1;
    if (model_mode)
      check_model_line();

    // credit rule and pause
    if (sq_count + 1 - sq_head > CREDITS)
      fail($sformatf("line %h offered with %0d lines already awaiting credits", ln_addr, sq_count - sq_head));
    for (int k = 0; k < pause_count; k++)
      if (cycle - 4 >= pause_from[k] && cycle - 4 <= pause_to[k])
        fail($sformatf("line %h offered at %0d, so picked in a paused cycle (pause from %0d)", ln_addr, cycle,
                       pause_from[k]));

    // store-queue entry
    i = sq_count;
    if (i >= MAX_LINES) begin
      fail("line table of the bench is full");
      return;
    end
    sq_store[i] = s;
    sq_addr[i] = line;
    sq_elem[i] = int'(ln_elem);
    sq_tag[i] = int'(ln_tag);
    sq_cycle[i] = cycle;
    sq_due[i] = cycle + $urandom_range(credit_delay_max, credit_delay_min);
    sq_dropped[i] = in_window;
    sq_plan[i] = -1;
    sq_fault_sent[i] = 0;
    for (int k = 0; k < fp_count; k++) begin
      if (fp_store[k] == s && fp_target[k] == line) begin
        sq_plan[i] = k;
        fp_line[k] = i;
      end
      if (fp_store[k] == s && fp_trigger[k] == line)
        fp_fire[k] = cycle + fp_delay[k];
    end
    sq_count++;
    if (sq_count - sq_head > awaiting_max)
      awaiting_max = sq_count - sq_head;
    st_sent[s]++;
    line_timing(s, line);
    last_offer = cycle;
  endfunction

  function automatic void take_fault();
    int found;
    int s;
    int distance;
    found = -1;
    for (int i = sq_head; i < sq_count; i++)
      if (sq_tag[i] == int'(flt_tag) && sq_addr[i][5:0] == flt_line && found < 0)
        found = i;
    if (found < 0) begin
      exp_err_fault = 1;
      return;
    end
    s = sq_store[found];
    distance = line_distance(s, sq_addr[found]);
    if (verbose)
      $display("fault cycle %0d: store %0d line %h (distance %0d, sent in cycle %0d)", cycle, s, sq_addr[found],
               distance, sq_cycle[found]);
    if (st_events[s] < MAX_EVENTS) begin
      st_event_cycle[s][st_events[s]] = cycle;
      st_event_dist[s][st_events[s]] = distance;
      st_events[s]++;
    end
    n_faults++;
    if (!st_faulted[s] || distance < st_fault_dist[s]) begin
      st_faulted[s] = 1;
      st_fault_dist[s] = distance;
      st_fault_elem[s] = sq_elem[found];
    end else begin
      faults_ambiguous = 1;
    end
    for (int i = found + 1; i < sq_count; i++)
      if (sq_store[i] == s && sq_cycle[i] >= cycle && line_distance(s, sq_addr[i]) > distance)
        sq_dropped[i] = 1;
  endfunction

  function automatic void take_credit();
    int s;
    if (sq_head >= sq_count) begin
      exp_err_credit = 1;
      return;
    end
    s = sq_store[sq_head];
    st_credited[s]++;
    st_last_credit[s] = cycle;
    sq_head++;
  endfunction

  function automatic void take_completion();
    int s;
    int expected_fault;
    int expected_elem;
    longint left;
    s = cmp_next;
    if (s >= sb_desc_count) begin
      fail($sformatf("completion tag %0d with no store held", cmp_tag));
      return;
    end
    expected_fault = 0;
    expected_elem = 0;
    if (st[s].kind == KIND_ERROR) begin
      expected_fault = 1;
      expected_elem = st[s].vstart % 256;
    end else if (st_faulted[s]) begin
      expected_fault = 1;
      expected_elem = st_fault_elem[s];
    end
    if (int'(cmp_tag) != st[s].tag || int'(cmp_fault) != expected_fault || int'(cmp_elem) != expected_elem)
      fail($sformatf("completion of store %0d: expected tag %0d fault %0d elem %0d, seen tag %0d fault %0d elem %0d",
                     s, st[s].tag, expected_fault, expected_elem, cmp_tag, cmp_fault, cmp_elem));
    if (st_beats_done[s] != st[s].nbeats || (st[s].nbeats > 0 && st_last_beat_cycle[s] >= cycle))
      fail($sformatf("store %0d completed with %0d of %0d beats taken", s, st_beats_done[s], st[s].nbeats));
    if (st[s].kind == KIND_LINES && !st_faulted[s]) begin
      left = next_line(s, st_next_line[s]);
      if (left != -1)
        fail($sformatf("store %0d completed before line %h was sent", s, left));
    end
    if (st_credited[s] != st_sent[s])
      fail($sformatf("store %0d completed with %0d of %0d credits back", s, st_credited[s], st_sent[s]));
    else if (st_sent[s] > 0 && cycle < st_last_credit[s] + 2)
      fail($sformatf("store %0d completed %0d cycles after its last credit", s, cycle - st_last_credit[s]));
    if (model_mode) begin
      if (model_cmp_next >= model_cmp_count)
        fail("completion beyond the model's list");
      else if ({1'b0, cmp_fault, cmp_elem, cmp_tag} != model_cmp[model_cmp_next])
        fail($sformatf("model completion %0d: expected %h, seen %h", model_cmp_next, model_cmp[model_cmp_next],
                       {1'b0, cmp_fault, cmp_elem, cmp_tag}));
      model_cmp_next++;
    end
    st_cmp_cycle[s] = cycle;
    st_cmp_fault[s] = int'(cmp_fault);
    st_cmp_elem[s] = int'(cmp_elem);
    if (verbose)
      $display("completion cycle %0d: store %0d tag %0d fault %0d elem %0d", cycle, s, cmp_tag, cmp_fault, cmp_elem);
    cmp_next++;
    n_cmp++;
  endfunction

  function automatic void take_register();
    int p;
    if (reg_pending >= 0) begin
      p = reg_pending;
      if (!rst_n) begin
        rq_ignored[p] = 1;
      end else if (reg_ack !== 1'b1) begin
        fail($sformatf("no acknowledge for the request at %02h", rq_addr[p]));
      end else begin
        rq_rdata[p] = reg_rdata;
        if (rq_we[p] && reg_rdata != 0)
          fail($sformatf("write to %02h acknowledged with data %h", rq_addr[p], reg_rdata));
      end
      rq_done[p] = 1;
    end else if (rst_n && reg_ack) begin
      fail("acknowledge without a request");
    end
    reg_pending = -1;
    if (reg_req && rq_on_pins >= 0) begin
      if (rst_n && since_reset >= 1) begin
        reg_pending = rq_on_pins;
        if (rq_we[rq_on_pins] && rq_addr[rq_on_pins][7:2] == ADDR_CTRL[7:2]) begin
          if (rq_wdata[rq_on_pins][0] && !ctrl_pause && pause_count < MAX_PAUSES) begin
            pause_from[pause_count] = cycle + 1;
            pause_to[pause_count] = MAX_CYCLES;
            pause_count++;
          end
          if (!rq_wdata[rq_on_pins][0] && ctrl_pause)
            pause_to[pause_count - 1] = cycle;
          ctrl_pause = rq_wdata[rq_on_pins][0];
        end
      end else begin
        rq_ignored[rq_on_pins] = 1;
        rq_done[rq_on_pins] = 1;
      end
    end
  endfunction

  // One sample per cycle, late in the cycle, after every input has settled
  function automatic void sample();
    cycle++;
    if (!rst_n) begin
      reset_low++;
      since_reset = -1;
    end else begin
      since_reset = (since_reset < 0) ? 0 : since_reset + 1;
      reset_low = 0;
    end

    // ready and acknowledge around reset
    if (!rst_n) begin
      // Readies leave their registers, which the reset clears at the edge that first samples rst_n low. In the
      // first reset cycle they still show the state before it, and a transfer then is taken and cleared.
      if (reset_low == 1) begin
        edge_beat = rb_valid && rb_ready;
        edge_desc = desc_valid && desc_ready;
      end
      if (reset_low >= 2 && (rb_ready || desc_ready))
        fail($sformatf("ready high in reset cycle %0d (rb %0d desc %0d)", reset_low, rb_ready, desc_ready));
      if (reg_ack && (reset_low >= 2 || reg_pending < 0))
        fail($sformatf("reg_ack high in reset cycle %0d with no request of the cycle before", reset_low));
      if (reset_low >= 3 && (ln_valid || cmp_valid))
        fail($sformatf("ln_valid %0d or cmp_valid %0d high in reset cycle %0d", ln_valid, cmp_valid, reset_low));
      if (reset_low == 1 && reg_pending >= 0) begin
        rq_rdata[reg_pending] = reg_rdata;
        rq_ignored[reg_pending] = !reg_ack;
        if (reg_ack && rq_we[reg_pending] && reg_rdata != 0)
          fail($sformatf("write to %02h acknowledged with data %h", rq_addr[reg_pending], reg_rdata));
        rq_done[reg_pending] = 1;
      end
      sb_clear();
    end else if (since_reset == 0) begin
      if (rb_ready || desc_ready || reg_ack || ln_valid || cmp_valid)
        fail("ready, acknowledge or valid high in the first cycle after reset");
    end else if (since_reset == 1) begin
      if (rb_ready || desc_ready || ln_valid || cmp_valid)
        fail("ready or valid high in the second cycle after reset");
    end else if (since_reset == 2) begin
      if (!desc_ready)
        fail("desc_ready still low in the third cycle after reset");
    end

    // transfers
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        take_desc(desc_data);
        desc_next++;
        desc_holding = 0;
      end
      if (rb_valid && rb_ready) begin
        take_beat();
        beat_next++;
        beat_holding = 0;
      end
      if (ln_valid)
        take_line();
      if (flt_valid && since_reset >= 1)
        take_fault();
      if (ln_credit && since_reset >= 1)
        take_credit();
      if (cmp_valid)
        take_completion();
    end
    take_register();

    if (cycle >= 0 && cycle < MAX_CYCLES) begin
      offered_by[cycle] = sq_count;
      credited_by[cycle] = sq_head;
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      end_run();
    end
    if (errors >= 12)
      end_run();
  endfunction

  initial begin
    cycle = -1;
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      sample();
      ->sampled;
    end
  end

  // With beat_lead set, a beat is raised only once its store's descriptor has been taken that many cycles
  // before. Plan and scoreboard number the stores alike only while no reset falls between them.
  function automatic bit desc_ahead(int n, int when);
    int s;
    if (beat_lead < 0)
      return 1;
    s = plan_beat_store[n];
    return s < sb_desc_count && st_desc_cycle[s] + beat_lead <= when;
  endfunction

  // Drivers, at the falling edge
  function automatic void drive();
    int next;
    bit head_ok;
    int head_plan;
    next = cycle + 1;

    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_request--;
    end else begin
      rst_n = 1'b1;
    end

    // descriptors
    if (!desc_holding && desc_next < plan_desc_count && desc_next < desc_limit &&
        int'($urandom_range(99)) >= desc_gap_pct)
      desc_holding = 1;
    desc_valid = desc_holding;
    desc_data = desc_holding ? plan_desc[desc_next] : {$urandom, $urandom, $urandom, $urandom};
    if (!desc_holding && desc_at == next) begin
      desc_valid = 1'b1;
      desc_data = make_desc(random_base(8), 3, 1, 8, 0, 0, int'(at_tag));
    end

    // beats
    if (!beat_holding && beat_next < plan_beat_count && beat_next < beat_limit && desc_ahead(beat_next, next) &&
        int'($urandom_range(99)) >= beat_gap_pct) begin
      beat_holding = 1;
      plan_beat_offer[beat_next] = next;
    end
    rb_valid = beat_holding;
    if (beat_holding) begin
      rb_data = plan_data[beat_next];
      rb_emask = plan_mask[beat_next];
      rb_field = plan_field[beat_next];
      rb_tag = plan_tag[beat_next];
    end else begin
      rb_data = {16{$urandom}};
      rb_emask = {$urandom, $urandom};
      rb_field = 3'($urandom);
      rb_tag = 6'($urandom);
    end
    if (!beat_holding && beat_at == next) begin
      rb_valid = 1'b1;
      rb_field = 3'd0;
      rb_tag = at_tag;
    end

    // credits and faults
    head_ok = sq_head < sq_count && next >= sq_due[sq_head] && (!starve || credit_allow > 0);
    head_plan = (sq_head < sq_count) ? sq_plan[sq_head] : -1;
    if (head_ok && head_plan >= 0 && !sq_fault_sent[sq_head]) begin
      if (!fp_with_credit[head_plan] || fp_fire[head_plan] < 0 || next < fp_fire[head_plan])
        head_ok = 0;
    end
    flt_valid = 1'b0;
    flt_tag = 6'($urandom);
    flt_line = 6'($urandom);
    fault_on_pins = -1;
    if (flt_force > 0 || flt_at == next) begin
      flt_valid = 1'b1;
      flt_tag = flt_force_tag;
      flt_line = flt_force_line;
      if (flt_force > 0)
        flt_force--;
    end else if (head_ok && head_plan >= 0 && !sq_fault_sent[sq_head]) begin
      fault_on_pins = sq_head;
    end else begin
      for (int i = sq_head; i < sq_count; i++)
        if (fault_on_pins < 0 && sq_plan[i] >= 0 && !sq_fault_sent[i] && !fp_with_credit[sq_plan[i]] &&
            fp_fire[sq_plan[i]] >= 0 && next >= fp_fire[sq_plan[i]])
          fault_on_pins = i;
    end
    if (fault_on_pins >= 0) begin
      flt_valid = 1'b1;
      flt_tag = 6'(sq_tag[fault_on_pins]);
      flt_line = sq_addr[fault_on_pins][5:0];
      sq_fault_sent[fault_on_pins] = 1;
    end
    ln_credit = 1'b0;
    if (credit_force > 0 || credit_at == next) begin
      ln_credit = 1'b1;
      if (credit_force > 0)
        credit_force--;
    end else if (head_ok) begin
      ln_credit = 1'b1;
      if (starve)
        credit_allow--;
    end

    // registers
    rq_on_pins = -1;
    if (rq_next < rq_count && next >= rq_hold_until) begin
      rq_on_pins = rq_next;
      rq_cycle[rq_next] = next;
      reg_req = 1'b1;
      reg_we = rq_we[rq_next];
      reg_addr = rq_addr[rq_next];
      reg_wdata = rq_wdata[rq_next];
      rq_next++;
    end else begin
      reg_req = 1'b0;
      reg_we = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
    end

    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  always @(negedge clk)
    drive();

  // Test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic int reg_push(bit we, logic [7:0] address, logic [31:0] wdata);
    int index;
    index = rq_count;
    rq_we[index] = we;
    rq_addr[index] = address;
    rq_wdata[index] = wdata;
    rq_rdata[index] = '0;
    rq_done[index] = 0;
    rq_ignored[index] = 0;
    rq_cycle[index] = -1;
    rq_count++;
    return index;
  endfunction

  task automatic reg_wait(int index);
    int limit;
    limit = 0;
    while (!rq_done[index] && limit < 200) begin
      @(sampled);
      limit++;
    end
    if (!rq_done[index])
      fail($sformatf("register request %0d at %02h never finished", index, rq_addr[index]));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int index;
    index = reg_push(0, address, '0);
    reg_wait(index);
    data = rq_rdata[index];
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    int index;
    index = reg_push(1, address, data);
    reg_wait(index);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: register %02h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  function automatic bit all_done();
    return desc_next >= plan_desc_count && beat_next >= plan_beat_count && cmp_next >= plan_desc_count &&
           sq_head >= sq_count;
  endfunction

  task automatic wait_done(int limit, string what);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (!all_done())
      fail($sformatf("%s: %0d of %0d stores complete, %0d of %0d beats and %0d of %0d descriptors taken", what,
                     cmp_next, plan_desc_count, beat_next, plan_beat_count, desc_next, plan_desc_count));
  endtask

  // Idle register view after every store has completed
  task automatic check_idle(string what);
    logic [31:0] expected_error;
    wait_cycles(8);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'h0000_1fff, {what, " STATUS"});
    reg_expect(ADDR_LINES, 32'(sq_count), '1, {what, " LINES"});
    reg_expect(ADDR_STORES, 32'(n_cmp), '1, {what, " STORES"});
    reg_expect(ADDR_BEATS, 32'(sb_beat_count), '1, {what, " BEATS"});
    if (!faults_ambiguous)
      reg_expect(ADDR_FAULTS, 32'(n_faults), '1, {what, " FAULTS"});
    expected_error = {28'b0, exp_err_credit, exp_err_fault, exp_err_desc, exp_err_walk};
    reg_expect(ADDR_ERROR, expected_error, 32'h0000_000f, {what, " ERROR"});
  endtask

  task automatic apply_reset(int length);
    reset_request = length;
    wait_cycles(length + 3);
  endtask

  // Holds the descriptor and beat drivers at the next unsent entry of the plan
  function automatic void hold_stimulus();
    desc_limit = desc_next;
    beat_limit = beat_next;
  endfunction

  function automatic void release_stimulus();
    desc_limit = MAX_STORES;
    beat_limit = MAX_BEATS;
  endfunction

  function automatic void set_credits(int delay_min, int delay_max);
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
  endfunction

  // Tests

  task automatic test_workload();
    int window;
    int order [32];
    int pick;
    int swap;
    int esize_code;
    int nf;
    int vlmax;
    set_credits(1, 1);
    for (int i = 0; i < 32; i++)
      order[i] = i;
    for (int round = 0; round < 2; round++) begin
      for (int i = 31; i > 0; i--) begin
        pick = $urandom_range(i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < 32; i++) begin
        esize_code = order[i] / 8;
        nf = order[i] % 8 + 1;
        vlmax = 256 >> esize_code;
        void'(add_store(esize_code, nf, $urandom_range(vlmax, vlmax / 4),
                        (i % 5 == 0) ? $urandom_range(vlmax / 8) : 0, 0, MASK_ONES));
        if (i % 8 == 3)
          for (int k = 0; k < 4; k++)
            void'(add_store($urandom_range(3), 1, 1 + $urandom_range(2), 0, 0, MASK_ONES));
        if (i % 8 == 7)
          for (int k = 0; k < 4; k++)
            void'(add_store(0, 2, $urandom_range(64, 33), 0, 0, MASK_ONES));
      end
    end
    wait_done(12000, "workload");
    window = last_beat_cycle - first_beat_cycle + 1;
    $display("FIGURE throughput_pct %0.1f", (window > 0) ? need_cycles * 100.0 / window : 0.0);
    $display("workload: %0d beats in %0d cycles, %0.1f cycles by the rule, %0d by the passes of the bank map",
             sb_beat_count, window, need_cycles, pass_cycles);

    // The throughput figure covers the stores above. The one-beat cases below count towards the latency
    // figures only.
    sweep_one_beat();
    stream_one_beat(1);
    stream_one_beat(2);
    $display("FIGURE line_latency_max %0d", latency_max);
    $display("FIGURE line_wait_max %0d", wait_max);
    $display("workload: %0d of %0d lines held by no credit, conflict or older line", counted_lines, sq_count);
    check_idle("workload");
  endtask

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // One-beat stores (E = 8, nf = 1, vl = 8, one line each) in an idle block, with the beat raised from six
  // cycles before its descriptor is taken to six cycles after. Every line is due by max(t, d) + 8, with t the
  // beat's and d the descriptor's acceptance.
  task automatic sweep_one_beat();
    int s;
    int n;
    int line_index;
    int due;
    int latency;
    int worst;
    string late;
    set_credits(1, 1);
    worst = 0;
    late = "";
    for (int offset = -6; offset <= 6; offset++) begin
      wait_cycles(6);
      hold_stimulus();
      s = add_store_at(random_base(64), 3, 1, 8, 0, 0, MASK_ONES);
      n = plan_beat_count - 1;
      line_index = sq_count;
      if (offset <= 0) begin
        beat_limit = plan_beat_count;
        wait_cycles(-offset);
        desc_limit = plan_desc_count;
      end else begin
        desc_limit = plan_desc_count;
        wait_cycles(offset);
        beat_limit = plan_beat_count;
      end
      wait_done(300, "one-beat sweep");
      release_stimulus();
      if (s >= sb_desc_count || st_sent[s] != 1) begin
        fail($sformatf("one-beat sweep: store %0d sent %0d lines, expected 1", s, (s < sb_desc_count) ? st_sent[s] : 0));
        continue;
      end
      if (plan_beat_offer[n] - st_desc_cycle[s] != offset)
        fail($sformatf("one-beat sweep: beat raised %0d cycles after its descriptor was taken, planned %0d",
                       plan_beat_offer[n] - st_desc_cycle[s], offset));
      due = bt_due[st_first_beat[s]];
      latency = sq_cycle[line_index] - due;
      $display("workload one-beat: beat raised at d%s, taken at d%s, line at max(t, d)%s", signed_text(offset),
               signed_text(bt_cycle[st_first_beat[s]] - st_desc_cycle[s]), signed_text(latency));
      if (latency > 8)
        late = {late, $sformatf(" %0d", offset)};
      if (latency > worst)
        worst = latency;
    end
    if (late != "")
      fail($sformatf("one-beat sweep: line later than max(t, d) + 8 for beats raised at offsets%s from d (worst max(t, d) + %0d)",
                     late, worst));
  endtask

  // Forty one-beat stores with rb_valid high throughout and every descriptor taken at least four cycles before
  // its beat is raised. The stream must take a beat every cycle and send every line by t + 8. STATUS is read in
  // every cycle, and the store table count must pass 8 without going above 16.
  task automatic stream_one_beat(int credit_delay);
    int first_store;
    int first_read;
    int reads;
    int table_max;
    int table_over;
    int residence [$];
    int first_beat;
    int first_line;
    int last;
    int waited;
    int stalls;
    int gaps;
    int window;
    int worst;
    int latency;
    bit running;
    set_credits(credit_delay, credit_delay);
    wait_cycles(6);
    hold_stimulus();
    first_store = plan_desc_count;
    first_beat = plan_beat_count;
    first_line = sq_count;
    for (int i = 0; i < 40; i++)
      void'(add_store_at(random_base(64), 3, 1, 8, 0, 0, MASK_ONES));
    last = plan_beat_count - 1;

    // STATUS reads back to back from the first descriptor until after the last completion
    reads = 120;
    first_read = rq_count;
    for (int i = 0; i < reads; i++)
      void'(reg_push(0, ADDR_STATUS, 0));

    // Descriptors get a head start, and the drive keeps each beat four cycles behind its descriptor
    beat_lead = 4;
    desc_limit = MAX_STORES;
    wait_cycles(8);
    beat_limit = MAX_BEATS;

    stalls = 0;
    gaps = 0;
    running = 0;
    waited = 0;
    while (beat_next <= last && waited < 600) begin
      @(sampled);
      waited++;
      if (running && !rb_valid)
        gaps++;
      else if (running && !rb_ready)
        stalls++;
      if (beat_next > first_beat)
        running = 1;
    end
    wait_done(600, "one-beat stream");
    reg_wait(first_read + reads - 1);
    beat_lead = -1;
    if (sb_beat_count <= last) begin
      fail($sformatf("one-beat stream, credits after %0d cycles: %0d of 40 beats taken", credit_delay,
                     sb_beat_count - first_beat));
      return;
    end

    window = bt_cycle[last] - bt_cycle[first_beat] + 1;
    worst = 0;
    for (int i = first_line; i < sq_count; i++) begin
      latency = sq_cycle[i] - bt_due[st_first_beat[sq_store[i]]];
      if (latency > worst)
        worst = latency;
    end
    $display("workload stream, credits after %0d cycles: 40 beats in %0d cycles (%0.3f a cycle), rb_ready low %0d, rb_valid low %0d, lines by t+%0d",
             credit_delay, window, 40.0 / window, stalls, gaps, worst);
    if (sq_count - first_line != 40)
      fail($sformatf("one-beat stream, credits after %0d cycles: %0d lines for 40 stores", credit_delay,
                     sq_count - first_line));
    if (gaps > 0)
      fail($sformatf("one-beat stream, credits after %0d cycles: rb_valid low in %0d cycles, as a descriptor was not taken four cycles ahead of its beat",
                     credit_delay, gaps));
    if (stalls > 0)
      fail($sformatf("one-beat stream, credits after %0d cycles: rb_ready low in %0d cycles, %0.3f beats a cycle",
                     credit_delay, stalls, 40.0 / window));
    if (worst > 8)
      fail($sformatf("one-beat stream, credits after %0d cycles: lines up to t + %0d", credit_delay, worst));

    // store table count and residence
    table_max = 0;
    table_over = 0;
    for (int i = first_read; i < first_read + reads; i++) begin
      if (int'(rq_rdata[i][12:8]) > table_max)
        table_max = int'(rq_rdata[i][12:8]);
      if (rq_rdata[i][12:8] > 5'd16)
        table_over++;
    end
    for (int s = first_store; s < first_store + 40; s++)
      if (s < sb_desc_count && st_cmp_cycle[s] >= 0)
        residence.push_back(st_cmp_cycle[s] - st_desc_cycle[s]);
    residence.sort();
    if (residence.size() != 40) begin
      fail($sformatf("one-beat stream, credits after %0d cycles: %0d of 40 stores completed", credit_delay,
                     residence.size()));
      return;
    end
    $display("MEASURE one-beat stream, credits after %0d cycles: store table count up to %0d (STATUS read in %0d cycles from cycle %0d), residence from descriptor to cmp_valid %0d cycles at most, %0d typical (median of 40, least %0d)",
             credit_delay, table_max, reads, rq_cycle[first_read], residence[39], residence[20], residence[0]);
    if (table_over > 0)
      fail($sformatf("one-beat stream, credits after %0d cycles: STATUS showed more than 16 stores in the table in %0d reads",
                     credit_delay, table_over));
    if (table_max <= 8)
      fail($sformatf("one-beat stream, credits after %0d cycles: store table count reached only %0d, not above 8",
                     credit_delay, table_max));
  endtask

  // Beats of a store against the passes of the bench's bank map. With beats offered back to back, beat n + 2
  // is taken in the cycle after beat n enters the decode, so the third beat to the last one are as many cycles
  // apart as all but the last three beats have passes.
  function automatic void check_passes(int s);
    int first;
    int last;
    int passes;
    first = st_first_beat[s];
    last = first + st[s].nbeats - 1;
    passes = 0;
    for (int n = first; n <= last - 3; n++)
      passes += bt_passes[n];
    $display("banks: E %0d nf %0d base %0d mod 8, map %0d %0d: %0d beats, %0d cycles, %0d passes", st[s].esize,
             st[s].nf, st[s].base % 8, st[s].skew, st[s].col0, st[s].nbeats, bt_cycle[last] - bt_cycle[first + 2],
             passes);
    if (bt_cycle[last] - bt_cycle[first + 2] != passes)
      fail($sformatf("store %0d (E %0d nf %0d base %0d mod 8) took beats 2 to %0d in %0d cycles, the bank map gives %0d",
                     s, st[s].esize, st[s].nf, st[s].base % 8, st[s].nbeats - 1,
                     bt_cycle[last] - bt_cycle[first + 2], passes));
  endfunction

  task automatic test_banks();
    int esize_code;
    int first;
    int second;
    int s;
    int skew;
    int col0;
    int base_low;
    int vstart;
    set_credits(1, 1);

    // One byte a word, so lane k reaches bank (k - vstart) mod 16 and slot f in beat 1. Each store is
    // repeated with inverted data to drive every bit of every lane both ways.
    for (int start = 0; start < 16; start++) begin
      first = plan_beat_count;
      void'(add_store_at(random_base(64), 0, 8, 128, start, 0, MASK_ONES));
      second = plan_beat_count;
      void'(add_store_at(random_base(64), 0, 8, 128, start, 0, MASK_ONES));
      for (int n = second; n < plan_beat_count; n++)
        plan_data[n] = ~plan_data[first + n - second];
    end
    wait_done(4000, "banks with one byte a word");

    // One active element in every word of a beat, from every word offset of F0. A lone byte that is never
    // written leaves the stale SRAM byte on the line, which can match by chance, so each store is repeated
    // with inverted data.
    for (int start = 0; start < 16; start++)
      for (int lane = 0; lane < 8; lane++) begin
        first = plan_beat_count;
        void'(add_store_at(random_base(64), 0, 1, 128, 8 * start, 1, MASK_ONES));
        second = plan_beat_count;
        void'(add_store_at(random_base(64), 0, 1, 128, 8 * start, 1, MASK_ONES));
        for (int n = first; n < second; n++) begin
          plan_mask[n] = 64'h0101_0101_0101_0101 << lane;
          plan_mask[n + second - first] = plan_mask[n];
          plan_data[n + second - first] = ~plan_data[n];
        end
      end
    wait_done(4000, "banks with one active byte a word");

    // Latency bound from here on. The short stores above keep all eight table entries busy, and a start that
    // waits for an entry is outside the bound.
    check_bound = 1;
    bank_seen = '0;
    counted_lines = 0;
    latency_max = 0;
    beat_gap_pct = 70;

    // every word offset of F0 in its line, which puts the following lines in every bank
    for (int offset = 0; offset < 8; offset++)
      void'(add_store_at((random_base(64) & ~longint'(63)) + 8 * offset, 3, 1, 32, 0, 0, MASK_ONES));
    wait_done(4000, "banks by word offset");

    for (int batch = 0; batch < 6 && (batch < 2 || bank_seen != '1); batch++) begin
      for (int i = 0; i < 16; i++) begin
        esize_code = $urandom_range(3);
        void'(add_store(esize_code, (i % 4 == 0) ? 1 : $urandom_range(8, 1),
                        $urandom_range(256 >> esize_code, 1), 0, 0, MASK_ONES));
      end
      wait_done(4000, "banks");
    end
    $display("banks: first-word banks seen %b over %0d counted lines, worst latency %0d", bank_seen, counted_lines,
             latency_max);
    if (bank_seen != '1)
      fail($sformatf("no counted line started in some bank: %b", bank_seen));

    // Read return from every bank at every line word position. With E = 8 and nf = 1, word w of a store sits
    // in bank w mod 16, so F0 at line word w0 starts line 1 in bank 8 - w0 and line 2 in bank 16 - w0. Clearing
    // the mask of the first p elements of lines 1 to 3 moves their first enabled word to position p.
    bank_seen = '0;
    bank_word_seen = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      bank_latency[bank] = 0;
    for (int w0 = 0; w0 < 8; w0++)
      for (int position = 0; position < 8; position++) begin
        first = plan_beat_count;
        s = add_store_at((random_base(64) & ~longint'(63)) + 8 * w0, 3, 1, 32, 0, 1, MASK_ONES);
        plan_address_data(s, first);
        for (int line = 1; line <= 3; line++)
          for (int e = 8 * line - w0; e < 8 * line - w0 + position; e++)
            plan_mask[first + e / 8][e % 8] = 1'b0;
      end
    wait_done(4000, "banks by bank and line word");
    for (int bank = 0; bank < NUM_BANKS; bank++)
      $display("banks: bank %2d, first enabled word at positions %b (7 to 0), worst counted latency %0d", bank,
               bank_word_seen[bank * 8 +: 8], bank_latency[bank]);
    if (bank_word_seen != '1)
      fail($sformatf("read return: some bank and line word position never held a line's first word: %h",
                     bank_word_seen));
    if (bank_seen != '1)
      fail($sformatf("read return: no counted line started in some bank: %b", bank_seen));

    // Lane 50 in the fifth row of bank 4
    // With E = 2 and nf = 8, these bases and vstart values put element 25 of some fields in bank 4 four rows
    // past the row of the beat's first word, while bank 4 also takes a word of a lower row in that beat. Each
    // store is repeated with inverted data.
    check_bound = 0;
    beat_gap_pct = 0;
    for (int pick = 0; pick < 8; pick++) begin
      base_low = 2 * (pick / 2);
      vstart = (pick % 2 == 0) ? 1 : (pick < 6) ? 25 : 9;
      first = plan_beat_count;
      s = add_store_at((random_base(64) & ~longint'(63)) + base_low, 1, 8, vstart + 40, vstart, 0, MASK_ONES);
      plan_address_data(s, first);
      second = plan_beat_count;
      void'(add_store_at((random_base(64) & ~longint'(63)) + base_low, 1, 8, vstart + 40, vstart, 0, MASK_ONES));
      for (int n = second; n < plan_beat_count; n++)
        plan_data[n] = ~plan_data[first + n - second];
    end
    wait_done(2000, "banks with lane 50 in the fifth row");

    // Every entry of the bank map table, one full register store at a time with its beats back to back
    for (int esize_code = 1; esize_code < 4; esize_code++)
      for (int nf = 1; nf <= 8; nf++)
        for (int base_low = 0; base_low < 8; base_low += 1 << esize_code) begin
          map_params(1 << esize_code, nf, base_low, skew, col0);
          if (skew == 0)
            continue;
          s = add_store_at((random_base(64) & ~longint'(63)) + base_low, esize_code, nf, 256 >> esize_code, 0, 0,
                           MASK_ONES);
          wait_done(1000, "banks by map entry");
          check_passes(s);
        end
    check_idle("banks");
  endtask

  // A store whose every line is sent, with a fault planned on one of them
  function automatic int fault_store(int esize_code, int nf, int vl, longint target_offset, longint trigger_offset,
                                     int delay, bit with_credit);
    int s;
    store_t r;
    s = add_store(esize_code, nf, vl, 0, 0, MASK_ONES);
    r = decode(plan_desc[s]);
    plan_fault(s, (target_offset < 0) ? r.l1 : r.l0 + target_offset,
               (trigger_offset < 0) ? r.l1 : r.l0 + trigger_offset, delay, with_credit);
    return s;
  endfunction

  task automatic test_faults();
    store_t r;
    int s;
    int esize_code;
    longint target;
    longint trigger;
    set_credits(14, 14);

    // first, middle and last line
    void'(fault_store(0, 4, 160, 0, 0, 2, 0));
    void'(fault_store(1, 2, 100, 3, 3, 1, 0));
    void'(add_store(2, 3, 30, 0, 0, MASK_ONES));
    void'(fault_store(3, 2, 24, -1, -1, 3, 0));
    wait_done(3000, "faults at first, middle and last line");

    // two faults, younger first
    s = add_store(0, 4, 200, 0, 0, MASK_ONES);
    r = decode(plan_desc[s]);
    plan_fault(s, r.l0 + 6, r.l0 + 6, 1, 0);
    plan_fault(s, r.l0 + 2, r.l0 + 6, 4, 0);

    // two faults, older first
    s = add_store(1, 4, 100, 0, 0, MASK_ONES);
    r = decode(plan_desc[s]);
    plan_fault(s, r.l0 + 1, r.l0 + 3, 3, 0);
    plan_fault(s, r.l0 + 3, r.l0 + 3, 5, 0);
    wait_done(3000, "two faults for one store");

    // younger fault first on every store table entry
    // The older fault comes three cycles after the younger one, so the entry must hold the recorded line
    // number itself rather than take it from the fault port.
    for (int i = 0; i < 16; i++) begin
      s = add_store(0, 1, 256, 0, 0, MASK_ONES);
      r = decode(plan_desc[s]);
      plan_fault(s, r.l0 + 3, r.l0 + 3, 1, 0);
      plan_fault(s, r.l0 + 1, r.l0 + 3, 4, 0);
    end
    wait_done(3000, "younger fault first on every table entry");

    // fault and credit of one line in the same cycle
    set_credits(3, 9);
    void'(fault_store(0, 3, 180, 4, 4, 0, 1));
    void'(fault_store(2, 1, 64, -1, -1, 0, 1));
    wait_done(3000, "fault with the credit");

    // fault while the next store drains
    set_credits(6, 6);
    void'(fault_store(3, 1, 32, -1, -1, 5, 0));
    void'(add_store(3, 4, 32, 0, 0, MASK_ONES));
    void'(fault_store(0, 1, 128, -1, -1, 2, 0));
    void'(add_store(1, 8, 100, 5, 0, MASK_ONES));
    wait_done(3000, "fault while the next store drains");

    // random faults
    set_credits(4, 12);
    for (int i = 0; i < 10; i++) begin
      esize_code = $urandom_range(3);
      s = add_store(esize_code, $urandom_range(8, 1), $urandom_range(256 >> esize_code, 8), 0, 0, MASK_ONES);
      r = decode(plan_desc[s]);
      target = r.l0 + $urandom_range(int'(r.l1 - r.l0));
      trigger = target + $urandom_range(3);
      if (trigger > r.l1)
        trigger = r.l1;
      if (i % 3 != 2)
        plan_fault(s, target, trigger, $urandom_range(3), 0);
    end
    wait_done(4000, "random faults");
    check_idle("faults");
  endtask

  task automatic test_credits();
    logic [31:0] status;
    int lines_before;
    int release_cycle;
    int long_store;
    int waited;
    set_credits(2, 2);

    // zero credits
    starve = 1;
    credit_allow = 0;
    void'(add_store(3, 2, 32, 0, 0, MASK_ONES));
    void'(add_store(0, 8, 256, 0, 0, MASK_ONES));
    wait_cycles(200);
    if (sq_count != CREDITS)
      fail($sformatf("%0d lines offered with no credit returned, expected %0d", sq_count, CREDITS));
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_008f, "credits used up");

    // one credit
    credit_allow = 1;
    wait_cycles(40);
    if (sq_count != CREDITS + 1)
      fail($sformatf("%0d lines offered after one credit, expected %0d", sq_count, CREDITS + 1));

    // a second credit at a sweep of offsets from the first, one of them in the cycle of the pick
    for (int gap = 1; gap <= 7; gap++) begin
      lines_before = sq_count;
      credit_allow = 1;
      release_cycle = cycle + 1;
      wait_cycles(gap);
      credit_allow = 1;
      wait_cycles(30);
      if (sq_count != lines_before + 2)
        fail($sformatf("credits %0d cycles apart: %0d lines offered, expected 2", gap, sq_count - lines_before));
      else if (sq_cycle[lines_before] < release_cycle + 2)
        fail($sformatf("line offered %0d cycles after the credit that let it go", sq_cycle[lines_before] -
                       release_cycle));
      reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000f, "credits after the sweep");
    end

    // starvation then release
    starve = 0;
    set_credits(1, 5);
    void'(add_store(2, 5, 60, 3, 0, MASK_ONES));
    wait_done(4000, "credits released");

    // a short starvation in mid traffic
    void'(add_store(1, 6, 128, 0, 0, MASK_ONES));
    void'(add_store(0, 7, 200, 0, 1, MASK_RANDOM));
    wait_cycles(30);
    starve = 1;
    credit_allow = 0;
    wait_cycles(60);
    starve = 0;
    wait_done(4000, "mid-traffic starvation");

    // Table full behind a drained store. Seven credits come back, enough for every line of the 14-line store
    // and the one-line store, and the rest are held until the six empty stores and the one-line store have
    // taken the other seven entries and passed through the drain.
    starve = 1;
    credit_allow = 0;
    lines_before = sq_count;
    long_store = add_store_at(random_base(64), 3, 8, 14, 0, 0, MASK_ONES);
    for (int i = 0; i < 6; i++)
      void'(add_store(3, 1, 0, 0, 0, MASK_ONES));
    void'(add_store_at(random_base(64), 3, 1, 1, 0, 0, MASK_ONES));
    waited = 0;
    while (sq_count < lines_before + CREDITS && waited < 400) begin
      @(sampled);
      waited++;
    end
    credit_allow = 7;
    waited = 0;
    while (sq_count < lines_before + 15 && waited < 400) begin
      @(sampled);
      waited++;
    end
    wait_cycles(40);
    if (sq_count != lines_before + 15 || st_sent[long_store] != 14)
      fail($sformatf("full table: %0d lines offered, %0d of them from the 14-line store, expected 15 and 14",
                     sq_count - lines_before, st_sent[long_store]));
    reg_expect(ADDR_STATUS, 32'h0000_0800, 32'h0000_1f8f, "STATUS with the table full and no credit");
    starve = 0;
    wait_done(1000, "full table behind a picked store");
    if (sq_count != lines_before + 15)
      fail($sformatf("full table: %0d lines offered in all, expected 15", sq_count - lines_before));

    excess_credit(0, 1);
    excess_credit(1, 12);
    excess_credit(0, 12);
    check_idle("credits");
  endtask

  // An excess credit while no sent line awaits one. With every credit home (picked = 0) it comes in the cycle
  // that lifts the pause. With picked = 1 it comes three cycles after that, while the first picks are still
  // inside the block and the count is below 8. Credits come back credit_delay cycles after their lines, and a
  // delay of 12 lets eight lines await them at once.
  task automatic excess_credit(bit picked, int credit_delay);
    string what;
    int s;
    int lift;
    int lift_index;
    int status_index;
    int error_index;
    int lines_at_credit;
    what = $sformatf("excess credit with %0s, credits after %0d cycles",
                     picked ? "picked lines inside" : "every credit home", credit_delay);
    starve = 0;
    set_credits(1, 1);
    reg_write(ADDR_ERROR, 32'h8);
    exp_err_credit = 0;
    reg_write(ADDR_CTRL, 32'h1);
    s = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
    wait_beats(600);
    wait_cycles(16);
    if (st_beats_done[s] != st[s].nbeats || st_sent[s] != 0)
      fail($sformatf("%s: %0d of %0d beats taken and %0d lines sent while paused", what, st_beats_done[s],
                     st[s].nbeats, st_sent[s]));
    reg_expect(ADDR_STATUS, 32'h8, 32'hf, {what, ": credits while paused"});

    awaiting_max = sq_count - sq_head;
    lift = cycle + 2;
    rq_hold_until = lift;
    lift_index = reg_push(1, ADDR_CTRL, 32'h0);
    set_credits(credit_delay, credit_delay);
    if (picked) begin
      while (cycle < lift + 2)
        @(sampled);
      credit_at = lift + 3;
      rq_hold_until = lift + 3;
      status_index = reg_push(0, ADDR_STATUS, 0);
    end else begin
      credit_at = lift;
    end
    wait_cycles(credit_at - cycle);
    lines_at_credit = st_sent[s];

    // The excess credit itself must set ERROR.credit, not a later credit that finds the count full
    rq_hold_until = credit_at + 8;
    error_index = reg_push(0, ADDR_ERROR, 0);
    wait_done(1500, what);
    reg_wait(error_index);

    if (rq_cycle[lift_index] != lift)
      fail($sformatf("%s: pause lifted in cycle %0d, planned %0d", what, rq_cycle[lift_index], lift));
    if (lines_at_credit != 0)
      fail($sformatf("%s: %0d lines already sent when the credit came", what, lines_at_credit));
    if (picked && (rq_cycle[status_index] != lift + 3 || rq_rdata[status_index][3:0] >= 4'd8))
      fail($sformatf("%s: STATUS read in cycle %0d shows %0d credits, expected fewer than 8 in cycle %0d", what,
                     rq_cycle[status_index], rq_rdata[status_index][3:0], lift + 3));
    if (!exp_err_credit)
      fail($sformatf("%s: the bench saw no excess credit", what));
    if (!rq_rdata[error_index][3])
      fail($sformatf("%s: ERROR reads %h in cycle %0d, 8 cycles after the credit", what, rq_rdata[error_index],
                     rq_cycle[error_index]));
    if (awaiting_max > CREDITS)
      fail($sformatf("%s: %0d lines awaited credits at once", what, awaiting_max));
    $display("credits: %s in cycle %0d, pause lifted in %0d, ERROR %h 8 cycles later, at most %0d lines awaiting credits, store %0s",
             what, credit_at, lift, rq_rdata[error_index], awaiting_max,
             (st_cmp_cycle[s] >= 0) ? "completed" : "not completed");
    reg_expect(ADDR_ERROR, 32'h8, 32'h8, {what, ": ERROR.credit"});
    credit_at = -10;
    set_credits(1, 1);
  endtask

  // Element masks from an eight-element pattern, inverted in the groups of eight elements that groups selects.
  // The ignored upper bits of a beat carry the inverse of its own bits, and later fields the inverse of field 0,
  // so a drain that takes the mask from either shows wrong bytes.
  function automatic void plan_group_masks(int s, int first, logic [7:0] pattern, logic [7:0] groups);
    store_t r;
    int per;
    int b;
    int e;
    r = decode(plan_desc[s]);
    per = 64 / r.esize;
    for (int n = first; n < first + r.nbeats; n++) begin
      b = r.b_lo + (n - first) / r.nf;
      for (int j = 0; j < 64; j++) begin
        e = b * per + j % per;
        plan_mask[n][j] = pattern[e % 8] ^ groups[(e / 8) % 8] ^ (j >= per);
      end
      if ((n - first) % r.nf != 0)
        plan_mask[n] = ~plan_mask[n];
    end
  endfunction

  // Completion of stores that send no line, each accepted in cycle d by an idle block with every credit home.
  // The misaligned store has one beat, raised with its descriptor, which the block takes and discards.
  task automatic completion_without_lines();
    string what [3];
    int bound [5];
    int s;
    int older;
    int beat;
    int d;
    int delay;
    int behind;
    int desc_gap;
    int beat_gap;
    what = '{"vl = 0", "vstart = vl = 8", "misaligned base (E = 8, base + 4), one beat"};
    // The interface gives no completion time for these stores, so the bounds are the cycles the block takes now
    bound = '{11, 11, 11, 15, 1};
    desc_gap = desc_gap_pct;
    beat_gap = beat_gap_pct;
    desc_gap_pct = 0;
    beat_gap_pct = 0;
    set_credits(1, 1);

    // alone in an idle block
    for (int c = 0; c < 3; c++) begin
      wait_done(300, "completion without lines, idle before");
      wait_cycles(8);
      hold_stimulus();
      beat = plan_beat_count;
      case (c)
        0: s = add_store_at(random_base(8), 3, 1, 0, 0, 0, MASK_ONES);
        1: s = add_store_at(random_base(8), 3, 1, 8, 8, 0, MASK_ONES);
        default: s = add_store_at(random_base(8) + 4, 3, 1, 8, 0, 0, MASK_ONES);
      endcase
      release_stimulus();
      wait_done(300, {"completion without lines, ", what[c]});
      if (s >= sb_desc_count || st_cmp_cycle[s] < 0)
        continue;
      d = st_desc_cycle[s];
      delay = st_cmp_cycle[s] - d;
      if (c == 2)
        $display("MEASURE completion without lines, %s: beat taken at d%s, cmp_valid at d%s, bound d+%0d", what[c],
                 signed_text(bt_cycle[beat] - d), signed_text(delay), bound[c]);
      else
        $display("MEASURE completion without lines, %s: cmp_valid at d%s, bound d+%0d", what[c], signed_text(delay),
                 bound[c]);
      if (delay > bound[c])
        fail($sformatf("completion without lines, %s: cmp_valid at d+%0d, later than d+%0d", what[c], delay,
                       bound[c]));
      if (st_sent[s] != 0)
        fail($sformatf("completion without lines, %s: %0d lines sent", what[c], st_sent[s]));
    end

    // vl = 0 right behind a one-beat store, whose credit comes back one cycle after its line
    wait_done(300, "completion without lines, idle before");
    wait_cycles(8);
    hold_stimulus();
    older = add_store_at(random_base(64), 3, 1, 8, 0, 0, MASK_ONES);
    s = add_store_at(random_base(8), 3, 1, 0, 0, 0, MASK_ONES);
    release_stimulus();
    wait_done(300, "completion without lines, vl = 0 behind a one-beat store");
    if (s < sb_desc_count && st_cmp_cycle[s] >= 0 && st_cmp_cycle[older] >= 0) begin
      d = st_desc_cycle[s];
      delay = st_cmp_cycle[s] - d;
      behind = st_cmp_cycle[s] - st_cmp_cycle[older];
      $display("MEASURE completion without lines, vl = 0 behind a one-beat store: descriptors at d%s and d, older line at d%s, its credit at d%s, its cmp_valid at d%s, vl = 0 cmp_valid at d%s (bound d+%0d) and %0d cycles after the older one (bound %0d)",
               signed_text(st_desc_cycle[older] - d), signed_text(sq_cycle[sq_count - 1] - d),
               signed_text(st_last_credit[older] - d), signed_text(st_cmp_cycle[older] - d), signed_text(delay),
               bound[3], behind, bound[4]);
      if (delay > bound[3])
        fail($sformatf("completion without lines, vl = 0 behind a one-beat store: cmp_valid at d+%0d, later than d+%0d",
                       delay, bound[3]));
      if (behind > bound[4])
        fail($sformatf("completion without lines, vl = 0 behind a one-beat store: cmp_valid %0d cycles after the older store's, bound %0d",
                       behind, bound[4]));
    end

    desc_gap_pct = desc_gap;
    beat_gap_pct = beat_gap;
  endtask

  task automatic test_masks();
    int s;
    int vlmax;
    int first;
    int beat;
    int nf;
    int vl;
    int vstart;
    longint line;
    bit flip;
    logic [7:0] pattern;
    logic [7:0] groups;
    logic [63:0] base_mask;
    store_t r;
    set_credits(1, 4);
    desc_gap_pct = 20;
    beat_gap_pct = 10;

    // 32- and 64-bit elements, masks by groups of eight
    for (int esize_code = 2; esize_code < 4; esize_code++) begin
      vlmax = 256 >> esize_code;

      // Eight stores with every element active go first and take the whole store table, so a mask bit that
      // the drain fails to write for the stores after them reads as set.
      for (int i = 0; i < 8; i++)
        void'(add_store(0, 1, 256, 0, 1, MASK_ONES));

      // Groups 2 and 6 inverted, so elements 8 to 15 differ from 16 to 23, 16 to 23 from 32 to 39 and 24 to 31
      // from 48 to 55. Each store is followed by its inverse, which clears every element in one of the two.
      groups = 8'h44;
      for (int i = 0; i < 8; i++) begin
        case (i / 2)
          0: nf = 1;
          1: nf = 3;
          2: nf = 8;
          default: nf = 2 + 3 * (i % 2);
        endcase
        vstart = (i < 6) ? 0 : (i == 6) ? vlmax / 16 + 1 : vlmax / 4 + 5;
        vl = (i < 6) ? vlmax : (i == 6) ? vlmax - 3 : vlmax * 3 / 4 - 1;
        pattern = (i % 2 == 0) ? 8'($urandom) : ~pattern;
        first = plan_beat_count;
        s = add_store(esize_code, nf, vl, vstart, 1, MASK_ONES);
        plan_group_masks(s, first, pattern, groups);

        // fault on the line of an active element past the middle
        if (i == 7) begin
          r = decode(plan_desc[s]);
          line = -1;
          for (int e = vl - 1; e >= (vstart + vl) / 2; e--)
            if (pattern[e % 8] ^ groups[e / 8 % 8])
              line = (r.base + longint'(e) * r.nf * r.esize) >> 6;
          if (line >= 0)
            plan_fault(s, line, line, 2, 0);
        end
      end
      wait_done(3000, "masks by element group");
    end

    // random masks on every size and field count
    for (int esize_code = 0; esize_code < 4; esize_code++)
      for (int nf = 1; nf <= 8; nf++) begin
        vlmax = 256 >> esize_code;
        void'(add_store(esize_code, nf, $urandom_range(vlmax, 1), $urandom_range(vlmax / 2), 1,
                        (nf % 2 == 0) ? MASK_PATCHY : MASK_RANDOM));
      end

    // vstart and vl edges
    void'(add_store(0, 3, 1, 0, 1, MASK_ONES));
    void'(add_store(1, 1, 128, 127, 0, MASK_ONES));
    void'(add_store(2, 8, 64, 0, 1, MASK_RANDOM));
    void'(add_store(3, 5, 32, 31, 1, MASK_ONES));
    void'(add_store(0, 2, 256, 255, 0, MASK_ONES));
    void'(add_store(0, 1, 65, 63, 0, MASK_ONES));
    void'(add_store(1, 4, 33, 31, 1, MASK_RANDOM));
    void'(add_store(3, 8, 9, 7, 0, MASK_ONES));
    void'(add_store(2, 2, 64, 0, 1, MASK_ZEROS));
    void'(add_store(0, 1, 0, 0, 0, MASK_ONES));
    void'(add_store(1, 2, 0, 7, 1, MASK_ONES));
    void'(add_store(2, 3, 10, 10, 0, MASK_ONES));
    void'(add_store(3, 4, 20, 30, 0, MASK_ONES));
    void'(add_store(0, 6, 200, 300, 0, MASK_ONES));
    void'(add_store(0, 2, 256, 0, 1, MASK_RANDOM));

    // misaligned bases and vl beyond VLMAX
    void'(add_store_at(random_base(8) + 4, 3, 2, 20, 3, 0, MASK_ONES));
    void'(add_store_at(random_base(4) + 2, 2, 3, 17, 0, 1, MASK_RANDOM));
    void'(add_store_at(random_base(2) + 1, 1, 1, 100, 50, 0, MASK_ONES));
    void'(add_store(2, 2, 100, 5, 0, MASK_ONES));
    void'(add_store(3, 1, 256, 0, 0, MASK_ONES));
    void'(add_store(1, 3, 200, 120, 1, MASK_RANDOM));
    void'(add_store(0, 4, 50, 0, 0, MASK_ONES));
    wait_done(6000, "mask and descriptor cases");

    // masks of eight stores held together while the drain is paused
    for (int esize_code = 0; esize_code < 4; esize_code++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        reg_write(ADDR_CTRL, 32'h1);
        for (int i = 0; i < 8; i++) begin
          first = plan_beat_count;
          s = add_store(esize_code, 2, 256 >> esize_code, i * (8 >> esize_code), 1, MASK_ONES);
          r = decode(plan_desc[s]);
          // field 0 masks flip every beat or every second beat, other fields carry the inverse
          base_mask = {$urandom, $urandom};
          for (int n = first; n < plan_beat_count; n++) begin
            beat = r.b_lo + (n - first) / r.nf;
            flip = ((pattern % 2 == 0) ? beat % 2 : beat / 2) != pattern / 2;
            plan_mask[n] = base_mask ^ {64{flip}};
            if (plan_field[n] != 3'd0)
              plan_mask[n] = ~plan_mask[n];
          end
        end
        wait_beats(1000);
        wait_cycles(8);
        reg_expect(ADDR_STATUS, 32'h0000_0800, 32'h0000_1f80, "STATUS with eight stores held while paused");
        reg_write(ADDR_CTRL, 32'h0);
        wait_done(2000, "masks held while paused");
      end

    // field and tag mismatches are taken at the walk's place
    s = plan_store(make_desc(random_base(2), 1, 3, 60, 0, 1, plan_desc_count % 64), MASK_RANDOM, CORRUPT_FIELD, 4);
    s = plan_store(make_desc(random_base(1), 0, 2, 100, 10, 0, plan_desc_count % 64), MASK_ONES, CORRUPT_TAG, 0);
    void'(add_store(3, 8, 32, 0, 1, MASK_RANDOM));
    wait_done(3000, "walk mismatches");
    completion_without_lines();
    check_idle("masks");
    reg_write(ADDR_ERROR, 32'h0000_0003);
    exp_err_walk = 0;
    exp_err_desc = 0;
    reg_expect(ADDR_ERROR, 32'h0, 32'h0000_000f, "ERROR after clearing walk and desc");
  endtask

  // Short and unaligned stores of every element size and field count, with F0 and F1 anywhere in a word, vstart
  // above 0, and a few elements or the top of the register. Every sixth store starts at the byte after the end
  // of the one before it, which for E below 8 is mostly inside the same word.
  task automatic test_unaligned();
    int s;
    int first;
    int vlmax;
    int offset;
    int vstart;
    int vl;
    bit vm;
    longint base;
    longint next_base;
    store_t r;
    set_credits(1, 3);
    desc_gap_pct = 10;
    beat_gap_pct = 10;
    for (int esize_code = 0; esize_code < 4; esize_code++)
      for (int nf = 1; nf <= 8; nf++) begin
        vlmax = 256 >> esize_code;
        for (int variant = 0; variant < 6; variant++) begin
          offset = ((variant * 23 + nf * 11 + 5) << esize_code) % 64;
          base = (random_base(64) & ~longint'(63)) + offset;
          vm = 0;
          case (variant)
            0: begin
              vstart = 0;
              vl = 1;
            end
            1: begin
              vstart = 1;
              vl = 2;
            end
            2: begin
              vstart = 2 + nf % 3;
              vl = vstart + 3;
            end
            3: begin
              vstart = 1 + (vlmax / 4 + 3 * nf) % (vlmax / 2);
              vl = vlmax - nf % 3;
              vm = 1;
            end
            4: begin
              vstart = vlmax - 3;
              vl = vlmax - 1;
            end
            default: begin
              base = next_base;
              vstart = 0;
              vl = 2;
            end
          endcase
          first = plan_beat_count;
          s = add_store_at(base, esize_code, nf, vl, vstart, vm, vm ? MASK_RANDOM : MASK_ONES);
          plan_address_data(s, first);
          r = decode(plan_desc[s]);
          next_base = r.base + longint'(r.vl) * r.nf * r.esize;

          // a fault in the middle of the long store, before the unaligned end
          if (variant == 3 && nf % 2 == 1 && r.l1 > r.l0 + 2)
            plan_fault(s, r.l0 + 1, r.l0 + 1, 1, 0);
        end
      end
    wait_done(8000, "unaligned stores");
    check_idle("unaligned");
  endtask

  task automatic test_ring();
    int s;
    int rows;
    int first;
    int esize_code;
    int faulted [4];
    store_t r;
    set_credits(1, 3);

    // a full ring behind starved credits
    starve = 1;
    credit_allow = 0;
    for (int i = 0; i < 6; i++)
      void'(add_store(3, 8, 32, 0, 0, MASK_ONES));
    wait_cycles(400);
    if (rb_ready && beat_next < plan_beat_count)
      fail("beats still taken with the ring full and no credit returned");
    starve = 0;
    wait_done(4000, "full ring");

    // short stores, faults and empty lines until the ring wraps twice
    rows = 0;
    for (int i = 0; i < 150; i++) begin
      case (i % 6)
        0: s = add_store($urandom_range(3), 1, 1 + $urandom_range(7), 0, 0, MASK_ONES);
        1: s = add_store($urandom_range(3), $urandom_range(8, 1), $urandom_range(40, 1), 0, 1, MASK_PATCHY);
        2: s = add_store(0, 1, $urandom_range(64, 1), $urandom_range(20), 1, MASK_ZEROS);
        3: s = add_store($urandom_range(3), 2, 0, 0, 0, MASK_ONES);
        4: s = add_store(1, $urandom_range(8, 1), $urandom_range(60, 10), 0, 0, MASK_ONES);
        default: s = add_store(2, 4, $urandom_range(64, 16), 0, 1, MASK_RANDOM);
      endcase
      r = decode(plan_desc[s]);
      if (r.kind == KIND_LINES)
        rows += int'((r.col0 + (r.f1 >> 3) - (r.f0 >> 3)) / NUM_BANKS) + 1;
      if (i % 6 == 4 && i % 12 == 4)
        plan_fault(s, r.l0 + 1, r.l0 + 1, 1, 0);
    end
    wait_done(12000, "ring wrap");
    $display("ring: %0d stores, at least %0d rows allocated after the full-ring phase", plan_desc_count, rows);
    if (rows < 128)
      fail($sformatf("only %0d rows used, the ring did not wrap twice", rows));

    // Faults in the middle of long stores while their later beats are still taken and written, each store
    // followed at once by an unaligned one that would show a word staged before the fault
    set_credits(1, 3);
    for (int i = 0; i < 4; i++) begin
      case (i)
        0: s = add_store_at(random_base(64), 0, 8, 256, 0, 0, MASK_ONES);
        1: s = add_store_at((random_base(64) & ~longint'(63)) + 6, 1, 5, 128, 0, 0, MASK_ONES);
        2: s = add_store_at(random_base(64) + 12, 2, 3, 64, 3, 0, MASK_ONES);
        default: s = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
      endcase
      r = decode(plan_desc[s]);
      plan_fault(s, r.l0 + 2, r.l0 + 2, 0, 0);
      faulted[i] = s;
      first = plan_beat_count;
      s = add_store_at((random_base(64) & ~longint'(63)) + (((37 + 16 * i) << (i % 4)) % 64), i % 4, 3 - i % 2, 20,
                       1, 0, MASK_ONES);
      plan_address_data(s, first);
    end
    wait_done(3000, "faults in mid store");
    for (int i = 0; i < 4; i++) begin
      s = faulted[i];
      if (st_events[s] == 0) begin
        fail($sformatf("mid-store fault: no fault taken for store %0d", s));
        continue;
      end
      $display("ring: store %0d (E %0d nf %0d) fault in cycle %0d, its last beat taken in cycle %0d, %0d of %0d lines sent",
               s, st[s].esize, st[s].nf, st_event_cycle[s][0], st_last_beat_cycle[s], st_sent[s],
               st[s].l1 - st[s].l0 + 1);
      if (st_last_beat_cycle[s] < st_event_cycle[s][0] - 3)
        fail($sformatf("mid-store fault: every beat of store %0d was written before its fault", s));
    end

    // two more wraps of the ring, with faults
    rows = 0;
    for (int i = 0; rows < 136 && i < 200; i++) begin
      esize_code = $urandom_range(3);
      s = add_store(esize_code, $urandom_range(8, 1), $urandom_range(256 >> esize_code, 1), $urandom_range(5),
                    i % 3 == 0, MASK_PATCHY);
      r = decode(plan_desc[s]);
      rows += plan_rows(s);
      if (i % 4 == 1 && r.kind == KIND_LINES && r.l1 > r.l0 + 1)
        plan_fault(s, r.l0 + 1, r.l0 + 1, $urandom_range(2), 0);
    end
    wait_done(8000, "two wraps after mid-store faults");
    $display("ring: %0d rows allocated after the mid-store faults", rows);

    // No row leaked: with credits withheld, stores of exactly 64 rows all start and a one-row store then waits
    starve = 1;
    credit_allow = 0;
    rows = 0;
    for (int i = 0; i < 4; i++) begin
      s = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
      rows += plan_rows(s);
    end
    if (rows != 64)
      fail($sformatf("ring fill: the filling stores take %0d rows, not 64", rows));
    first = plan_beat_count;
    void'(add_store_at(random_base(64), 3, 8, 1, 0, 0, MASK_ONES));
    wait_cycles(300);
    $display("ring fill: %0d beats of the 64 rows left, %0d of 8 of the one-row store taken",
             (beat_next < first) ? first - beat_next : 0, (beat_next > first) ? beat_next - first : 0);
    if (beat_next < first)
      fail($sformatf("ring fill: %0d beats of the stores of 64 rows not taken, so rows leaked", first - beat_next));
    if (beat_next >= plan_beat_count)
      fail("ring fill: a one-row store started with all 64 rows held");
    starve = 0;
    wait_done(3000, "ring fill released");
    wait_cycles(4);
    if (rb_ready || !desc_ready)
      fail($sformatf("ring: rb_ready %0d and desc_ready %0d with no store held", rb_ready, desc_ready));
    check_idle("ring");
  endtask

  task automatic test_regs();
    logic [31:0] data;
    int index [16];
    int lines_before;
    int paused_at;

    // reset values, back to back
    index[0] = reg_push(0, ADDR_ID, 0);
    index[1] = reg_push(0, ADDR_CTRL, 0);
    index[2] = reg_push(0, ADDR_STATUS, 0);
    index[3] = reg_push(0, ADDR_ERROR, 0);
    index[4] = reg_push(0, ADDR_LINES, 0);
    index[5] = reg_push(0, ADDR_STORES, 0);
    index[6] = reg_push(0, ADDR_FAULTS, 0);
    index[7] = reg_push(0, ADDR_BEATS, 0);
    index[8] = reg_push(0, 8'h01, 0);
    index[9] = reg_push(0, 8'h0B, 0);
    index[10] = reg_push(0, 8'h20, 0);
    index[11] = reg_push(0, 8'hFC, 0);
    reg_wait(index[11]);
    if (rq_rdata[index[0]] != ID_VALUE || rq_rdata[index[8]] != ID_VALUE)
      fail($sformatf("ID reads %h and %h", rq_rdata[index[0]], rq_rdata[index[8]]));
    if (rq_rdata[index[1]][0] != 0)
      fail("CTRL not 0 after reset");
    if (rq_rdata[index[2]][12:0] != STATUS_IDLE[12:0] || rq_rdata[index[9]][12:0] != STATUS_IDLE[12:0])
      fail($sformatf("STATUS reads %h and %h after reset", rq_rdata[index[2]], rq_rdata[index[9]]));
    for (int i = 3; i <= 7; i++)
      if (rq_rdata[index[i]] != 0)
        fail($sformatf("register %02h reads %h after reset", rq_addr[index[i]], rq_rdata[index[i]]));
    if (rq_rdata[index[10]] != 0 || rq_rdata[index[11]] != 0)
      fail("unmapped address reads nonzero");

    // writes to read-only and unmapped addresses
    index[0] = reg_push(1, ADDR_ID, '1);
    index[1] = reg_push(1, ADDR_STATUS, '1);
    index[2] = reg_push(1, ADDR_LINES, '1);
    index[3] = reg_push(1, ADDR_BEATS, '1);
    index[4] = reg_push(1, 8'h20, '1);
    index[5] = reg_push(1, 8'h80, '1);
    index[6] = reg_push(1, 8'hFC, '1);
    reg_wait(index[6]);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'h0000_1fff, "STATUS after a write");
    reg_expect(ADDR_LINES, 0, '1, "LINES after a write");
    reg_expect(ADDR_BEATS, 0, '1, "BEATS after a write");
    reg_expect(8'h20, 0, '1, "unmapped 20 after a write");
    reg_expect(8'h80, 0, '1, "unmapped 80 after a write");
    reg_expect(ADDR_CTRL, 0, 32'h1, "CTRL after unmapped writes");

    // CTRL read and write, low address bits ignored
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after writing 1");
    reg_write(8'h07, 32'h0);
    reg_expect(8'h06, 32'h0, 32'h1, "CTRL after writing 0 at 07");

    // pause during traffic
    set_credits(1, 2);
    void'(add_store(0, 8, 200, 0, 0, MASK_ONES));
    void'(add_store(3, 3, 32, 0, 1, MASK_RANDOM));
    void'(add_store(1, 2, 128, 0, 0, MASK_ONES));
    while (sq_count < 5)
      @(sampled);
    reg_write(ADDR_CTRL, 32'h1);
    paused_at = cycle;
    wait_cycles(10);
    lines_before = sq_count;
    wait_cycles(60);
    if (sq_count != lines_before)
      fail($sformatf("%0d lines offered while paused", sq_count - lines_before));
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0080, "STATUS idle bit while paused with stores held");
    reg_write(ADDR_CTRL, 32'h0);
    wait_done(5000, "traffic after pause");
    check_idle("pause");

    // ERROR.credit: a write-one-to-clear in a cycle of a new event keeps the bit
    credit_force = 30;
    exp_err_credit = 1;
    wait_cycles(12);
    index[0] = reg_push(1, ADDR_ERROR, 32'h8);
    index[1] = reg_push(0, ADDR_ERROR, 0);
    reg_wait(index[1]);
    if (!rq_rdata[index[1]][3])
      fail($sformatf("ERROR.credit cleared although set in the cycle of the clear (ERROR %h)", rq_rdata[index[1]]));
    wait_cycles(30);
    reg_expect(ADDR_ERROR, 32'h8, 32'hf, "ERROR.credit after extra credits");
    reg_write(ADDR_ERROR, 32'h8);
    exp_err_credit = 0;
    reg_expect(ADDR_ERROR, 32'h0, 32'hf, "ERROR.credit cleared");

    // ERROR.fault the same way
    flt_force_tag = 6'h3f;
    flt_force_line = 6'h15;
    flt_force = 30;
    wait_cycles(12);
    index[0] = reg_push(1, ADDR_ERROR, 32'h4);
    index[1] = reg_push(0, ADDR_ERROR, 0);
    reg_wait(index[1]);
    if (!rq_rdata[index[1]][2])
      fail($sformatf("ERROR.fault cleared although set in the cycle of the clear (ERROR %h)", rq_rdata[index[1]]));
    wait_cycles(30);
    reg_expect(ADDR_ERROR, 32'h4, 32'hf, "ERROR.fault after unknown faults");
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h4, 32'hf, "ERROR.fault after writing 0");
    reg_write(ADDR_ERROR, 32'h4);
    exp_err_fault = 0;

    // walk and desc, cleared one at a time
    void'(plan_store(make_desc(random_base(1), 0, 2, 64, 0, 0, plan_desc_count % 64), MASK_ONES, CORRUPT_FIELD, 1));
    void'(add_store_at(random_base(4) + 2, 2, 1, 16, 0, 0, MASK_ONES));
    wait_done(2000, "walk and desc errors");
    wait_cycles(4);
    reg_expect(ADDR_ERROR, 32'h3, 32'hf, "ERROR walk and desc");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h2, 32'hf, "ERROR after clearing walk");
    reg_write(ADDR_ERROR, 32'h2);
    exp_err_walk = 0;
    exp_err_desc = 0;

    // back-to-back reads during traffic
    void'(add_store(2, 6, 64, 0, 1, MASK_RANDOM));
    for (int i = 0; i < 40; i++)
      void'(reg_push(0, 8'(4 * (i % 10)), 0));
    wait_done(3000, "reads during traffic");
    check_idle("regs");
    status_while_held();
  endtask

  // STATUS in every cycle from the one after a descriptor is taken in an idle block, with the store's beats
  // held back for 20 cycles. The idle bit must stay clear until the store completes and be set again after.
  task automatic status_while_held();
    int s;
    int first;
    int reads;
    int issued;
    int done;
    int busy_idle;
    int first_busy_idle;
    int late_busy;
    int first_late_busy;
    int bad_fields;
    logic [31:0] status;
    reads = 120;
    set_credits(1, 1);
    wait_cycles(8);
    hold_stimulus();
    s = add_store_at(random_base(64), 3, 2, 32, 0, 0, MASK_ONES);
    first = rq_count;
    for (int i = 0; i < reads; i++)
      void'(reg_push(0, ADDR_STATUS, 0));
    issued = cycle + 1;
    rq_hold_until = issued + 1;
    desc_limit = plan_desc_count;
    wait_cycles(20);
    beat_limit = MAX_BEATS;
    wait_done(400, "STATUS while a store is held");
    reg_wait(first + reads - 1);
    release_stimulus();
    if (s >= sb_desc_count || st_cmp_cycle[s] < 0)
      return;
    if (st_desc_cycle[s] != issued)
      fail($sformatf("STATUS while held: descriptor taken in cycle %0d, offered in %0d", st_desc_cycle[s], issued));
    done = st_cmp_cycle[s];
    busy_idle = 0;
    late_busy = 0;
    bad_fields = 0;
    first_busy_idle = -1;
    first_late_busy = -1;
    for (int i = first; i < first + reads; i++) begin
      status = rq_rdata[i];
      if (status[6:4] > 3'd4 || status[12:8] > 5'd16 || status[31:13] != 0)
        bad_fields++;
      if (rq_cycle[i] > st_desc_cycle[s] && rq_cycle[i] < done && status[7]) begin
        busy_idle++;
        if (first_busy_idle < 0)
          first_busy_idle = i;
      end
      if (rq_cycle[i] >= done + 4 && !status[7]) begin
        late_busy++;
        if (first_late_busy < 0)
          first_late_busy = i;
      end
    end
    $display("regs: descriptor taken in cycle %0d, completion in %0d, STATUS read idle in %0d cycles before it",
             st_desc_cycle[s], done, busy_idle);
    if (busy_idle > 0)
      fail($sformatf("STATUS while held: idle set in %0d cycles with the store held, first d+%0d (%h)", busy_idle,
                     rq_cycle[first_busy_idle] - st_desc_cycle[s], rq_rdata[first_busy_idle]));
    if (late_busy > 0)
      fail($sformatf("STATUS while held: idle clear in %0d cycles from completion + 4, first at completion + %0d (%h)",
                     late_busy, rq_cycle[first_late_busy] - done, rq_rdata[first_late_busy]));
    if (rq_cycle[first + reads - 1] < done + 4)
      fail("STATUS while held: the reads ended before completion + 4");
    if (bad_fields > 0)
      fail($sformatf("STATUS while held: %0d reads with a field out of range", bad_fields));
  endtask

  task automatic test_reset();
    int burst;
    int index [4];
    int start;
    int waited;
    int owner;
    int quiet;
    int lines_before;
    set_credits(1, 3);

    // reset alone in mid traffic, two lines into a burst of eight
    for (int i = 0; i < 6; i++)
      void'(add_store(3, 8, 32, 0, 0, MASK_ONES));
    burst = 0;
    set_credits(1, 1);
    while (burst < 2 || sq_count < 10) begin
      @(sampled);
      burst = (last_offer == cycle) ? burst + 1 : 0;
    end
    index[0] = reg_push(0, ADDR_ID, 0);
    @(sampled);
    plan_clear();
    reset_request = 2;
    wait_cycles(3);
    index[0] = reg_push(0, ADDR_STATUS, 0);
    rq_hold_until = cycle + 2;
    index[1] = reg_push(0, ADDR_LINES, 0);
    index[2] = reg_push(0, ADDR_BEATS, 0);
    index[3] = reg_push(0, ADDR_ERROR, 0);
    reg_wait(index[3]);
    if (rq_ignored[index[0]] || rq_rdata[index[0]][12:0] != STATUS_IDLE[12:0])
      fail($sformatf("STATUS reads %h right after reset", rq_rdata[index[0]]));
    if (rq_rdata[index[1]] != 0 || rq_rdata[index[2]] != 0 || rq_rdata[index[3]] != 0)
      fail("counters or ERROR not cleared by reset");
    set_credits(1, 3);
    for (int i = 0; i < 6; i++)
      void'(add_store($urandom_range(3), $urandom_range(8, 1), $urandom_range(64, 8), 0, 1, MASK_RANDOM));
    wait_done(3000, "traffic after reset");
    check_idle("after the first reset");

    // attempts on every interface in the reset cycles and in R
    plan_clear();
    for (int i = 0; i < 4; i++)
      void'(add_store($urandom_range(3), $urandom_range(4, 1), $urandom_range(64, 8), 0, 0, MASK_ONES));
    reset_request = 2;
    credit_force = 3;
    flt_force = 3;
    flt_force_tag = 6'(0);
    flt_force_line = 6'(0);
    rq_hold_until = cycle + 1;
    start = cycle + 1;
    index[0] = reg_push(0, ADDR_ID, 0);
    index[1] = reg_push(1, ADDR_CTRL, 1);
    index[2] = reg_push(0, ADDR_ID, 0);
    index[3] = reg_push(0, ADDR_ID, 0);
    reg_wait(index[3]);
    if (!rq_ignored[index[0]] || !rq_ignored[index[1]] || !rq_ignored[index[2]])
      fail("register request in reset or in R was acknowledged");
    if (rq_ignored[index[3]] || rq_rdata[index[3]] != ID_VALUE)
      fail($sformatf("register read in R+1 (cycle %0d) not answered with ID", start + 3));
    if (sb_desc_count == 0 || st_desc_cycle[0] != start + 4)
      fail($sformatf("first descriptor after reset taken in cycle %0d, expected R+2 = %0d",
                     (sb_desc_count == 0) ? -1 : st_desc_cycle[0], start + 4));
    reg_expect(ADDR_CTRL, 0, 32'h1, "CTRL written in reset");

    // The first beat is due at d + 4 at the earliest, so it cannot have been taken by the reads above
    waited = 0;
    while (sb_beat_count == 0 && !all_done() && waited < 200) begin
      @(sampled);
      waited++;
    end
    owner = (sb_beat_count > 0) ? beat_owner(0) : -1;
    if (owner < 0)
      fail($sformatf("no beat taken in the %0d cycles after the descriptors of the second reset", waited));
    else if (bt_cycle[0] < st_desc_cycle[owner] + 4)
      fail($sformatf("first beat after reset taken in cycle %0d, before its descriptor of cycle %0d was prepared",
                     bt_cycle[0], st_desc_cycle[owner]));
    else
      $display("reset: first descriptor after the second reset taken at R+2 (cycle %0d), its first beat at d%s",
               st_desc_cycle[owner], signed_text(bt_cycle[0] - st_desc_cycle[owner]));
    wait_done(3000, "traffic after the second reset");
    check_idle("after attempts in reset and R");

    // attempts in R+1
    plan_clear();
    for (int i = 0; i < 4; i++)
      void'(add_store($urandom_range(3), $urandom_range(4, 1), $urandom_range(64, 8), 0, 1, MASK_RANDOM));
    reset_request = 2;
    start = cycle + 1;
    credit_at = start + 3;
    flt_at = start + 3;
    flt_force_tag = 6'(5);
    flt_force_line = 6'(9);
    rq_hold_until = start + 3;
    index[0] = reg_push(0, ADDR_ID, 0);
    wait_cycles(4);
    reg_wait(index[0]);
    if (rq_ignored[index[0]] || rq_rdata[index[0]] != ID_VALUE)
      fail("register read in R+1 not answered in R+2");
    wait_done(3000, "traffic after the third reset");
    check_idle("after attempts in R+1");
    credit_at = -10;
    flt_at = -10;

    // Transfers on every interface at the edge that first samples rst_n low. Eight lines of a store wait for
    // their credits and its last beat is held back, so the started store still expects a beat and both
    // readies are high and steady. In the first reset cycle a beat and a one-line descriptor of a new tag are
    // offered, the head line gets its credit and its fault, and a write sets CTRL.pause. The logic is still
    // running at that edge and takes them all, and the reset must then leave no trace of them.
    plan_clear();
    starve = 1;
    credit_allow = 0;
    lines_before = sq_count;
    void'(add_store(3, 4, 32, 0, 0, MASK_ONES));
    beat_limit = plan_beat_count - 1;
    waited = 0;
    quiet = 0;
    while ((sq_count < lines_before + CREDITS || beat_next < beat_limit || quiet < 4) && waited < 400) begin
      @(sampled);
      quiet = (rb_ready && desc_ready && !rb_valid && !desc_valid) ? quiet + 1 : 0;
      waited++;
    end
    if (quiet < 4)
      fail($sformatf("reset edge: %0d lines awaiting credits, readies not steady before the reset",
                     sq_count - lines_before));
    at_tag = 6'(plan_desc[0][77:72] + 6'd1);
    rq_hold_until = cycle + 1;
    index[0] = reg_push(0, ADDR_ID, 0);
    index[1] = reg_push(1, ADDR_CTRL, 1);
    @(sampled);
    plan_clear();
    start = cycle + 1;
    reset_request = 2;
    beat_at = start;
    desc_at = start;
    credit_at = start;
    flt_at = start;
    flt_force_tag = 6'(sq_tag[sq_head]);
    flt_force_line = 6'(sq_addr[sq_head]);
    edge_beat = 0;
    edge_desc = 0;
    wait_cycles(5);
    starve = 0;
    if (!edge_beat || !edge_desc)
      fail($sformatf("reset edge: beat %0staken, descriptor %0staken in the first reset cycle with both readies high before it",
                     edge_beat ? "" : "not ", edge_desc ? "" : "not "));
    if (rq_ignored[index[0]] || rq_rdata[index[0]] != ID_VALUE)
      fail($sformatf("reset edge: read of ID in the cycle before reset answered with %h", rq_rdata[index[0]]));
    if (!rq_ignored[index[1]])
      fail("reset edge: write to CTRL in the first reset cycle acknowledged");
    index[0] = reg_push(0, ADDR_STATUS, 0);
    index[1] = reg_push(0, ADDR_CTRL, 0);
    index[2] = reg_push(0, ADDR_ERROR, 0);
    index[3] = reg_push(0, ADDR_FAULTS, 0);
    reg_wait(index[3]);
    if (rq_rdata[index[0]][12:0] != STATUS_IDLE[12:0] || rq_rdata[index[1]][0] || rq_rdata[index[2]][3:0] != 0 ||
        rq_rdata[index[3]] != 0)
      fail($sformatf("reset edge: STATUS %h CTRL %h ERROR %h FAULTS %h after the reset", rq_rdata[index[0]],
                     rq_rdata[index[1]], rq_rdata[index[2]], rq_rdata[index[3]]));
    reg_expect(ADDR_BEATS, 0, '1, "BEATS after a beat at the reset edge");
    reg_expect(ADDR_LINES, 0, '1, "LINES after a beat at the reset edge");

    // A store of the edge descriptor's tag follows, so a beat or descriptor kept through the reset shows in its
    // lines or completion.
    set_credits(1, 3);
    void'(plan_store(make_desc(random_base(8), 3, 1, 8, 0, 0, int'(at_tag)), MASK_RANDOM, CORRUPT_NONE, -1));
    for (int i = 0; i < 3; i++)
      void'(add_store($urandom_range(3), $urandom_range(8, 1), $urandom_range(64, 1), $urandom_range(3), 1,
                      MASK_RANDOM));
    wait_done(3000, "traffic after a reset with transfers at its edge");
    check_idle("after transfers at the reset edge");
    beat_at = -10;
    desc_at = -10;
    credit_at = -10;
    flt_at = -10;
  endtask

  task automatic test_mixed();
    int s;
    int esize_code;
    int vlmax;
    int kind;
    store_t r;
    longint target;
    set_credits(1, 8);
    desc_gap_pct = 15;
    beat_gap_pct = 15;
    for (int i = 0; i < 90; i++) begin
      esize_code = $urandom_range(3);
      vlmax = 256 >> esize_code;
      kind = $urandom_range(9);
      case (kind)
        0: s = add_store(esize_code, $urandom_range(8, 1), 0, 0, 0, MASK_ONES);
        1: s = add_store_at(random_base(8) + 2, 3, $urandom_range(8, 1), $urandom_range(32, 1), 0, 1, MASK_RANDOM);
        2: s = add_store(esize_code, 1, $urandom_range(64 >> esize_code, 1), 0, 1, MASK_PATCHY);
        3: s = plan_store(make_desc(random_base(1 << esize_code), esize_code, $urandom_range(8, 1),
                                    $urandom_range(vlmax, 1), 0, 1, plan_desc_count % 64), MASK_RANDOM,
                          CORRUPT_TAG, 0);
        default: s = add_store(esize_code, $urandom_range(8, 1), $urandom_range(vlmax, 1),
                               $urandom_range(vlmax / 2), $urandom_range(1), MASK_RANDOM);
      endcase
      r = decode(plan_desc[s]);
      if (r.kind == KIND_LINES && $urandom_range(3) == 0) begin
        target = r.l0 + $urandom_range(int'(r.l1 - r.l0));
        plan_fault(s, target, target, $urandom_range(4), $urandom_range(3) == 0);
      end
    end

    // starvation, pauses and register reads while the stores run
    for (int step = 0; step < 12 && !all_done(); step++) begin
      wait_cycles($urandom_range(120, 40));
      case (step % 4)
        0: begin
          starve = 1;
          credit_allow = 0;
          wait_cycles($urandom_range(40, 5));
          starve = 0;
        end
        1: begin
          reg_write(ADDR_CTRL, 32'h1);
          wait_cycles($urandom_range(30, 2));
          reg_write(ADDR_CTRL, 32'h0);
        end
        default:
          for (int i = 0; i < 8; i++)
            void'(reg_push(0, 8'(4 * $urandom_range(9)), 0));
      endcase
    end
    wait_done(8000, "mixed traffic");
    check_idle("mixed");
  endtask

  task automatic test_model();
    int desc_count;
    set_credits(2, 2);
    for (int i = 0; i < MODEL_DESCS; i++)
      model_desc[i] = '0;
    for (int i = 0; i < MODEL_LINES; i++)
      model_line[i] = '0;
    for (int i = 0; i < MODEL_CMPS; i++)
      model_cmp[i] = '0;
    $readmemh("tests/cases/model_desc.hex", model_desc);
    $readmemh("tests/cases/model_lines.hex", model_line);
    $readmemh("tests/cases/model_cmp.hex", model_cmp);
    desc_count = -1;
    model_line_count = -1;
    model_cmp_count = -1;
    for (int i = MODEL_DESCS - 1; i >= 0; i--)
      if (model_desc[i] == '1)
        desc_count = i;
    for (int i = MODEL_LINES - 1; i >= 0; i--)
      if (model_line[i] == '1)
        model_line_count = i;
    for (int i = MODEL_CMPS - 1; i >= 0; i--)
      if (model_cmp[i] == '1)
        model_cmp_count = i;
    if (desc_count < 0 || model_line_count < 0 || model_cmp_count < 0) begin
      fail("model vectors missing or without their end marker");
      return;
    end
    $display("model: %0d descriptors, %0d lines, %0d completions", desc_count, model_line_count, model_cmp_count);
    model_mode = 1;
    for (int i = 0; i < desc_count; i++)
      void'(plan_store(model_desc[i], MASK_MODEL, CORRUPT_NONE, -1));
    wait_done(8000, "model vectors");
    if (model_line_next != model_line_count)
      fail($sformatf("%0d lines seen, the model expects %0d", model_line_next, model_line_count));
    if (model_cmp_next != model_cmp_count)
      fail($sformatf("%0d completions seen, the model expects %0d", model_cmp_next, model_cmp_count));
    check_idle("model");
  endtask

  // Rows of the ring that a planned store takes
  function automatic int plan_rows(int s);
    store_t r;
    r = decode(plan_desc[s]);
    if (r.kind != KIND_LINES)
      return 0;
    return int'((r.col0 + (r.f1 >> 3) - (r.f0 >> 3)) / NUM_BANKS) + 1;
  endfunction

  function automatic void show_rows(int s, string role, inout int row);
    $display("review ring: store %0d (%s) rows %0d..%0d", s, role, row % 64, (row + plan_rows(s) - 1) % 64);
    row += plan_rows(s);
  endfunction

  // Completion of a faulted store against the line named by one of its planned faults
  function automatic void expect_fault_cmp(int s, int plan, string what);
    int line_index;
    line_index = fp_line[plan];
    if (line_index < 0)
      fail($sformatf("%s: the faulting line of store %0d was never sent", what, s));
    else if (st_cmp_cycle[s] < 0)
      fail($sformatf("%s: store %0d did not complete", what, s));
    else if (st_cmp_fault[s] != 1 || st_cmp_elem[s] != sq_elem[line_index])
      fail($sformatf("%s: store %0d completed with fault %0d elem %0d, expected fault 1 elem %0d", what, s,
                     st_cmp_fault[s], st_cmp_elem[s], sq_elem[line_index]));
  endfunction

  task automatic wait_beats(int limit);
    int waited;
    waited = 0;
    while (beat_next < plan_beat_count && waited < limit) begin
      @(sampled);
      waited++;
    end
  endtask

  task automatic test_review();
    store_t r;
    store_t next_r;
    logic [31:0] status;
    int s;
    int row;
    int drained;
    int picked;
    int oldest;
    int short_store;
    int oldest_row;
    int short_row;
    int short_beat;
    int plan;
    int older_plan;
    int cmp_before;
    int next_store;
    int fault_cycle;
    int first_offer;
    int run_length;
    int window;
    int late;
    int first_beat;
    int expected_lines;
    int lowest;
    int highest;
    int waited;

    // writes beyond vl beside the oldest undrained store
    set_credits(1, 2);
    row = 0;
    drained = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
    show_rows(drained, "drained with credits", row);
    wait_done(2000, "review, first ring store");

    // Credits are withheld from here on. The eight lines of the next store use them all, so its rows are freed
    // and the store after it becomes the oldest one with lines left in the ring.
    starve = 1;
    credit_allow = 0;
    picked = add_store_at(random_base(64), 3, 8, 8, 0, 0, MASK_ONES);
    show_rows(picked, "every line picked, rows freed", row);
    oldest = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
    oldest_row = row;
    show_rows(oldest, "oldest undrained", row);
    s = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
    show_rows(s, "undrained", row);
    s = add_store_at(random_base(64), 3, 8, 32, 0, 0, MASK_ONES);
    show_rows(s, "undrained, wraps", row);
    s = add_store_at(random_base(64), 3, 8, 30, 0, 0, MASK_ONES);
    show_rows(s, "filler", row);
    short_beat = plan_beat_count;
    short_store = add_store_at(random_base(64), 3, 8, 1, 0, 0, MASK_ONES);
    short_row = row;
    show_rows(short_store, "vl 1", row);
    $display("review ring: %0d of 64 rows held, vl 1 store in row %0d, oldest undrained store from row %0d",
             row - oldest_row, short_row % 64, oldest_row % 64);

    wait_beats(800);
    wait_cycles(20);
    $display("review ring: cycle %0d, %0d of %0d beats of the vl 1 store taken, %0d lines sent, %0d of the oldest store",
             cycle, (beat_next > short_beat) ? beat_next - short_beat : 0, plan_beat_count - short_beat, sq_count,
             st_sent[oldest]);
    if (beat_next < plan_beat_count)
      $display("review ring: the vl 1 store was not started while credits were withheld");
    if (st_sent[oldest] != 0)
      $display("review ring: the oldest undrained store sent %0d lines before the release", st_sent[oldest]);

    starve = 0;
    wait_done(3000, "review, ring released");
    $display("review ring: oldest undrained store sent %0d of %0d lines after the release", st_sent[oldest],
             st[oldest].l1 - st[oldest].l0 + 1);
    reg_expect(ADDR_ERROR, 32'h0, 32'hf, "review ring ERROR");

    // fault with the last credit of a one-line store
    for (int delay = 1; delay <= 6; delay += 5) begin
      set_credits(delay, delay);
      cmp_before = n_cmp;
      s = fault_store(3, 1, 1, 0, 0, 0, 1);
      plan = fp_count - 1;
      wait_done(500, "review, fault with the last credit");
      wait_cycles(10);
      if (n_cmp != cmp_before + 1)
        fail($sformatf("fault with the last credit: %0d completions, expected 1", n_cmp - cmp_before));
      expect_fault_cmp(s, plan, "fault with the last credit");
      if (st_events[s] != 1 || st_event_cycle[s][0] != st_last_credit[s])
        fail($sformatf("fault with the last credit: fault and credit of store %0d not in one cycle", s));
      else if (st_cmp_cycle[s] >= 0 && st_cmp_cycle[s] < st_last_credit[s] + 2)
        fail($sformatf("fault with the last credit: store %0d completed %0d cycles after its credit", s,
                       st_cmp_cycle[s] - st_last_credit[s]));
      $display("review last credit: store %0d fault and credit in cycle %0d, completion %0d cycles later", s,
               st_last_credit[s], st_cmp_cycle[s] - st_last_credit[s]);
      reg_expect(ADDR_ERROR, 32'h0, 32'hf, "review ERROR after a fault with the last credit");
    end

    // fault window on lines leaving back to back
    set_credits(1, 1);
    reg_write(ADDR_CTRL, 32'h1);
    s = add_store(3, 8, 32, 0, 0, MASK_ONES);
    r = decode(plan_desc[s]);
    plan_fault(s, r.l0, r.l0, 1, 0);
    next_store = add_store(2, 4, 64, 0, 0, MASK_ONES);
    next_r = decode(plan_desc[next_store]);
    wait_beats(600);
    wait_cycles(16);
    reg_write(ADDR_CTRL, 32'h0);
    wait_done(1500, "review, fault window");
    if (st_events[s] == 0) begin
      fail($sformatf("fault window: no fault taken for store %0d", s));
    end else begin
      fault_cycle = st_event_cycle[s][0];
      first_offer = -1;
      run_length = 0;
      window = 0;
      late = 0;
      for (int i = 0; i < sq_count; i++) begin
        if (sq_store[i] != s)
          continue;
        if (first_offer < 0)
          first_offer = sq_cycle[i];
        if (sq_cycle[i] == first_offer + run_length)
          run_length++;
        if (sq_cycle[i] >= fault_cycle + 3)
          late++;
        else if (sq_cycle[i] >= fault_cycle)
          window++;
      end
      $display("review fault window: first line in cycle %0d, fault in %0d, %0d lines back to back, %0d in the window",
               first_offer, fault_cycle, run_length, window);
      if (late != 0)
        fail($sformatf("fault window: %0d lines of store %0d offered from cycle %0d on", late, s, fault_cycle + 3));
    end
    if (st_sent[next_store] != next_r.l1 - next_r.l0 + 1)
      fail($sformatf("fault window: next store sent %0d of %0d lines", st_sent[next_store],
                     next_r.l1 - next_r.l0 + 1));
    reg_expect(ADDR_STATUS, 32'h8, 32'hf, "review credits after the fault window");
    reg_expect(ADDR_ERROR, 32'h0, 32'hf, "review ERROR after the fault window");

    // two faults one cycle apart, younger first and then older first
    set_credits(2, 4);
    for (int order = 0; order < 2; order++) begin
      s = add_store(0, 4, 200, 0, 0, MASK_ONES);
      r = decode(plan_desc[s]);
      plan_fault(s, r.l0 + 2, r.l0 + 2, (order == 0) ? 1 : 2, 0);
      plan_fault(s, r.l0 + 1, r.l0 + 2, (order == 0) ? 2 : 1, 0);
      older_plan = fp_count - 1;
      wait_done(1500, "review, two faults");
      if (st_events[s] != 2 || st_event_cycle[s][1] != st_event_cycle[s][0] + 1)
        fail($sformatf("two faults: store %0d took %0d faults, not two in consecutive cycles", s, st_events[s]));
      expect_fault_cmp(s, older_plan, (order == 0) ? "two faults, younger first" : "two faults, older first");
      $display("review two faults: store %0d, line distances %0d and %0d in cycles %0d and %0d, cmp_elem %0d", s,
               st_event_dist[s][0], st_event_dist[s][1], st_event_cycle[s][0], st_event_cycle[s][1], st_cmp_elem[s]);
      reg_expect(ADDR_ERROR, 32'h0, 32'hf, "review ERROR after two faults");
    end

    // empty middle lines under credit pressure
    set_credits(16, 16);
    void'(add_store(3, 2, 32, 0, 0, MASK_ONES));
    first_beat = plan_beat_count;
    s = add_store_at(random_base(64), 1, 2, 128, 0, 1, MASK_ONES);
    r = decode(plan_desc[s]);
    for (int b = 1; b <= 2; b++)
      plan_mask[first_beat + (b - r.b_lo) * r.nf] = '0;
    expected_lines = int'(r.l1 - r.l0 + 1) - 4;
    first_beat = plan_beat_count;
    next_store = add_store_at(random_base(64), 0, 1, 256, 0, 1, MASK_ONES);
    next_r = decode(plan_desc[next_store]);
    for (int b = 1; b <= 2; b++)
      plan_mask[first_beat + b] = '0;
    void'(add_store(0, 3, 150, 0, 0, MASK_ONES));
    lowest = CREDITS;
    highest = 0;
    waited = 0;
    while (!all_done() && waited < 1500) begin
      reg_read(ADDR_STATUS, status);
      if (int'(status[3:0]) < lowest)
        lowest = int'(status[3:0]);
      if (int'(status[3:0]) > highest)
        highest = int'(status[3:0]);
      waited++;
    end
    wait_done(1500, "review, empty lines");
    $display("review empty lines: credits read between %0d and %0d, %0d and %0d lines sent", lowest, highest,
             st_sent[s], st_sent[next_store]);
    if (highest > CREDITS)
      fail($sformatf("empty lines: STATUS showed %0d credits", highest));
    if (st_sent[s] != expected_lines)
      fail($sformatf("empty lines: store %0d sent %0d lines, expected %0d", s, st_sent[s], expected_lines));
    if (st_sent[next_store] != int'(next_r.l1 - next_r.l0 + 1) - 2)
      fail($sformatf("empty lines: store %0d sent %0d lines, expected %0d", next_store, st_sent[next_store],
                     next_r.l1 - next_r.l0 - 1));
    reg_expect(ADDR_STATUS, 32'h8, 32'hf, "review credits after empty lines");
    reg_expect(ADDR_ERROR, 32'h0, 32'hf, "review ERROR after empty lines");
    check_idle("review");
  endtask

  // Main
  initial begin
    errors = 0;
    first_error = "";
    ended = 0;
    verbose = $test$plusargs("verbose");
    cycle_limit = 20000;
    rst_n = 1'b0;
    reset_request = 4;
    reset_low = 0;
    since_reset = -1;
    rb_valid = 1'b0;
    rb_data = '0;
    rb_emask = '0;
    rb_field = '0;
    rb_tag = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    ln_credit = 1'b0;
    flt_valid = 1'b0;
    flt_tag = '0;
    flt_line = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    plan_clear();
    desc_gap_pct = 0;
    beat_gap_pct = 0;
    beat_lead = -1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    starve = 0;
    credit_allow = 0;
    credit_force = 0;
    credit_at = -10;
    flt_force = 0;
    flt_at = -10;
    beat_at = -10;
    desc_at = -10;
    at_tag = '0;
    edge_beat = 0;
    edge_desc = 0;
    flt_force_tag = '0;
    flt_force_line = '0;
    rq_count = 0;
    rq_next = 0;
    rq_hold_until = 0;
    rq_on_pins = -1;
    fault_on_pins = -1;
    pause_count = 0;
    ctrl_pause = 0;
    need_cycles = 0.0;
    pass_cycles = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    latency_max = 0;
    wait_max = 0;
    awaiting_max = 0;
    counted_lines = 0;
    check_bound = 0;
    bank_seen = '0;
    bank_word_seen = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      bank_latency[bank] = 0;
    model_mode = 0;
    model_line_next = 0;
    model_cmp_next = 0;
    model_line_count = 0;
    model_cmp_count = 0;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      offered_by[i] = 0;
      credited_by[i] = 0;
    end
    sb_clear();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    wait_cycles(8);
    case (test_name)
      "workload": test_workload();
      "banks":    test_banks();
      "faults":   test_faults();
      "credits":  test_credits();
      "masks":    test_masks();
      "ring":     test_ring();
      "unaligned": test_unaligned();
      "regs":     test_regs();
      "reset":    test_reset();
      "model":    test_model();
      "mixed":    test_mixed();
      "review":   test_review();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // Time watchdog, in case the clock or the sampling stops
  initial begin
    #(200_000.0);
    $display("BENCH FAIL watchdog: simulation time ran out");
    $error("time watchdog");
    $finish;
  end

endmodule
