// The sequencer turns descriptors and register beats into bank writes.
// Descriptors are prepared in two stages and started towards the line drain
// with their rows of the ring. Each beat is then matched to its place in the
// walk, decoded lane by lane in D1 and written in one or more passes from D2,
// where every bank takes the lowest waiting word.

module ssi_sequencer
  import ssi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset,
  input  logic scan_en,

  // Register beats
  input  logic rb_valid,
  output logic rb_ready,
  input  logic [LANES*8-1:0] rb_data,
  input  logic [LANES-1:0] rb_emask,
  input  logic [2:0] rb_field,
  input  logic [5:0] rb_tag,

  // Descriptors
  input  logic desc_valid,
  output logic desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // The reserved bits 127:78 are ignored.
  input  logic [127:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Store start
  output logic st_valid,
  input  logic st_ready,
  input  logic [SI-1:0] st_index,
  output logic [47:0] st_base,
  output logic [2:0] st_nf_m1,
  output logic [1:0] st_esize,
  output logic [8:0] st_vl,
  output logic [8:0] st_vstart,
  output logic st_vm,
  output logic [5:0] st_tag,
  output logic st_error,
  output logic [41:0] st_line0,
  output logic [5:0] st_lines,
  output logic [2:0] st_word0,
  output logic [BW-1:0] st_skew,
  output logic [BW-1:0] st_col0,
  output logic [5:0] st_row0,
  output logic [4:0] st_rows,

  // Mask of field 0 beats
  output logic mask_valid,
  output logic [SI-1:0] mask_index,
  output logic [5:0] mask_beat,
  output logic [LANES-1:0] mask_bits,

  // Finished lines
  output logic fin_valid,
  output logic [SI-1:0] fin_index,
  output logic [5:0] fin_lines,
  output logic fin_last,

  // Rows returned by the drain
  input  logic row_free_valid,
  input  logic [4:0] row_free_count,

  // Pass register, per-lane buses indexed [lane], lane phases [lane % 8] and
  // per-bank buses [bank]
  output logic [LANES-1:0][7:0] lane_data,
  output logic [LANES-1:0] lane_go,
  output logic [LANES-1:0][BANK_BITS-1:0] lane_bank,
  output logic [7:0][7:0] phase_slot,
  output logic [NUM_BANKS-1:0] bank_en,
  output logic [NUM_BANKS-1:0][5:0] bank_row,

  // Status and events
  output logic [2:0] desc_count,
  output logic holding,
  output logic ev_walk,
  output logic ev_desc,
  output logic ev_beat
);

  localparam int QW = $clog2(DESC_DEPTH);
  localparam logic [7:0] NB8 = 8'(NUM_BANKS);
  localparam logic [10:0] NB11 = 11'(NUM_BANKS);

  // Word numbers of a beat are biased by eight rows to keep them positive.
  localparam logic [10:0] WORD_BIAS = 11'(8 * NUM_BANKS);

  // A beat starts in the first NUM_BANKS words and its last lane lies at most
  // 504 bytes further, so its lanes fall in this many rows (5 for 16 banks).
  localparam int ROW_SPAN = (NUM_BANKS + 62) / NUM_BANKS + 1;

  typedef struct packed {
    logic [5:0] tag;
    logic vm;
    logic [8:0] vstart;
    logic [8:0] vl;
    logic [1:0] esize;
    logic [2:0] nf_m1;
    logic [47:0] base;
  } queued_t;

  // Per-beat values of the walk
  typedef struct packed {
    logic [BANK_BITS+2:0] position;
    logic [5:0] row;
    logic [BANK_BITS-1:0] skew;
    logic [6:0] low;
    logic [6:0] high;
    logic [5:0] fin_lines;
    logic fin_send;
    logic last;
    logic any;
    logic [5:0] word_low;
    logic [5:0] word_high;
  } beat_t;

  // The drain takes the line address from line0, and the low bits of the base
  // are the first beat's byte position.
  typedef struct packed {
    logic [2:0] nf_m1;
    logic [1:0] esize;
    logic [8:0] vl;
    logic [8:0] vstart;
    logic vm;
    logic [5:0] tag;
    logic error;
    logic [41:0] line0;
    logic [5:0] lines;
    logic [2:0] word0;
    logic [SKEW_BITS-1:0] skew;
    logic [COL_BITS-1:0] col0;
    logic [4:0] rows;
    logic has_beats;
    logic [10:0] word_shift;
    logic [5:0] line_skip;
    logic [1:0] beat_first;
    logic [1:0] beat_last;
    logic [8:0] low_span;
    logic [8:0] last_span;
    logic [6:0] last_high;
    beat_t first;
  } store_t;

  // Position of a lane's byte from the beat's first byte. The lane is a
  // constant, so each size costs a small constant multiplier.
  function automatic logic [8:0] lane_offset(input int lane, input logic [1:0] esize, input logic [3:0] nf);
    logic [8:0] offset;
    case (esize)
      2'd0: offset = 9'(lane) * 9'(nf);
      2'd1: offset = 9'((lane >> 1) << 1) * 9'(nf) + 9'(lane % 2);
      2'd2: offset = 9'((lane >> 2) << 2) * 9'(nf) + 9'(lane % 4);
      default: offset = 9'((lane >> 3) << 3) * 9'(nf) + 9'(lane % 8);
    endcase
    return offset;
  endfunction

  // Lowest set row of each bank, one-hot
  function automatic logic [NUM_BANKS-1:0][ROW_SPAN-1:0] lowest_rows(
    input logic [NUM_BANKS-1:0][ROW_SPAN-1:0] rows
  );
    logic [NUM_BANKS-1:0][ROW_SPAN-1:0] lowest;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic below;
      below = 1'b0;
      for (int row = 0; row < ROW_SPAN; row++) begin
        lowest[bank][row] = rows[bank][row] & !below;
        below = below | rows[bank][row];
      end
    end
    return lowest;
  endfunction

  // Rows that a lane's word can reach from the beat's first row. Lane 0 holds
  // the beat's first byte, which is in row 0.
  function automatic int lane_rows(input int lane);
    int rows;
    if (lane == 0) begin
      return 1;
    end
    rows = 2;
    for (int mode = 0; mode < 32; mode++) begin
      int offset_row;
      offset_row = int'(lane_offset(lane, 2'(mode / 8), 4'(mode % 8 + 1))) / 8 / NUM_BANKS;
      if (offset_row + 2 > rows) begin
        rows = offset_row + 2;
      end
    end
    return rows > ROW_SPAN ? ROW_SPAN : rows;
  endfunction

  // Lane offsets by mode. Bit m of a table is one offset bit of a lane for
  // mode m ({esize, nf_m1}), and the entries of a lane are its byte, column
  // and row parts. Every table that varies with the mode gets one flop, which
  // all lanes with that table share, and a table equal to a bit of
  // walk_esize or walk_nf_m1 uses that bit. Synthesis would merge equal flops
  // anyway, and the rtl check could not pair them.
  localparam int OFFSET_BITS = 3 + BW + 3;
  localparam int OFFSET_ENTRIES = LANES * OFFSET_BITS;
  localparam int SLOT_ZERO = OFFSET_ENTRIES;
  localparam int SLOT_ONE = OFFSET_ENTRIES + 1;
  localparam int SLOT_MODE = OFFSET_ENTRIES + 2;
  localparam int MODE_BITS = 2 + 3;

  // Tables of {walk_nf_m1, walk_esize}
  function automatic logic [MODE_BITS-1:0][31:0] mode_tables();
    logic [MODE_BITS-1:0][31:0] tables;
    for (int mode = 0; mode < 32; mode++) begin
      logic [MODE_BITS-1:0] bits;
      bits = {3'(mode % 8), 2'(mode / 8)};
      for (int index = 0; index < MODE_BITS; index++) begin
        tables[index][mode] = bits[index];
      end
    end
    return tables;
  endfunction

  localparam logic [MODE_BITS-1:0][31:0] MODE_TABLES = mode_tables();

  typedef logic [OFFSET_ENTRIES-1:0][31:0] offset_tables_t;
  typedef logic [OFFSET_ENTRIES-1:0][15:0] offset_slots_t;

  function automatic offset_tables_t offset_tables();
    offset_tables_t tables;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int mode = 0; mode < 32; mode++) begin
        logic [8:0] offset;
        logic [OFFSET_BITS-1:0] parts;
        offset = lane_offset(lane, 2'(mode / 8), 4'(mode % 8 + 1));
        parts = {3'(offset[8:3] / 6'(NUM_BANKS)), BW'(offset[8:3] % 6'(NUM_BANKS)), offset[2:0]};
        for (int part = 0; part < OFFSET_BITS; part++) begin
          tables[lane * OFFSET_BITS + part][mode] = parts[part];
        end
      end
    end
    return tables;
  endfunction

  localparam offset_tables_t OFFSET_TABLES = offset_tables();

  function automatic offset_slots_t offset_slots();
    offset_slots_t slots;
    logic [31:0] flop_table [OFFSET_ENTRIES];
    int flops;
    flops = 0;
    for (int entry = 0; entry < OFFSET_ENTRIES; entry++) begin
      logic [31:0] table_bits;
      table_bits = OFFSET_TABLES[entry];
      if (table_bits == '0) begin
        slots[entry] = 16'(SLOT_ZERO);
      end else if (table_bits == '1) begin
        slots[entry] = 16'(SLOT_ONE);
      end else begin
        slots[entry] = 16'(flops);
        for (int flop = 0; flop < flops; flop++) begin
          if (flop_table[flop] == table_bits) begin
            slots[entry] = 16'(flop);
          end
        end
        for (int index = 0; index < MODE_BITS; index++) begin
          if (MODE_TABLES[index] == table_bits) begin
            slots[entry] = 16'(SLOT_MODE + index);
          end
        end
        if (slots[entry] == 16'(flops)) begin
          flop_table[flops] = table_bits;
          flops++;
        end
      end
    end
    return slots;
  endfunction

  localparam offset_slots_t OFFSET_SLOTS = offset_slots();

  function automatic int offset_flops();
    int flops;
    flops = 0;
    for (int entry = 0; entry < OFFSET_ENTRIES; entry++) begin
      if (int'(OFFSET_SLOTS[entry]) < SLOT_ZERO && int'(OFFSET_SLOTS[entry]) + 1 > flops) begin
        flops = int'(OFFSET_SLOTS[entry]) + 1;
      end
    end
    return flops;
  endfunction

  localparam int OFFSET_FLOPS = offset_flops();

  function automatic logic [OFFSET_FLOPS-1:0][31:0] flop_tables();
    logic [OFFSET_FLOPS-1:0][31:0] tables;
    tables = '0;
    for (int entry = 0; entry < OFFSET_ENTRIES; entry++) begin
      if (int'(OFFSET_SLOTS[entry]) < SLOT_ZERO) begin
        tables[OFFSET_SLOTS[entry]] = OFFSET_TABLES[entry];
      end
    end
    return tables;
  endfunction

  localparam logic [OFFSET_FLOPS-1:0][31:0] FLOP_TABLES = flop_tables();

  // Words that hold an element of a full beat, counted from the beat's first
  // word, when the elements are more than eight bytes apart
  function automatic logic [63:0] sparse_words(input int esize, input int nf, input int first_byte);
    logic [63:0] words;
    words = '0;
    for (int element = 0; element < (64 >> esize); element++) begin
      words[(first_byte + element * (nf << esize)) / 8] = 1'b1;
    end
    return words;
  endfunction

  // Words 1 to 63 of a full beat that hold an element, counted from the
  // beat's first word. Elements at most eight bytes apart touch every word
  // between the first and the last, and word 0 is always touched.
  function automatic logic [63:1] touched_words(input logic [31:0] mode, input logic [2:0] byte_low);
    logic dense;
    logic [63:0] touched;
    dense = 1'b1;
    touched = '0;
    for (int index = 0; index < 32; index++) begin
      if ((index % 8 + 1) << (index / 8) > 8) begin
        dense = dense & !mode[index];
        for (int first = 0; first < 8; first += 1 << (index / 8)) begin
          touched = touched | ({64{mode[index] && byte_low == 3'(first)}} &
                               sparse_words(index / 8, index % 8 + 1, first));
        end
      end
    end
    return touched[63:1] | {63{dense}};
  endfunction

  // Element of the beat held by a lane
  function automatic logic [5:0] lane_element(input int lane, input logic [1:0] esize);
    logic [5:0] element;
    case (esize)
      2'd0: element = 6'(lane);
      2'd1: element = 6'(lane >> 1);
      2'd2: element = 6'(lane >> 2);
      default: element = 6'(lane >> 3);
    endcase
    return element;
  endfunction

  // Bytes from element 0 of a full beat to its last element
  function automatic logic [8:0] full_span(input logic [1:0] esize, input logic [3:0] nf);
    return 9'((10'd64 - (10'd1 << esize)) * 10'(nf));
  endfunction

  // Bank of the beat's first column in each row, one-hot
  function automatic logic [ROW_SPAN-1:0][NUM_BANKS-1:0] row_banks(
    input logic [BANK_BITS-1:0] column,
    input logic [BANK_BITS-1:0] skew,
    input logic [SKEW_BITS-1:0] step
  );
    logic [ROW_SPAN-1:0][NUM_BANKS-1:0] banks;
    for (int row = 0; row < ROW_SPAN; row++) begin
      logic [BW-1:0] bank;
      bank = BW'((8'(column) + 8'(skew) + 8'(step) * 8'(row)) % NB8);
      for (int index = 0; index < NUM_BANKS; index++) begin
        banks[row][index] = bank == BW'(index);
      end
    end
    return banks;
  endfunction

  // Values of beat (b, f) of a store
  function automatic beat_t beat_setup(
    input logic [1:0] beat,
    input logic [2:0] field,
    input logic [1:0] esize,
    input logic [2:0] nf_m1,
    input logic [2:0] base_low,
    input logic [10:0] word_shift,
    input logic [BW-1:0] skew,
    input logic [8:0] vstart,
    input logic [8:0] vl,
    input logic [5:0] lines,
    input logic [5:0] line_skip,
    input logic [1:0] beat_last
  );
    beat_t setup;
    logic [3:0] nf;
    logic [5:0] field_bytes;
    logic [10:0] word;
    logic [7:0] row_offset;
    logic [7:0] row_skew;
    logic [8:0] element;
    logic [8:0] low;
    logic [8:0] high;
    logic [6:0] lines_done;

    nf = {1'b0, nf_m1} + 4'd1;
    field_bytes = {3'b000, base_low} + (6'(field) << esize);

    // First word and its bank step
    word = 11'({3'b000, 6'(beat) * 6'(nf), 3'b000}) + 11'(field_bytes[5:3]) + word_shift + WORD_BIAS;
    row_offset = 8'(word / NB11);
    setup.position = {BANK_BITS'(word % NB11), field_bytes[2:0]};
    setup.row = 6'(row_offset - 8'd8);
    row_skew = (row_offset + NB8 - 8'd8) % NB8;
    setup.skew = BANK_BITS'((16'(skew) * 16'(row_skew)) % 16'(NUM_BANKS));

    // Active element range within the beat
    element = 9'(beat) << (3'd6 - 3'(esize));
    low = vstart > element ? vstart - element : 9'd0;
    high = vl > element ? vl - element : 9'd0;
    setup.low = low > 9'd64 ? 7'd64 : 7'(low);
    setup.high = high > 9'd64 ? 7'd64 : 7'(high);

    // Lines finished after the last field of this beat index
    lines_done = 7'(({5'b00000, beat} + 7'd1) * 7'(nf)) - {1'b0, line_skip};
    setup.last = beat == beat_last && field == nf_m1;
    setup.fin_send = field == nf_m1;
    if (setup.last || (!lines_done[6] && lines_done[5:0] > lines)) begin
      setup.fin_lines = lines;
    end else if (lines_done[6]) begin
      setup.fin_lines = 6'd0;
    end else begin
      setup.fin_lines = lines_done[5:0];
    end
    return setup;
  endfunction

  // Descriptor queue

  queued_t queue [DESC_DEPTH];
  logic [QW-1:0] queue_write;
  logic [QW-1:0] queue_read;
  logic [2:0] queue_used;
  logic desc_ready_q;
  logic desc_push;
  logic queue_pop;
  logic st_handshake;
  queued_t desc_in;

  assign desc_in = queued_t'(desc_data[77:0]);
  assign desc_ready = desc_ready_q;
  assign desc_push = desc_valid & desc_ready_q;
  assign desc_count = queue_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      queue_write <= queue_write + QW'(desc_push);
      queue_read <= queue_read + QW'(queue_pop);
      queue_used <= queue_used + 3'(desc_push) - 3'(queue_pop);
    end
  end

  // The ready register clears straight from the pin, so it is low at every
  // edge at which the queue is in reset. A push at the edge where rst_n is
  // first low is taken and then cleared by the registered reset.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      desc_ready_q <= 1'b0;
    end else begin
      // Only the queue limits descriptors, so the two preparation stages and the
      // start entries keep one-beat stores at one per cycle.
      desc_ready_q <= queue_used + 3'(desc_push) - 3'(queue_pop) < 3'(DESC_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      queue[queue_write] <= desc_in;
    end
  end

  // Preparation stage A

  logic a_valid;
  logic a_move;
  queued_t a_desc;
  logic a_empty;
  logic a_error;
  logic [14:0] a_first_offset;
  logic [11:0] a_last_offset;
  map_t a_map;

  queued_t head;
  logic [11:0] head_first_elements;
  logic [11:0] head_last_elements;
  logic head_over;
  logic [8:0] head_vl;
  queued_t head_clamped;
  logic [2:0] head_align;
  logic head_empty;

  assign queue_pop = queue_used != 3'd0 && (!a_valid || a_move);

  always_comb begin
    head = queue[queue_read];
    case (head.esize)
      2'd0: head_over = head.vl > 9'd256;
      2'd1: head_over = head.vl > 9'd128;
      2'd2: head_over = head.vl > 9'd64;
      default: head_over = head.vl > 9'd32;
    endcase
    head_vl = head_over ? 9'd256 >> head.esize : head.vl;

    // Offsets are counted in elements times nf and shifted by the size after.
    head_first_elements = 12'(head.vstart) * 12'(head.nf_m1) + 12'(head.vstart);
    head_last_elements = 12'(head.vl) * 12'(head.nf_m1) + 12'(head.vl);
    head_align = 3'((4'd1 << head.esize) - 4'd1);
    head_empty = head.vl <= head.vstart;
    head_clamped = head;
    head_clamped.vl = head_vl;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (queue_pop) begin
      a_valid <= 1'b1;
    end else if (a_move) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      a_desc <= head_clamped;
      a_empty <= head_empty;
      a_error <= !head_empty && ((head.base[2:0] & head_align) != 3'd0 || head_over);
      a_first_offset <= 15'(head_first_elements) << head.esize;
      a_last_offset <= head_over ? 12'(head.nf_m1) * 12'd256 + 12'd256 : head_last_elements << head.esize;
      a_map <= map_params(head.esize, head.nf_m1, head.base[2:0]);
    end
  end

  // Preparation stage B

  logic b_valid;
  logic b_move;
  store_t b_store;
  store_t prepared;
  logic [47:0] first_byte;
  logic [11:0] span_m1;
  logic [11:0] line_span;
  logic [11:0] word_span;
  logic lines_ok;
  logic [9:0] vl_bytes;
  logic [3:0] a_nf;
  logic [6:0] a_elements;

  assign a_move = a_valid && (!b_valid || b_move);

  always_comb begin
    first_byte = a_desc.base + 48'(a_first_offset);
    lines_ok = !a_empty && !a_error;
    span_m1 = a_last_offset - a_first_offset[11:0] - 12'd1;
    line_span = 12'(first_byte[5:0]) + span_m1;
    word_span = 12'(first_byte[2:0]) + span_m1;
    vl_bytes = 10'(a_desc.vl) << a_desc.esize;

    prepared.nf_m1 = a_desc.nf_m1;
    prepared.esize = a_desc.esize;
    prepared.vl = a_desc.vl;
    prepared.vstart = a_desc.vstart;
    prepared.vm = a_desc.vm;
    prepared.tag = a_desc.tag;
    prepared.error = a_error;
    prepared.line0 = first_byte[47:6];
    prepared.lines = lines_ok ? 6'(line_span >> 6) + 6'd1 : 6'd0;
    prepared.word0 = first_byte[5:3];
    prepared.skew = a_map.skew;
    prepared.col0 = a_map.col0;
    prepared.rows = lines_ok ? 5'((12'(a_map.col0) + (word_span >> 3)) / 12'(NUM_BANKS)) + 5'd1 : 5'd0;
    prepared.has_beats = !a_empty && a_desc.vstart < a_desc.vl;
    prepared.word_shift = 11'(a_map.col0) - 11'((15'(a_desc.base[2:0]) + a_first_offset) >> 3);
    prepared.line_skip = 6'((15'(a_desc.base[5:0]) + a_first_offset) >> 6);
    prepared.beat_first = 2'(a_desc.vstart >> (3'd6 - 3'(a_desc.esize)));
    prepared.beat_last = 2'((vl_bytes + 10'd63) >> 6) - 2'd1;
    prepared.first = beat_setup(prepared.beat_first, 3'd0, a_desc.esize, a_desc.nf_m1, a_desc.base[2:0],
                                prepared.word_shift, BW'(a_map.skew), a_desc.vstart, a_desc.vl, prepared.lines,
                                prepared.line_skip, prepared.beat_last);

    // Bytes from element 0 of the beat index to the first element in range,
    // and to the last element of the store, in the store's first and last
    // beat index. Both are below 512, so the offsets are taken mod 512.
    a_nf = {1'b0, a_desc.nf_m1} + 4'd1;
    a_elements = 7'd64 >> a_desc.esize;
    prepared.low_span = a_first_offset[8:0] - {3'(3'(prepared.beat_first) * a_nf[2:0]), 6'd0};
    prepared.last_span = a_last_offset[8:0] - (9'(a_nf) << a_desc.esize)
                         - {3'(3'(prepared.beat_last) * a_nf[2:0]), 6'd0};
    prepared.last_high = 7'(((a_desc.vl - 9'd1) & 9'(a_elements - 7'd1)) + 9'd1);
    prepared.first.any = prepared.first.low < (prepared.first.high < a_elements ? prepared.first.high : a_elements);
    prepared.first.word_low = 6'((prepared.low_span + 9'(a_desc.base[2:0])) >> 3);
    prepared.first.word_high = 6'(((prepared.beat_first == prepared.beat_last ? prepared.last_span
                                    : full_span(a_desc.esize, a_nf)) + 9'(a_desc.base[2:0])) >> 3);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
    end else if (b_move) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_store <= prepared;
    end
  end

  // Row ring and store start

  // Two started stores can wait for the walk, so a store can start in the
  // cycle its predecessor's last beat is decoded. The entries are packed
  // registers rather than a memory, because synthesis drops the constant
  // fields of a memory and renumbers the bits that remain.
  store_t [1:0] st_entry;
  logic [1:0][5:0] st_entry_row0;
  logic [1:0][SI-1:0] st_entry_index;
  logic [1:0] st_count;
  logic [1:0] st_started;
  logic st_head;
  logic st_offer;
  logic st_valid_q;
  logic [6:0] rows_used;
  logic [5:0] row_next;
  logic rows_fit;
  logic walk_take;
  store_t placed;
  // The drain and the walk each use part of an entry.
  /* verilator lint_off UNUSEDSIGNAL */
  store_t offered;
  store_t started;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rows_fit = 7'(b_store.rows) <= 7'(ROWS) - rows_used;
  assign b_move = b_valid && st_count != 2'd2 && rows_fit;
  assign holding = queue_used != 3'd0 || a_valid || b_valid || st_count != 2'd0;
  assign st_offer = st_head ^ st_started[0];
  assign st_handshake = st_valid_q & st_ready;
  assign st_valid = st_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      st_count <= 2'd0;
      st_started <= 2'd0;
      st_head <= 1'b0;
      st_valid_q <= 1'b0;
      rows_used <= 7'd0;
      row_next <= 6'd0;
      ev_desc <= 1'b0;
    end else begin
      st_count <= st_count + 2'(b_move) - 2'(walk_take);
      st_started <= st_started + 2'(st_handshake) - 2'(walk_take);
      st_head <= st_head ^ walk_take;
      st_valid_q <= st_count + 2'(b_move) - 2'(walk_take) > st_started + 2'(st_handshake) - 2'(walk_take);
      rows_used <= rows_used + (b_move ? 7'(b_store.rows) : 7'd0) - (row_free_valid ? 7'(row_free_count) : 7'd0);
      row_next <= row_next + (b_move ? 6'(b_store.rows) : 6'd0);
      ev_desc <= st_handshake & offered.error;
    end
  end

  always_comb begin
    placed = b_store;
    placed.first.row = row_next + b_store.first.row;
  end

  always_ff @(posedge clk) begin
    if (b_move) begin
      st_entry[st_head ^ st_count[0]] <= placed;
      st_entry_row0[st_head ^ st_count[0]] <= row_next;
    end
    if (st_handshake) begin
      st_entry_index[st_offer] <= st_index;
    end
  end

  assign offered = st_entry[st_offer];
  assign started = st_entry[st_head];

  assign st_base = 48'(offered.first.position[2:0]);
  assign st_nf_m1 = offered.nf_m1;
  assign st_esize = offered.esize;
  assign st_vl = offered.vl;
  assign st_vstart = offered.vstart;
  assign st_vm = offered.vm;
  assign st_tag = offered.tag;
  assign st_error = offered.error;
  assign st_line0 = offered.line0;
  assign st_lines = offered.lines;
  assign st_word0 = offered.word0;
  assign st_skew = BW'(offered.skew);
  assign st_col0 = BW'(offered.col0);
  assign st_row0 = st_entry_row0[st_offer];
  assign st_rows = offered.rows;

  // Beat buffer

  logic [1:0][LANES*8-1:0] buffer_data;
  logic [1:0][LANES-1:0] buffer_emask;
  logic [1:0][2:0] buffer_field;
  logic [1:0][5:0] buffer_tag;
  logic [1:0] buffer_count;
  logic buffer_write;
  logic buffer_read;
  logic rb_ready_q;
  logic beat_push;
  logic beat_pop;
  logic [1:0] buffer_clk;
  logic [1:0] buffer_count_next;

  assign rb_ready = rb_ready_q;
  assign beat_push = rb_valid & rb_ready;
  assign buffer_count_next = buffer_count + 2'(beat_push) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      ev_beat <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_write <= buffer_write ^ beat_push;
      buffer_read <= buffer_read ^ beat_pop;
      ev_beat <= beat_push;
    end
  end

  // Beats that the started stores still expect. A beat is taken only against
  // one of them, so its store has left preparation and the walk can decode it in
  // the cycle after it is taken. A beat offered earlier waits at the port.
  logic [6:0] expected;
  logic [6:0] expected_moved;
  logic [5:0] b_beats;

  assign b_beats = b_store.has_beats
                 ? 6'(3'(b_store.beat_last - b_store.beat_first) + 3'd1) * 6'({1'b0, b_store.nf_m1} + 4'd1)
                 : 6'd0;
  assign expected_moved = expected + (b_move ? 7'(b_beats) : 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= '0;
    end else begin
      expected <= expected_moved - 7'(beat_push);
    end
  end

  // Cleared from the pin like desc_ready_q. The beat handshake selects between two
  // ready terms at the end, because rb_valid comes late from the port.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      rb_ready_q <= 1'b0;
    end else begin
      rb_ready_q <= buffer_count_next != 2'd2 && (beat_push ? expected_moved > 7'd1 : expected_moved != 7'd0);
    end
  end

  // An entry loads whenever the buffer is ready and the entry is next to be
  // written, with or without a beat: the entry is free then, and it holds a
  // beat only once buffer_write moves past it. This keeps rb_valid off the
  // gate enables (run route-8: rb_valid to these enables, -147.5 ps).
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    ssi_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(rb_ready_q && buffer_write == 1'(entry)),
      .scan_en(scan_en),
      .gated_clk(buffer_clk[entry])
    );

    logic [LANES*8-1:0] data_q;
    logic [LANES-1:0] emask_q;
    logic [2:0] field_q;
    logic [5:0] tag_q;

    always_ff @(posedge buffer_clk[entry]) begin
      data_q <= rb_data;
      emask_q <= rb_emask;
      field_q <= rb_field;
      tag_q <= rb_tag;
    end

    assign buffer_data[entry] = data_q;
    assign buffer_emask[entry] = emask_q;
    assign buffer_field[entry] = field_q;
    assign buffer_tag[entry] = tag_q;
  end

  // Beat walk

  logic walk_valid;
  logic walk_phantom;
  logic [SI-1:0] walk_index;
  logic [1:0] walk_esize;
  logic [2:0] walk_nf_m1;
  logic [OFFSET_FLOPS-1:0] walk_offsets;
  logic [MODE_BITS-1:0] walk_mode_bits;
  logic walk_vm;
  logic [5:0] walk_tag;
  logic walk_error;
  logic [SKEW_BITS-1:0] walk_skew;
  logic [2:0] walk_base_low;
  logic [5:0] walk_lines;
  logic [1:0] walk_beat_last;
  logic [1:0] walk_b;
  logic [2:0] walk_f;
  beat_t walk_beat;

  // Walk state that steps with the beats, so the next beat needs no multiply
  logic walk_wrap;
  logic walk_at_last;
  logic [BANK_BITS-1:0] walk_start_column;
  logic [5:0] walk_start_row;
  logic [BANK_BITS-1:0] walk_start_skew;
  logic [8:0] walk_low_span;
  logic [8:0] walk_last_span;
  logic [6:0] walk_last_high;
  logic [6:0] walk_lines_done;
  logic [ROW_SPAN-1:0][NUM_BANKS-1:0] walk_banks;
  logic [63:1] walk_touched;

  logic d1_valid;
  logic d1_free;
  logic [ROW_SPAN-2:0] d1_more;
  logic last_pass;
  logic d1_load;
  logic walk_done;
  logic walk_restart;
  logic walk_clk;
  logic [1:0] next_b;
  logic [2:0] next_f;
  logic next_wrap;
  logic next_at_last;
  logic [6:0] next_lines_done;
  logic [BANK_BITS-1:0] index_column;
  logic [5:0] index_row;
  logic [BANK_BITS-1:0] index_skew;
  beat_t next_beat;
  beat_t load_beat;
  logic [31:0] load_mode;
  logic [SKEW_BITS-1:0] load_skew;
  logic [63:1] load_touched;

  // d1_free is a register, so the load term and the gate enables behind it
  // are a few gates from flops.
  assign d1_load = d1_free && walk_valid && (walk_phantom || buffer_count != 2'd0);
  assign last_pass = d1_valid && d1_free;
  assign walk_done = d1_load && (walk_phantom || walk_beat.last);
  assign walk_take = (!walk_valid || walk_done) && (st_started != 2'd0 || st_handshake);
  assign beat_pop = d1_load && !walk_phantom;
  assign walk_restart = !walk_valid || walk_phantom || walk_beat.last;

  assign walk_mode_bits = {walk_nf_m1, walk_esize};

  // Next beat. The next field of a beat index lies E bytes on, and field 0 of
  // the next beat index nf * 8 words on from field 0 of the current one. Only
  // the first beat index starts after element 0 and only the last one ends
  // before the last element, so low and high are otherwise 0 and 64.
  always_comb begin
    logic [3:0] nf;
    logic [6:0] elements;
    logic [3:0] byte_sum;
    logic [BANK_BITS:0] field_column;
    logic field_carry;
    logic [BANK_BITS-1:0] step_column;
    logic [2:0] step_row;
    logic [BANK_BITS:0] column_sum;
    logic step_carry;
    logic [2:0] index_step;
    logic [6:0] element_end;

    nf = {1'b0, walk_nf_m1} + 4'd1;
    elements = 7'd64 >> walk_esize;
    next_b = walk_wrap ? walk_b + 2'd1 : walk_b;
    next_f = walk_wrap ? 3'd0 : walk_f + 3'd1;
    next_wrap = walk_wrap ? walk_nf_m1 == 3'd0 : walk_f + 3'd1 == walk_nf_m1;
    next_at_last = walk_wrap ? walk_b + 2'd1 == walk_beat_last : walk_at_last;
    next_lines_done = walk_wrap ? walk_lines_done + 7'(nf) : walk_lines_done;

    // Field 0 of the next beat index
    step_column = BANK_BITS'(({4'b0000, nf} << 3) % NB8);
    step_row = 3'(({4'b0000, nf} << 3) / NB8);
    column_sum = {1'b0, walk_start_column} + {1'b0, step_column};
    step_carry = column_sum >= (BANK_BITS + 1)'(NUM_BANKS);
    index_column = BANK_BITS'(step_carry ? column_sum - (BANK_BITS + 1)'(NUM_BANKS) : column_sum);
    index_step = step_row + 3'(step_carry);
    index_row = walk_start_row + 6'(index_step);
    index_skew = BANK_BITS'((8'(walk_start_skew) + 8'(walk_skew) * 8'(index_step)) % NB8);

    // Next field of this beat index
    byte_sum = {1'b0, walk_beat.position[2:0]} + (4'd1 << walk_esize);
    field_column = {1'b0, walk_beat.position[BANK_BITS+2:3]} + (BANK_BITS + 1)'(byte_sum[3]);
    field_carry = field_column == (BANK_BITS + 1)'(NUM_BANKS);

    next_beat = walk_beat;
    if (walk_wrap) begin
      next_beat.position = {index_column, walk_base_low};
      next_beat.row = index_row;
      next_beat.skew = index_skew;
      next_beat.low = 7'd0;
      next_beat.high = next_at_last ? walk_last_high : 7'd64;
      next_beat.word_low = 6'd0;
    end else begin
      next_beat.position = {field_carry ? BANK_BITS'(0) : BANK_BITS'(field_column), byte_sum[2:0]};
      next_beat.row = walk_beat.row + 6'(field_carry);
      next_beat.skew = BANK_BITS'((8'(walk_beat.skew) + 8'(walk_skew) * 8'(field_carry)) % NB8);
      next_beat.word_low = 6'((walk_low_span + 9'(byte_sum[2:0])) >> 3);
    end
    next_beat.word_high = 6'(((next_at_last ? walk_last_span : full_span(walk_esize, nf))
                              + 9'(next_beat.position[2:0])) >> 3);
    element_end = next_beat.high < elements ? next_beat.high : elements;
    next_beat.any = next_beat.low < element_end;

    // Lines finished after the last field of the beat index
    next_beat.last = next_at_last && next_wrap;
    next_beat.fin_send = next_wrap;
    if (next_beat.last || (!next_lines_done[6] && next_lines_done[5:0] > walk_lines)) begin
      next_beat.fin_lines = walk_lines;
    end else if (next_lines_done[6]) begin
      next_beat.fin_lines = 6'd0;
    end else begin
      next_beat.fin_lines = next_lines_done[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end else if (walk_take) begin
      walk_valid <= 1'b1;
    end else if (walk_done) begin
      walk_valid <= 1'b0;
    end
  end

  // The walk registers sit behind a clock gate and pick their source without
  // last_pass, which keeps last_pass off a hundred enables. When the walk ends
  // with no store waiting they take a stale entry, but walk_valid is then low.
  ssi_clock_gate u_walk_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(walk_take || d1_load),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  // Beat the walk takes next, with its banks and touched words
  always_comb begin
    if (walk_restart) begin
      load_beat = started.first;
      load_mode = 32'd1 << {started.esize, started.nf_m1};
      load_skew = started.skew;
    end else begin
      load_beat = next_beat;
      load_mode = 32'd1 << {walk_esize, walk_nf_m1};
      load_skew = walk_skew;
    end
    load_touched = touched_words(load_mode, load_beat.position[2:0]);
  end

  always_ff @(posedge walk_clk) begin
    walk_beat <= load_beat;
    walk_banks <= row_banks(load_beat.position[BANK_BITS+2:3], load_beat.skew, load_skew);
    walk_touched <= load_touched;
  end

  always_ff @(posedge walk_clk) begin
    if (walk_restart) begin
      logic [3:0] nf;
      nf = {1'b0, started.nf_m1} + 4'd1;
      walk_phantom <= !started.has_beats;
      walk_index <= st_started != 2'd0 ? st_entry_index[st_head] : st_index;
      walk_esize <= started.esize;
      walk_nf_m1 <= started.nf_m1;
      for (int flop = 0; flop < OFFSET_FLOPS; flop++) begin
        walk_offsets[flop] <= FLOP_TABLES[flop][{started.esize, started.nf_m1}];
      end
      walk_vm <= started.vm;
      walk_tag <= started.tag;
      walk_error <= started.error;
      walk_skew <= started.skew;
      walk_base_low <= started.first.position[2:0];
      walk_lines <= started.lines;
      walk_beat_last <= started.beat_last;
      walk_b <= started.beat_first;
      walk_f <= 3'd0;
      walk_wrap <= started.nf_m1 == 3'd0;
      walk_at_last <= started.beat_first == started.beat_last;
      walk_start_column <= started.first.position[BANK_BITS+2:3];
      walk_start_row <= started.first.row;
      walk_start_skew <= started.first.skew;
      walk_low_span <= started.low_span;
      walk_last_span <= started.last_span;
      walk_last_high <= started.last_high;
      walk_lines_done <= 7'(({5'b00000, started.beat_first} + 7'd1) * 7'(nf)) - {1'b0, started.line_skip};
    end else begin
      walk_b <= next_b;
      walk_f <= next_f;
      walk_wrap <= next_wrap;
      walk_at_last <= next_at_last;
      walk_lines_done <= next_lines_done;
      if (walk_wrap) begin
        walk_start_column <= index_column;
        walk_start_row <= index_row;
        walk_start_skew <= index_skew;
        walk_low_span <= 9'd0;
      end
    end
  end

  // Stage D1, lane decode

  logic [LANES-1:0][7:0] head_data;
  logic [LANES-1:0] head_emask;
  logic [2:0] head_field;
  logic [5:0] head_tag;
  logic [LANES-1:0] element_mask;
  logic [LANES-1:0] decode_active;
  logic [LANES-1:0][NUM_BANKS-1:0] decode_bank;
  logic [7:0] decode_slot_high;
  logic [3:0] decode_slot_middle;
  logic [1:0] decode_slot_low;

  logic [NUM_BANKS-1:0][ROW_SPAN-1:0] pass_rows;
  logic [NUM_BANKS-1:0][ROW_SPAN-1:0] pass_rest;
  logic [LANES-1:0] d1_active;
  logic [LANES-1:0][7:0] d1_data;
  logic [7:0] d1_slot_high;
  logic [3:0] d1_slot_middle;
  logic [1:0] d1_slot_low;

  // Bank and row step of each lane, one-hot
  logic [LANES-1:0][NUM_BANKS-1:0] d1_bank;
  logic [LANES-1:0][ROW_SPAN-1:0] d1_delta;
  logic [5:0] d1_row;
  logic [1:0] d1_beat;
  logic [SI-1:0] d1_index;
  logic d1_fin_send;
  logic [5:0] d1_fin_lines;
  logic d1_last;
  logic [LANES-1:0] grant;
  logic d1_clk;
  logic mask_clk;
  logic mask_load;

  always_comb begin
    head_data = buffer_data[buffer_read];
    head_emask = buffer_emask[buffer_read];
    head_field = buffer_field[buffer_read];
    head_tag = buffer_tag[buffer_read];
    element_mask = walk_f == 3'd0 ? head_emask : mask_bits;
  end

  // Element, word, bank, row and byte of each lane. The beat's first word is
  // in row 0, so a lane's word lies in the row of its offset or the next one.
  // The walk holds the bank of the beat's first column in each row, one-hot.
  // A lane rotates those of its two rows by its column offset, lets the
  // column carry choose, and rotates the choice by its byte carry, so only
  // the last two steps wait for the column sum.
  // The row step register of a lane is only as wide as the rows it can reach.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    localparam int LANE_ROWS = lane_rows(lane);

    logic [LANE_ROWS-1:0] decode_delta;
    logic [OFFSET_BITS-1:0] offset_parts;

    for (genvar part = 0; part < OFFSET_BITS; part++) begin : g_offset
      localparam int SLOT = int'(OFFSET_SLOTS[lane * OFFSET_BITS + part]);
      if (SLOT == SLOT_ZERO) begin : g_zero
        assign offset_parts[part] = 1'b0;
      end else if (SLOT == SLOT_ONE) begin : g_one
        assign offset_parts[part] = 1'b1;
      end else if (SLOT >= SLOT_MODE) begin : g_mode
        assign offset_parts[part] = walk_mode_bits[SLOT - SLOT_MODE];
      end else begin : g_flop
        assign offset_parts[part] = walk_offsets[SLOT];
      end
    end

    always_comb begin
      logic [5:0] element;
      logic [2:0] offset_byte;
      logic [2:0] offset_row;
      logic [BW-1:0] offset_column;
      logic [3:0] byte_sum;
      logic [5:0] column_sum;
      logic wrap;
      logic [LANE_ROWS-1:0] row_low;
      logic [LANE_ROWS-1:0] row_high;
      logic [NUM_BANKS-1:0] step_low;
      logic [NUM_BANKS-1:0] step_high;
      logic [NUM_BANKS-1:0] rotated;
      logic [NUM_BANKS-1:0] shifted;
      logic [NUM_BANKS-1:0] shifted_high;
      logic in_range;
      logic selected;

      element = lane_element(lane, walk_esize);

      offset_byte = offset_parts[2:0];
      offset_column = offset_parts[3 +: BW];
      offset_row = offset_parts[3 + BW +: 3];

      // Byte and column sums. The byte slot repeats every eight lanes, its
      // low two bits every four and its low bit every two, so each bit is
      // taken from the first lanes only.
      byte_sum = {1'b0, walk_beat.position[2:0]} + {1'b0, offset_byte};
      if (lane < 8) begin
        decode_slot_high[lane % 8] = byte_sum[2];
      end
      if (lane < 4) begin
        decode_slot_middle[lane % 4] = byte_sum[1];
      end
      if (lane < 2) begin
        decode_slot_low[lane % 2] = byte_sum[0];
      end
      column_sum = 6'(walk_beat.position[BANK_BITS+2:3]) + 6'(offset_column) + 6'(byte_sum[3]);
      wrap = column_sum >= 6'(NUM_BANKS);

      // Row and bank step candidates
      step_low = '0;
      step_high = '0;
      for (int row = 0; row < LANE_ROWS; row++) begin
        row_low[row] = offset_row == 3'(row);
        row_high[row] = offset_row + 3'd1 == 3'(row);
        step_low = step_low | ({NUM_BANKS{row_low[row]}} & walk_banks[row]);
        step_high = step_high | ({NUM_BANKS{row_high[row]}} & walk_banks[row]);
      end
      decode_delta = wrap ? row_high : row_low;

      // Rotate both rows' banks by the column offset, which is known early,
      // and leave only the carry choice and a one-step rotation for the late
      // column sum.
      for (int index = 0; index < BW; index++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          shifted[bank] = step_low[(bank + NUM_BANKS - (1 << index) % NUM_BANKS) % NUM_BANKS];
          shifted_high[bank] = step_high[(bank + NUM_BANKS - (1 << index) % NUM_BANKS) % NUM_BANKS];
        end
        step_low = offset_column[index] ? shifted : step_low;
        step_high = offset_column[index] ? shifted_high : step_high;
      end
      rotated = wrap ? step_high : step_low;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        shifted[bank] = rotated[(bank + NUM_BANKS - 1) % NUM_BANKS];
      end
      decode_bank[lane] = byte_sum[3] ? shifted : rotated;

      in_range = 7'(element) >= walk_beat.low && 7'(element) < walk_beat.high;
      selected = !walk_vm || element_mask[element];
      decode_active[lane] = !walk_error && !walk_phantom && in_range && selected;
    end

    if (LANE_ROWS > 1) begin : g_delta
      logic [LANE_ROWS-1:0] delta_q;

      always_ff @(posedge d1_clk) begin
        delta_q <= decode_delta;
      end

      assign d1_delta[lane] = ROW_SPAN'(delta_q);
    end else begin : g_row0
      logic unused_ok;
      assign unused_ok = &{1'b0, decode_delta};
      assign d1_delta[lane] = ROW_SPAN'(1);
    end
  end

  // Passes of the beat, from its parameters alone. A bank takes one word a
  // pass, so the beat needs as many passes as the most rows any bank holds.
  // The count takes every element in the vl and vstart range, also masked
  // ones, because the mask would need the lane ORs again. A masked beat may
  // therefore end with passes that write nothing.
  logic [63:0] beat_words;
  logic [NUM_BANKS*ROW_SPAN-1:0] placed_words;
  logic [NUM_BANKS-1:0][ROW_SPAN-1:0] bank_rows;
  logic [ROW_SPAN-2:0] pass_more;
  logic [NUM_BANKS-1:0][ROW_SPAN-1:0] mapped_rows;
  logic [NUM_BANKS-1:0][ROW_SPAN-1:0] first_rows;

  always_comb begin
    logic any;
    logic [63:0] touched;

    // Words of the elements in range
    any = !walk_error && !walk_phantom && walk_beat.any;
    touched = {walk_touched, 1'b1};
    for (int word = 0; word < 64; word++) begin
      beat_words[word] = any && touched[word] && 6'(word) >= walk_beat.word_low &&
                         6'(word) <= walk_beat.word_high;
    end

    // Words by row and column, then by row and bank
    placed_words = (NUM_BANKS * ROW_SPAN)'(beat_words) << walk_beat.position[BANK_BITS+2:3];
    for (int row = 0; row < ROW_SPAN; row++) begin
      logic [BW-1:0] step;
      logic [NUM_BANKS-1:0] rotated;
      logic [NUM_BANKS-1:0] shifted;
      step = BW'((8'(walk_skew) * 8'(row)) % NB8);
      rotated = placed_words[row * NUM_BANKS +: NUM_BANKS];
      for (int index = 0; index < BW; index++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          shifted[bank] = rotated[(bank + NUM_BANKS - (1 << index) % NUM_BANKS) % NUM_BANKS];
        end
        rotated = step[index] ? shifted : rotated;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_rows[bank][row] = rotated[bank];
      end
    end

    // More than k + 1 passes when some bank holds k + 2 rows
    pass_more = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [2:0] count;
      count = '0;
      for (int row = 0; row < ROW_SPAN; row++) begin
        count = count + 3'(bank_rows[bank][row]);
      end
      for (int more = 0; more < ROW_SPAN - 1; more++) begin
        pass_more[more] = pass_more[more] | (count >= 3'(more + 2));
      end
    end

    // The rows by bank as the bank map places them: the rotation above leaves
    // out the skew of the beat's first row, which moves every row alike and
    // so changes no count.
    for (int row = 0; row < ROW_SPAN; row++) begin
      logic [NUM_BANKS-1:0] rotated;
      logic [NUM_BANKS-1:0] shifted;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        rotated[bank] = bank_rows[bank][row];
      end
      for (int index = 0; index < BANK_BITS; index++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          shifted[bank] = rotated[(bank + NUM_BANKS - (1 << index)) % NUM_BANKS];
        end
        rotated = walk_beat.skew[index] ? shifted : rotated;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        mapped_rows[bank][row] = rotated[bank];
      end
    end
    first_rows = lowest_rows(mapped_rows);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d1_free <= 1'b1;
      d1_more <= '0;
      pass_rows <= '0;
      pass_rest <= '0;
      ev_walk <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      logic valid_next;
      logic [ROW_SPAN-2:0] more_next;
      valid_next = d1_load || (d1_valid && !d1_free);
      more_next = d1_load ? pass_more : d1_more >> 1;
      d1_valid <= valid_next;
      d1_more <= more_next;
      d1_free <= !valid_next || !more_next[0];
      // Each bank's row of the next pass: the lowest of the beat's rows in
      // that bank at a load, then the lowest of those left.
      if (d1_load) begin
        pass_rows <= first_rows;
        pass_rest <= mapped_rows & ~first_rows;
      end else begin
        pass_rows <= lowest_rows(pass_rest);
        pass_rest <= pass_rest & ~lowest_rows(pass_rest);
      end
      ev_walk <= beat_pop && (head_field != walk_f || head_tag != walk_tag);
      mask_valid <= mask_load;
    end
  end

  ssi_clock_gate u_d1_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(d1_load),
    .scan_en(scan_en),
    .gated_clk(d1_clk)
  );

  // Beat values travel with the beat to the pass that finishes it.
  always_ff @(posedge d1_clk) begin
    d1_active <= decode_active;
    d1_data <= head_data;
    d1_bank <= decode_bank;
    d1_slot_high <= decode_slot_high;
    d1_slot_middle <= decode_slot_middle;
    d1_slot_low <= decode_slot_low;
    d1_row <= walk_beat.row;
    d1_index <= walk_index;
    d1_fin_send <= walk_phantom || walk_beat.fin_send;
    d1_fin_lines <= walk_phantom ? 6'd0 : walk_beat.fin_lines;
    d1_last <= walk_phantom || walk_beat.last;
    d1_beat <= walk_b;
  end

  assign mask_index = d1_index;
  assign mask_beat = 6'(d1_beat);

  // The mask register also keeps the field 0 mask for the later fields.
  assign mask_load = beat_pop && walk_f == 3'd0;

  ssi_clock_gate u_mask_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(mask_load),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_bits <= head_emask;
  end

  // Stage D2, pass grant

  // Words of one bank in a beat always sit in different rows, the lower word
  // in the lower row, and a bank takes one word a pass. The walk stage knows
  // each bank's rows from the beat's parameters (mapped_rows), so each pass
  // writes the next of them, lowest first, held in pass_rows, and a lane is
  // granted when it is active and its bank's row of the pass is its own. The
  // grant is then local to each lane, from its own D1 registers and the
  // 80 pass_rows bits. Up to run route-8 the grant took the lowest row still
  // waiting among the active lanes, a loop from the lanes' grants through a
  // 64-lane OR of each bank back to the lanes (-183.1 ps at global route).
  // A row that holds only masked elements now takes a pass in which its bank
  // writes nothing; the pass count already counted it.
  logic [LANES-1:0][BANK_BITS-1:0] bank_code;
  logic [NUM_BANKS-1:0] bank_any;
  logic [ROW_SPAN-1:0][5:0] row_choice;
  logic [NUM_BANKS-1:0][5:0] bank_row_next;
  logic pass_clk;
  logic fin_pass_valid;
  logic [SI-1:0] fin_pass_index;
  logic [5:0] fin_pass_lines;
  logic fin_pass_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    always_comb begin
      logic hit;
      hit = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int row = 0; row < ROW_SPAN; row++) begin
          hit = hit | (d1_bank[lane][bank] & d1_delta[lane][row] & pass_rows[bank][row]);
        end
      end
      grant[lane] = d1_active[lane] & hit;
    end
  end

  // A bank writes in a pass where one of its lanes is granted.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_any[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_any[bank] = bank_any[bank] | (grant[lane] & d1_bank[lane][bank]);
      end
    end
  end

`ifndef SYNTHESIS
  // Every active lane is granted once, by the beat's last pass, and no lane
  // is granted outside a pass.
  logic [LANES-1:0] lane_granted;

  always_ff @(posedge clk) begin
    if (reset || d1_load) begin
      lane_granted <= '0;
    end else begin
      lane_granted <= lane_granted | grant;
    end
    if (!reset && last_pass) begin
      assert ((d1_active & ~(lane_granted | grant)) == '0);
    end
    if (!reset) begin
      assert ((lane_granted & grant) == '0);
      assert (d1_valid || grant == '0);
    end
  end
`endif

  // Bank index of each lane for the trunks
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_code[lane] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_code[lane] = bank_code[lane] | ({BANK_BITS{d1_bank[lane][bank]}} & BANK_BITS'(bank));
      end
    end
  end

  // Row of each bank's word in this pass
  always_comb begin
    for (int row = 0; row < ROW_SPAN; row++) begin
      row_choice[row] = d1_row + 6'(row);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_row_next[bank] = 6'd0;
      for (int row = 0; row < ROW_SPAN; row++) begin
        bank_row_next[bank] = bank_row_next[bank] | ({6{pass_rows[bank][row]}} & row_choice[row]);
      end
    end
  end

  // Pass register
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_en <= '0;
      fin_pass_valid <= 1'b0;
      fin_valid <= 1'b0;
    end else begin
      bank_en <= bank_any;
      fin_pass_valid <= last_pass && d1_fin_send;
      fin_valid <= fin_pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_row <= bank_row_next;
    fin_pass_index <= d1_index;
    fin_pass_lines <= d1_fin_lines;
    fin_pass_last <= d1_last;
    fin_index <= fin_pass_index;
    fin_lines <= fin_pass_lines;
    fin_last <= fin_pass_last;
  end

  ssi_clock_gate u_pass_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(d1_valid),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  // The lane trunks are only used in banks with bank_en set and need no
  // reset.
  always_ff @(posedge pass_clk) begin
    lane_data <= d1_data;
    lane_go <= grant;
    lane_bank <= bank_code;
    for (int phase = 0; phase < 8; phase++) begin
      for (int slot = 0; slot < 8; slot++) begin
        phase_slot[phase][slot] <= {d1_slot_high[phase], d1_slot_middle[phase % 4], d1_slot_low[phase % 2]} == 3'(slot);
      end
    end
  end

endmodule
