// The line drain keeps the store table and hands the store-queue port one finished line
// a cycle, in address order. A start is registered and takes two cycles to fill its
// entry, which then holds the first line's word addresses ready-made. The wide fields
// that only the cursor reads live in a drain table of half as many entries, freed once
// the store's last line is picked, while the store table keeps the store until it
// completes. We keep a cursor on the store being drained and step its bank map and
// element position from line to line. The line is read and windowed at t+5 and meets
// its byte enables at t+6.
module ssi_line_drain
  import ssi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reset,
  input  logic                            scan_en,

  // store start
  input  logic                            st_valid,
  output logic                            st_ready,
  output logic [SI-1:0]                   st_index,
  input  logic [47:0]                     st_base,
  input  logic [2:0]                      st_nf_m1,
  input  logic [1:0]                      st_esize,
  input  logic [8:0]                      st_vl,
  input  logic [8:0]                      st_vstart,
  input  logic                            st_vm,
  input  logic [5:0]                      st_tag,
  input  logic                            st_error,
  input  logic [41:0]                     st_line0,
  input  logic [5:0]                      st_lines,
  input  logic [2:0]                      st_word0,
  input  logic [BW-1:0]                   st_skew,
  input  logic [BW-1:0]                   st_col0,
  input  logic [5:0]                      st_row0,
  input  logic [4:0]                      st_rows,

  // mask and finished lines
  input  logic                            mask_valid,
  input  logic [SI-1:0]                   mask_index,
  input  logic [5:0]                      mask_beat,
  input  logic [63:0]                     mask_bits,
  input  logic                            fin_valid,
  input  logic [SI-1:0]                   fin_index,
  input  logic [5:0]                      fin_lines,
  input  logic                            fin_last,

  // rows back to the sequencer
  output logic                            row_free_valid,
  output logic [4:0]                      row_free_count,

  // bank reads
  output logic [NUM_BANKS-1:0]            rd_en,
  output logic [NUM_BANKS-1:0][5:0]       rd_row,
  input  logic [NUM_BANKS-1:0][63:0]      rd_data,

  // store-queue port
  input  logic                            credit_ok,
  output logic                            pick,
  output logic [2:0]                      refund,
  input  logic                            credit_valid,
  input  logic [SI-1:0]                   credit_index,
  input  logic                            flt_hit,
  input  logic [SI-1:0]                   flt_index,
  input  logic [5:0]                      flt_number,
  input  logic [7:0]                      flt_elem,
  input  logic                            flt_busy,
  output logic                            lo_valid,
  output logic [511:0]                    lo_data,
  output logic [63:0]                     lo_be,
  output logic [41:0]                     lo_addr,
  output logic [7:0]                      lo_elem,
  output logic [5:0]                      lo_tag,
  output logic [SI-1:0]                   lo_index,
  output logic [5:0]                      lo_line,

  // completion
  output logic                            cmp_valid,
  output logic [5:0]                      cmp_tag,
  output logic                            cmp_fault,
  output logic [7:0]                      cmp_elem,

  // register port
  input  logic                            ctrl_pause,
  output logic [SI:0]                     st_count
);

  localparam logic [BW:0]   BANKS = (BW + 1)'(NUM_BANKS);
  localparam logic [BW-1:0] EIGHT = BW'(8);

  // Banks in the west half of the bank band, as the macro placement fills it
  localparam int WEST_BANKS = 2 * ((NUM_BANKS + 3) / 4);

  // Bank map of a line, stepped from line to line. The row is one below start_row
  // (negative) while the line begins before the store's first word.
  typedef struct packed {
    logic [BW-1:0] column;
    logic          negative;
    logic [BW-1:0] bank;
    logic [BW-1:0] bank_skew;
    logic [5:0]    row;
  } line_map_t;

  // First line of a store, whose bank is its column
  typedef struct packed {
    logic [BW-1:0] column;
    logic          negative;
    logic [BW-1:0] bank_skew;
    logic [5:0]    row;
  } start_map_t;

  // Words of one line
  typedef struct packed {
    logic [7:0][BW-1:0] bank;
    logic [7:0][5:0]    row;
    logic [7:0]         ok;
  } word_map_t;

  function automatic logic [BW-1:0] bank_add(input logic [BW-1:0] a, input logic [BW-1:0] b);
    logic [BW:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= BANKS) begin
      sum = sum - BANKS;
    end
    return sum[BW-1:0];
  endfunction

  function automatic start_map_t first_map(input logic [BW-1:0] col0, input logic [2:0] word0,
                                           input logic skew, input logic [5:0] row0);
    start_map_t map;
    map.negative = col0 < BW'(word0);
    map.column = map.negative ? BW'(BANKS + (BW + 1)'(col0) - (BW + 1)'(word0)) : col0 - BW'(word0);
    map.bank_skew = map.negative ? map.column : bank_add(map.column, BW'(skew));
    map.row = map.negative ? row0 - 6'd1 : row0;
    return map;
  endfunction

  function automatic line_map_t first_line(input start_map_t start);
    line_map_t map;
    map.column = start.column;
    map.negative = start.negative;
    map.bank = start.column;
    map.bank_skew = start.bank_skew;
    map.row = start.row;
    return map;
  endfunction

  function automatic line_map_t step_map(input line_map_t map, input logic skew);
    line_map_t next;
    logic [BW:0] column8;
    logic        wrap;
    column8 = {1'b0, map.column} + (BW + 1)'(8);
    wrap = column8 >= BANKS;
    next.column = wrap ? BW'(column8 - BANKS) : column8[BW-1:0];
    next.negative = map.negative & ~wrap;
    next.bank = wrap ? bank_add(map.bank_skew, EIGHT) : bank_add(map.bank, EIGHT);
    next.bank_skew = wrap ? bank_add(map.bank_skew, EIGHT + BW'(skew)) : bank_add(map.bank_skew, EIGHT);
    next.row = wrap ? map.row + 6'd1 : map.row;
    return next;
  endfunction

  function automatic word_map_t map_words(input line_map_t map);
    word_map_t words;
    for (int w = 0; w < 8; w++) begin
      logic [BW:0] column;
      logic        wrap;
      column = {1'b0, map.column} + (BW + 1)'(w);
      wrap = column >= BANKS;
      words.bank[w] = wrap ? bank_add(map.bank_skew, BW'(w)) : bank_add(map.bank, BW'(w));
      words.row[w] = wrap ? map.row + 6'd1 : map.row;
      words.ok[w] = !map.negative || wrap;
    end
    return words;
  endfunction

  // The first line begins units before F0, which is ceil(units / nf) segments back
  // plus a remainder. Both come from a table indexed by {nf - 1, units}.
  function automatic logic [511:0][8:0] segment_table();
    logic [511:0][8:0] table_value;
    for (int n = 1; n <= 8; n++) begin
      for (int units = 0; units < 64; units++) begin
        table_value[(n - 1) * 64 + units] = 9'((((units + n - 1) / n) << 3) + ((64 * n - units) % n));
      end
    end
    return table_value;
  endfunction

  // Segments per line and units left over, indexed by {esize, nf - 1}
  function automatic logic [31:0][9:0] step_table();
    logic [31:0][9:0] table_value;
    for (int esize = 0; esize < 4; esize++) begin
      for (int n = 1; n <= 8; n++) begin
        table_value[esize * 8 + n - 1] = 10'((((64 >> esize) / n) << 3) + ((64 >> esize) % n));
      end
    end
    return table_value;
  endfunction

  localparam logic [511:0][8:0] SEGMENT_START = segment_table();
  localparam logic [31:0][9:0]  LINE_STEP = step_table();

  function automatic logic [6:0] clip64(input logic [10:0] value);
    logic [6:0] clipped;
    if (value[10]) begin
      clipped = '0;
    end else if (value > 11'd64) begin
      clipped = 7'd64;
    end else begin
      clipped = value[6:0];
    end
    return clipped;
  endfunction

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0][5:0] position;
    for (int j = 0; j < 64; j++) begin
      any[j] = bits[j];
      position[j] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        position[j] = any[2 * j] ? position[2 * j] : (position[2 * j + 1] | 6'(1 << level));
        any[j] = any[2 * j] | any[2 * j + 1];
      end
    end
    return position[0];
  endfunction

  // Groups of six ones in the line address, below the top group, which no carry
  // passes
  function automatic logic [4:0] full_groups(input logic [35:0] value);
    logic [4:0] group_full;
    for (int g = 0; g < 5; g++) begin
      group_full[g] = &value[6 * g +: 6];
    end
    return group_full;
  endfunction

  // The group flags are taken from a register, so the carry of the increment is two
  // short ANDs and synthesis can't turn it into a 36-bit chain.
  function automatic logic [35:0] increment(input logic [35:0] value, input logic [4:0] group_full);
    logic [35:0] result;
    logic        carry;
    for (int k = 0; k < 36; k++) begin
      carry = 1'b1;
      for (int g = 0; g < k / 6; g++) begin
        carry = carry & group_full[g];
      end
      for (int j = (k / 6) * 6; j < k; j++) begin
        carry = carry & value[j];
      end
      result[k] = value[k] ^ carry;
    end
    return result;
  endfunction

  // Store table, one entry per store from its start to its completion
  localparam int DRAINS = STORES / 2;
  localparam int DI = $clog2(DRAINS);

  logic [STORES-1:0]        store_valid;
  logic [STORES-1:0]        store_last;
  logic [STORES-1:0]        store_drained;
  logic [STORES-1:0]        store_freed;
  logic [STORES-1:0]        store_fault;
  logic [STORES-1:0][5:0]   store_finished;
  logic [STORES-1:0][3:0]   store_waiting;
  logic [STORES-1:0][4:0]   store_rows;
  logic [STORES-1:0][5:0]   store_tag;
  logic [STORES-1:0][5:0]   store_fault_line;
  logic [STORES-1:0][7:0]   store_fault_elem;

  // Drain table, indexed by the low bits of the store index
  logic [DRAINS-1:0]        store_ready;
  logic [DRAINS-1:0][5:0]   store_lines;
  logic [DRAINS-1:0][41:0]  store_line0;
  logic [DRAINS-1:0][8:0]   store_vl;
  logic [DRAINS-1:0][8:0]   store_vstart;
  logic [DRAINS-1:0]        store_vm;
  logic [DRAINS-1:0][2:0]   store_nf_m1;
  logic [DRAINS-1:0][1:0]   store_esize;
  logic [DRAINS-1:0]        store_skew;
  logic [DRAINS-1:0][6:0]   store_step_element;
  logic [DRAINS-1:0][2:0]   store_step_offset;
  logic [DRAINS-1:0][9:0]   store_element0;
  logic [DRAINS-1:0][2:0]   store_offset0;
  logic [DRAINS-1:0][255:0] store_mask;
  line_map_t [DRAINS-1:0]   store_following;
  word_map_t [DRAINS-1:0]   store_words;

  logic [SI-1:0]        head;
  logic [SI-1:0]        tail;
  logic [SI:0]          count;
  logic [DI:0]          draining;
  logic [SI-1:0]        free_pointer;
  logic                 start;

  // A start also needs a free drain entry. Stores drain in start order, so fewer
  // than DRAINS undrained stores means the entry of the store DRAINS back is free.
  assign st_ready = count != (SI + 1)'(STORES) && draining != (DI + 1)'(DRAINS);
  assign st_index = tail;
  assign st_count = count;
  assign start = st_valid & st_ready;

  // Start register
  logic                 start_valid;
  logic [SI-1:0]        start_index;
  logic [2:0]           start_base_low;
  logic [2:0]           start_nf_m1;
  logic [1:0]           start_esize;
  logic [8:0]           start_vl;
  logic [8:0]           start_vstart;
  logic                 start_vm;
  logic [5:0]           start_tag;
  logic                 start_error;
  logic [41:0]          start_line0;
  logic [5:0]           start_lines;
  logic [2:0]           start_word0;
  logic                 start_skew;
  logic [3:0]           start_col0;
  logic [5:0]           start_row0;
  logic [4:0]           start_rows;
  logic [9:0]           start_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start;
    end
  end

  // The fields are taken every cycle so that the start handshake has no fanout
  // beyond the table pointers. Only bit 0 of the skew and bits 3 to 0 of the start
  // column are kept, because the bank map table sets d to 0 or 1 and c0 to 15 at most.
  always_ff @(posedge clk) begin
    start_index <= tail;
    start_base_low <= st_base[2:0];
    start_nf_m1 <= st_nf_m1;
    start_esize <= st_esize;
    start_vl <= st_vl;
    start_vstart <= st_vstart;
    start_vm <= st_vm;
    start_tag <= st_tag;
    start_error <= st_error;
    start_line0 <= st_line0;
    start_lines <= st_lines;
    start_word0 <= st_word0;
    start_skew <= st_skew[0];
    start_col0 <= st_col0[3:0];
    start_row0 <= st_row0;
    start_rows <= st_rows;
    start_step <= LINE_STEP[{st_esize, st_nf_m1}];
  end

  // Bank map and first element units
  logic [2:0]           start_low;
  logic [5:0]           start_offset;
  start_map_t           start_map;

  assign start_low = 3'(start_vstart[2:0] * start_nf_m1 + start_vstart[2:0]) << start_esize;
  assign start_offset = {start_word0, start_base_low + start_low};
  assign start_map = first_map(BW'(start_col0), start_word0, start_skew, start_row0);

  // First element and first line words, a cycle after the division by nf
  logic                 init_valid;
  logic [DI-1:0]        init_index;
  logic [8:0]           init_vstart;
  logic                 init_skew;
  start_map_t           init_map;
  logic [8:0]           init_segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    init_index <= start_index[DI-1:0];
    init_segment <= SEGMENT_START[{start_nf_m1, 6'(start_offset >> start_esize)}];
    init_vstart <= start_vstart;
    init_skew <= start_skew;
    init_map <= start_map;
  end

  // Cursor on the store being drained. A store spans at most 33 lines, so the low six
  // bits of the line address wrap at most once and the carry is added at t+5.
  logic                 cursor_loaded;
  logic [SI-1:0]        cursor_index;
  logic [STORES-1:0]    cursor_select;
  logic [DRAINS-1:0]    cursor_slot;
  logic [SI-1:0]        load_index;
  logic [DI-1:0]        load_slot;
  logic [5:0]           cursor_line;
  logic [5:0]           cursor_finished;
  logic [5:0]           cursor_lines;
  logic [35:0]          cursor_addr_high;
  logic [4:0]           cursor_addr_full;
  logic [5:0]           cursor_addr_low;
  logic                 cursor_addr_wrap;
  logic [5:0]           cursor_tag;
  logic [8:0]           cursor_vl;
  logic [8:0]           cursor_vstart;
  logic                 cursor_vm;
  logic [2:0]           cursor_nf_m1;
  logic [1:0]           cursor_esize;
  logic                 cursor_skew;
  logic [6:0]           cursor_step_element;
  logic [2:0]           cursor_step_offset;
  logic [10:0]          cursor_element;
  logic [2:0]           cursor_offset;
  logic                 cursor_carry;
  line_map_t            cursor_map;
  word_map_t            cursor_read;

  logic                 fin_cursor;
  logic                 line_ready;
  logic                 fault_cut;
  logic                 cursor_done;
  logic                 load_ready;
  logic                 load;
  line_map_t            cursor_following;
  word_map_t            cursor_words;

  // Pick
  assign fin_cursor = fin_valid && fin_index == cursor_index;
  assign line_ready = fin_cursor ? cursor_line < fin_lines : cursor_line < cursor_finished;
  assign fault_cut = flt_hit && flt_index == cursor_index;
  assign pick = cursor_loaded && line_ready && credit_ok && !ctrl_pause && !fault_cut;
  assign cursor_done = cursor_loaded && (cursor_lines == 6'd0 || fault_cut || (pick && cursor_line + 6'd1 == cursor_lines));
  assign load_slot = load_index[DI-1:0];
  assign load_ready = store_valid[load_index] && store_ready[load_slot] && !store_drained[load_index];
  assign load = (!cursor_loaded || cursor_done) && load_ready;

  assign cursor_following = step_map(cursor_map, cursor_skew);
  assign cursor_words = map_words(cursor_map);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_en[b] = 1'b0;
      rd_row[b] = '0;
      for (int w = 0; w < 8; w++) begin
        if (cursor_read.ok[w] && cursor_read.bank[w] == BW'(b)) begin
          rd_en[b] = pick;
          rd_row[b] = rd_row[b] | cursor_read.row[w];
        end
      end
    end
  end

  // Next element position. The carry of the offset into the next segment is kept one
  // line ahead, because it feeds the element adder and the window.
  logic [3:0]           offset_sum;
  logic [3:0]           fields;
  logic [2:0]           next_offset;
  logic [3:0]           next_sum;
  logic                 next_carry;
  logic [2:0]           load_offset;
  logic [2:0]           load_step_offset;
  logic [3:0]           load_fields;
  logic                 load_carry;
  logic [10:0]          next_element;
  logic [6:0]           touched;
  logic [6:0]           window_low;
  logic [6:0]           window_high;
  logic [6:0]           vl_high;
  logic [255:0]         cursor_mask;
  logic [127:0]         mask_pair;

  assign fields = {1'b0, cursor_nf_m1} + 4'd1;
  assign offset_sum = {1'b0, cursor_offset} + {1'b0, cursor_step_offset};
  assign next_offset = cursor_carry ? 3'(offset_sum - fields) : offset_sum[2:0];
  assign next_sum = {1'b0, next_offset} + {1'b0, cursor_step_offset};
  assign next_carry = next_sum >= fields;
  assign next_element = cursor_element + 11'(cursor_step_element) + 11'(cursor_carry);
  assign touched = cursor_step_element + 7'(cursor_carry) + 7'(next_offset != 3'd0);
  assign window_low = clip64(11'(cursor_vstart) - cursor_element);
  assign vl_high = clip64(11'(cursor_vl) - cursor_element);
  assign window_high = vl_high < touched ? vl_high : touched;

  // First carry of a loaded store
  assign load_offset = store_offset0[load_slot];
  assign load_step_offset = store_step_offset[load_slot];
  assign load_fields = {1'b0, store_nf_m1[load_slot]} + 4'd1;
  assign load_carry = {1'b0, load_offset} + {1'b0, load_step_offset} >= load_fields;

  // The mask is selected with the one-hot copy of the drain entry, because each of
  // its bits drives 256 mask bits.
  always_comb begin
    cursor_mask = '0;
    for (int i = 0; i < DRAINS; i++) begin
      cursor_mask = cursor_mask | ({256{cursor_slot[i]}} & store_mask[i]);
    end
  end

  always_comb begin
    case (cursor_element[7:6])
      2'd0: mask_pair = cursor_mask[127:0];
      2'd1: mask_pair = cursor_mask[191:64];
      2'd2: mask_pair = cursor_mask[255:128];
      default: mask_pair = {cursor_mask[63:0], cursor_mask[255:192]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_loaded <= 1'b0;
      load_index <= '0;
    end else if (load) begin
      cursor_loaded <= 1'b1;
      load_index <= load_index + SI'(1);
    end else if (cursor_done) begin
      cursor_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cursor_finished <= (fin_valid && fin_index == load_index) ? fin_lines : store_finished[load_index];
    end else if (fin_cursor) begin
      cursor_finished <= fin_lines;
    end

    if (load) begin
      cursor_index <= load_index;
      cursor_select <= STORES'(1) << load_index;
      cursor_slot <= DRAINS'(1) << load_slot;
      cursor_line <= '0;
      cursor_lines <= store_lines[load_slot];
      cursor_addr_high <= store_line0[load_slot][41:6];
      cursor_addr_full <= full_groups(store_line0[load_slot][41:6]);
      cursor_addr_low <= store_line0[load_slot][5:0];
      cursor_addr_wrap <= 1'b0;
      cursor_tag <= store_tag[load_index];
      cursor_vl <= store_vl[load_slot];
      cursor_vstart <= store_vstart[load_slot];
      cursor_vm <= store_vm[load_slot];
      cursor_nf_m1 <= store_nf_m1[load_slot];
      cursor_esize <= store_esize[load_slot];
      cursor_skew <= store_skew[load_slot];
      cursor_step_element <= store_step_element[load_slot];
      cursor_step_offset <= load_step_offset;
      cursor_element <= 11'(signed'(store_element0[load_slot]));
      cursor_offset <= load_offset;
      cursor_carry <= load_carry;
      cursor_map <= store_following[load_slot];
      cursor_read <= store_words[load_slot];
    end else if (pick) begin
      cursor_line <= cursor_line + 6'd1;
      cursor_addr_low <= cursor_addr_low + 6'd1;
      cursor_addr_wrap <= cursor_addr_wrap || cursor_addr_low == 6'd63;
      cursor_element <= next_element;
      cursor_offset <= next_offset;
      cursor_carry <= next_carry;
      cursor_map <= cursor_following;
      cursor_read <= cursor_words;
    end
  end

  // Read stage (t+5)
  logic                 read_valid;
  logic                 read_squash;
  logic [SI-1:0]        read_index;
  logic [5:0]           read_line;
  logic [35:0]          read_addr_high;
  logic [4:0]           read_addr_full;
  logic [5:0]           read_addr_low;
  logic                 read_addr_wrap;
  logic [5:0]           read_tag;
  logic [7:0]           read_element;
  logic [2:0]           read_offset;
  logic [2:0]           read_nf_m1;
  logic [1:0]           read_esize;
  logic                 read_vm;
  logic [6:0]           read_low;
  logic [6:0]           read_high;
  logic [7:0][BW-1:0]   read_bank;
  logic [127:0]         read_mask;
  logic                 read_clk;
  logic [63:0]          read_active;

  // The read, window and word registers load whenever the stage in front of
  // them holds a line, picked or squashed or not; read_valid, window_valid and
  // word_valid say whether they hold one. This keeps the pick and the fault
  // compare off the gate enables (run route-8: cursor_line to this gate,
  // -156.8 ps).
  ssi_clock_gate read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cursor_loaded),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick;
    end
  end

  always_ff @(posedge read_clk) begin
    read_index <= cursor_index;
    read_line <= cursor_line;
    read_addr_high <= cursor_addr_high;
    read_addr_full <= cursor_addr_full;
    read_addr_low <= cursor_addr_low;
    read_addr_wrap <= cursor_addr_wrap;
    read_tag <= cursor_tag;
    read_element <= cursor_element[7:0];
    read_offset <= cursor_offset;
    read_nf_m1 <= cursor_nf_m1;
    read_esize <= cursor_esize;
    read_vm <= cursor_vm;
    read_low <= window_low;
    read_high <= window_high;
    read_bank <= cursor_read.bank;
    read_mask <= mask_pair;
  end

  assign read_squash = read_valid && flt_hit && read_index == flt_index;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      read_active[j] = 7'(j) >= read_low && 7'(j) < read_high && (!read_vm || read_mask[j + 32'(read_element[5:0])]);
    end
  end

  // Window stage (t+6)
  logic                          window_valid;
  logic                          window_squash;
  logic [SI-1:0]                 window_index;
  logic [5:0]                    window_line;
  logic [41:0]                   window_addr;
  logic [5:0]                    window_tag;
  logic [7:0]                    window_element;
  logic [2:0]                    window_offset;
  logic [2:0]                    window_nf_m1;
  logic [1:0]                    window_esize;
  logic [7:0][NUM_BANKS-1:0]     window_select;
  logic [63:0]                   window_active;
  logic                          window_load;
  logic                          window_clk;
  logic [70:0]                   unit_window;
  logic [63:0]                   unit_active;
  logic [63:0]                   line_be;

  assign window_load = read_valid && !read_squash;

  ssi_clock_gate window_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= window_load;
    end
  end

  always_ff @(posedge window_clk) begin
    window_index <= read_index;
    window_line <= read_line;
    window_addr <= {read_addr_wrap ? increment(read_addr_high, read_addr_full) : read_addr_high, read_addr_low};
    window_tag <= read_tag;
    window_element <= read_element;
    window_offset <= read_offset;
    window_nf_m1 <= read_nf_m1;
    window_esize <= read_esize;
    for (int w = 0; w < 8; w++) begin
      window_select[w] <= NUM_BANKS'(1) << read_bank[w];
    end
    window_active <= read_active;
  end

  assign window_squash = window_valid && flt_hit && window_index == flt_index;

  // Byte enables from the window
  always_comb begin
    for (int v = 0; v < 71; v++) begin
      unit_window[v] = 1'b0;
      for (int n = 1; n <= 8; n++) begin
        if (window_nf_m1 == 3'(n - 1) && v / n < 64) begin
          unit_window[v] = window_active[v / n];
        end
      end
    end
    for (int u = 0; u < 64; u++) begin
      unit_active[u] = unit_window[u + 32'(window_offset)];
    end
    for (int p = 0; p < 64; p++) begin
      line_be[p] = unit_active[p >> window_esize];
    end
  end

  // Word stage (t+7)
  logic                 word_valid;
  logic                 word_squash;
  logic                 word_empty;
  logic [SI-1:0]        word_index;
  logic [5:0]           word_line;
  logic [41:0]          word_addr;
  logic [5:0]           word_tag;
  logic [7:0]           word_element;
  logic [5:0]           word_first;
  logic [63:0]          word_be;
  logic [511:0]         word_data;
  logic [511:0]         west_words;
  logic [511:0]         east_words;
  logic                 word_load;
  logic                 word_clk;
  logic                 word_drop;

  assign word_load = window_valid && !window_squash;

  ssi_clock_gate word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  always_ff @(posedge word_clk) begin
    word_index <= window_index;
    word_line <= window_line;
    word_addr <= window_addr;
    word_tag <= window_tag;
    word_element <= window_element;
    word_first <= lowest_set(window_active);
    word_empty <= window_active == 64'd0;
    word_be <= line_be;
  end

  // Each line word picks its bank from the one-hot select in two halves, the banks
  // west and east of the control column, and each half's result crosses the die to
  // the word's own register. Nothing is shared between words, so each word's select
  // and register can sit in the lane band under its lanes.
  for (genvar w = 0; w < 8; w++) begin : gen_word
    always_comb begin
      west_words[64 * w +: 64] = '0;
      east_words[64 * w +: 64] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (b < WEST_BANKS) begin
          west_words[64 * w +: 64] = west_words[64 * w +: 64] | ({64{window_select[w][b]}} & rd_data[b]);
        end else begin
          east_words[64 * w +: 64] = east_words[64 * w +: 64] | ({64{window_select[w][b]}} & rd_data[b]);
        end
      end
    end

    always_ff @(posedge word_clk) begin
      word_data[64 * w +: 64] <= west_words[64 * w +: 64] | east_words[64 * w +: 64];
    end
  end

  assign word_squash = word_valid && flt_hit && word_index == flt_index;
  assign word_drop = word_valid && (word_empty || word_squash);

  assign lo_valid = word_valid && !word_empty && !word_squash;
  assign lo_data = word_data;
  assign lo_be = word_be;
  assign lo_addr = word_addr;
  assign lo_elem = word_element + 8'(word_first);
  assign lo_tag = word_tag;
  assign lo_index = word_index;
  assign lo_line = word_line;

  assign refund = 3'(read_squash) + 3'(window_squash) + 3'(word_drop);

  // Awaited credits, recorded fault
  logic [STORES-1:0][2:0]      released;
  logic [STORES-1:0][3:0]      remaining;
  logic [STORES-1:0][3:0]      waiting_next;
  logic [STORES-1:0]           fault_next;
  logic [STORES-1:0][5:0]      fault_line_next;
  logic [STORES-1:0][7:0]      fault_elem_next;

  always_comb begin
    for (int i = 0; i < STORES; i++) begin
      released[i] = 3'(credit_valid && credit_index == SI'(i))
                  + 3'(read_squash && read_index == SI'(i))
                  + 3'(window_squash && window_index == SI'(i))
                  + 3'(word_drop && word_index == SI'(i));
      remaining[i] = store_waiting[i] - 4'(released[i]);
      // The pick comes late, so it only chooses between two ready counts.
      waiting_next[i] = (pick && cursor_select[i]) ? remaining[i] + 4'd1 : remaining[i];
      fault_next[i] = store_fault[i];
      fault_line_next[i] = store_fault_line[i];
      fault_elem_next[i] = store_fault_elem[i];
      if (flt_hit && flt_index == SI'(i) && (!store_fault[i] || flt_number < store_fault_line[i])) begin
        fault_next[i] = 1'b1;
        fault_line_next[i] = flt_number;
        fault_elem_next[i] = flt_elem;
      end
    end
  end

  // Row return and completion
  logic                 free_ready;
  logic [2:0]           head_release;
  logic                 complete;

  assign free_ready = store_valid[free_pointer] && !store_freed[free_pointer] && store_last[free_pointer]
                   && store_drained[free_pointer] && !(read_valid && read_index == free_pointer);
  // A drained store takes no more picks. The head completes when this cycle's releases
  // clear its count.
  assign head_release = 3'(credit_valid && credit_index == head)
                      + 3'(read_squash && read_index == head)
                      + 3'(window_squash && window_index == head)
                      + 3'(word_drop && word_index == head);
  assign complete = store_valid[head] && store_last[head] && store_drained[head] && store_freed[head]
                 && store_waiting[head] == {1'b0, head_release} && !flt_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      draining <= '0;
      free_pointer <= '0;
      row_free_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      if (start) begin
        tail <= tail + SI'(1);
      end
      if (complete) begin
        head <= head + SI'(1);
      end
      count <= count + (SI + 1)'(start) - (SI + 1)'(complete);
      draining <= draining + (DI + 1)'(start) - (DI + 1)'(cursor_done);
      if (free_ready) begin
        free_pointer <= free_pointer + SI'(1);
      end
      row_free_valid <= free_ready;
      cmp_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    row_free_count <= store_rows[free_pointer];
    cmp_tag <= store_tag[head];
    cmp_fault <= fault_next[head];
    cmp_elem <= fault_next[head] ? fault_elem_next[head] : 8'd0;
  end

  // Table state
  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= '0;
      store_ready <= '0;
      store_last <= '0;
      store_drained <= '0;
      store_freed <= '0;
      store_fault <= '0;
      store_finished <= '0;
      store_waiting <= '0;
    end else begin
      for (int i = 0; i < STORES; i++) begin
        store_waiting[i] <= waiting_next[i];
        store_fault[i] <= fault_next[i];
        if (start_valid && start_index == SI'(i)) begin
          store_valid[i] <= 1'b1;
          store_last[i] <= 1'b0;
          store_drained[i] <= 1'b0;
          store_freed[i] <= 1'b0;
          store_fault[i] <= start_error;
          store_finished[i] <= '0;
          store_waiting[i] <= '0;
        end
        if (fin_valid && fin_index == SI'(i)) begin
          store_finished[i] <= fin_lines;
          store_last[i] <= fin_last;
        end
        if (cursor_done && cursor_select[i]) begin
          store_drained[i] <= 1'b1;
        end
        if (free_ready && free_pointer == SI'(i)) begin
          store_freed[i] <= 1'b1;
        end
        if (complete && head == SI'(i)) begin
          store_valid[i] <= 1'b0;
        end
      end
      for (int j = 0; j < DRAINS; j++) begin
        if (start_valid && start_index[DI-1:0] == DI'(j)) begin
          store_ready[j] <= 1'b0;
        end
        if (init_valid && init_index == DI'(j)) begin
          store_ready[j] <= 1'b1;
        end
      end
    end
  end

  // Table fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORES; i++) begin
      store_fault_line[i] <= fault_line_next[i];
      store_fault_elem[i] <= fault_elem_next[i];
      if (start_valid && start_index == SI'(i)) begin
        store_rows[i] <= start_rows;
        store_tag[i] <= start_tag;
        store_fault_elem[i] <= start_vstart[7:0];
        store_fault_line[i] <= '0;
      end
    end
    for (int j = 0; j < DRAINS; j++) begin
      if (start_valid && start_index[DI-1:0] == DI'(j)) begin
        store_lines[j] <= start_lines;
        store_line0[j] <= start_line0;
        store_vl[j] <= start_vl;
        store_vstart[j] <= start_vstart;
        store_vm[j] <= start_vm;
        store_nf_m1[j] <= start_nf_m1;
        store_esize[j] <= start_esize;
        store_skew[j] <= start_skew;
        store_step_element[j] <= start_step[9:3];
        store_step_offset[j] <= start_step[2:0];
      end
      if (init_valid && init_index == DI'(j)) begin
        store_element0[j] <= 10'(init_vstart) - 10'(init_segment[8:3]);
        store_offset0[j] <= init_segment[2:0];
        store_following[j] <= step_map(first_line(init_map), init_skew);
        store_words[j] <= map_words(first_line(init_map));
      end
    end
  end

  // Mask bits of each beat of field 0. They are registered before the write, because
  // the table takes the element size only in the cycle after the start and a store's
  // first mask can come in that cycle. A 2,048-bit register is four beats, so the
  // beat index has two bits.
  logic         mask_input_clk;
  logic         mask_write_valid;
  logic [DI-1:0]  mask_write_index;
  logic [1:0]   mask_write_beat;
  logic [63:0]  mask_write_bits;
  logic [1:0]   mask_esize;
  logic [255:0] mask_write;
  logic [255:0] mask_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_write_valid <= 1'b0;
    end else begin
      mask_write_valid <= mask_valid;
    end
  end

  ssi_clock_gate mask_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (mask_valid),
    .scan_en   (scan_en),
    .gated_clk (mask_input_clk)
  );

  always_ff @(posedge mask_input_clk) begin
    mask_write_index <= mask_index[DI-1:0];
    mask_write_beat <= mask_beat[1:0];
    mask_write_bits <= mask_bits;
  end

  assign mask_esize = store_esize[mask_write_index];

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      case (mask_esize)
        2'd0: begin
          mask_write[k] = 6'(mask_write_beat) == 6'(k >> 6);
          mask_data[k] = mask_write_bits[k % 64];
        end
        2'd1: begin
          mask_write[k] = 6'(mask_write_beat) == 6'(k >> 5);
          mask_data[k] = mask_write_bits[k % 32];
        end
        2'd2: begin
          mask_write[k] = 6'(mask_write_beat) == 6'(k >> 4);
          mask_data[k] = mask_write_bits[k % 16];
        end
        default: begin
          mask_write[k] = 6'(mask_write_beat) == 6'(k >> 3);
          mask_data[k] = mask_write_bits[k % 8];
        end
      endcase
    end
  end

  for (genvar i = 0; i < DRAINS; i++) begin : gen_mask
    logic         mask_clk;
    logic [255:0] mask;

    ssi_clock_gate mask_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (mask_write_valid && mask_write_index == DI'(i)),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      for (int k = 0; k < 256; k++) begin
        if (mask_write[k]) begin
          mask[k] <= mask_data[k];
        end
      end
    end

    assign store_mask[i] = mask;
  end

  logic unused_ok;
  assign unused_ok = &{1'b0, st_base[47:3], st_skew[BW-1:1], st_col0[BW-1:4], mask_beat[5:2], mask_index[SI-1:DI]};

endmodule
