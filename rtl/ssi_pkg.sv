// Shared sizes, descriptor layout and bank map of the segment store interleaver

package ssi_pkg;

  // Every unit imports the package and uses only part of it.
  /* verilator lint_off UNUSEDPARAM */

  // Sizes
  localparam int NUM_BANKS = 16;
  localparam int ROWS = 64;
  localparam int LANES = 64;
  localparam int DESC_DEPTH = 4;
  localparam int STORES = 16;
  localparam int CREDITS = 8;

  // Five bits hold every bank index and count for 14 to 20 banks.
  localparam int BW = 5;
  localparam int SI = $clog2(STORES);

  // Bank index of a lane on the crossbar trunks
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // Descriptor
  typedef struct packed {
    logic [49:0] reserved;
    logic [5:0] tag;
    logic vm;
    logic [8:0] vstart;
    logic [8:0] vl;
    logic [1:0] esize;
    logic [2:0] nf_m1;
    logic [47:0] base;
  } desc_t;

  // Bank map. The fields are as wide as the table's largest entries (d = 1,
  // c0 = 15), because a register bit that no entry sets would be constant.
  localparam int SKEW_BITS = 1;
  localparam int COL_BITS = 4;

  typedef struct packed {
    logic [SKEW_BITS-1:0] skew;
    logic [COL_BITS-1:0] col0;
  } map_t;

  function automatic map_t map_params(input logic [1:0] esize, input logic [2:0] nf_m1, input logic [2:0] base_low);
    map_t map;
    // Table found for 16 banks by the reference model's search. Any skew up to
    // NUM_BANKS - 8 keeps a line in eight banks, so other bank counts still work.
    casez ({esize, nf_m1, base_low})
      // E=2, nf 7 and 8
      8'b01_110_000: map = {SKEW_BITS'(1), COL_BITS'(4)};
      8'b01_110_010: map = {SKEW_BITS'(1), COL_BITS'(3)};
      8'b01_110_1?0: map = {SKEW_BITS'(1), COL_BITS'(3)};
      8'b01_111_0?0: map = {SKEW_BITS'(1), COL_BITS'(0)};
      8'b01_111_100: map = {SKEW_BITS'(1), COL_BITS'(0)};
      8'b01_111_110: map = {SKEW_BITS'(1), COL_BITS'(15)};
      // E=4, nf 4, 7 and 8
      8'b10_011_?00: map = {SKEW_BITS'(1), COL_BITS'(0)};
      8'b10_110_000: map = {SKEW_BITS'(1), COL_BITS'(3)};
      8'b10_110_100: map = {SKEW_BITS'(1), COL_BITS'(2)};
      8'b10_111_?00: map = {SKEW_BITS'(1), COL_BITS'(0)};
      // E=8, nf 4 and 8
      8'b11_011_000: map = {SKEW_BITS'(1), COL_BITS'(0)};
      8'b11_111_000: map = {SKEW_BITS'(1), COL_BITS'(0)};
      default: map = {SKEW_BITS'(0), COL_BITS'(0)};
    endcase
    return map;
  endfunction

  // Word G of a store lives in bank (G + d * floor(G / NB)) mod NB.
  function automatic logic [BW-1:0] bank_of(input logic [8:0] word, input logic [BW-1:0] skew);
    int unsigned column;
    int unsigned offset;
    column = int'(word) % NUM_BANKS;
    offset = int'(word) / NUM_BANKS;
    return BW'((column + int'(skew) * offset) % NUM_BANKS);
  endfunction

  // Row of word G counted from the store's start row
  function automatic logic [BW-1:0] row_offset_of(input logic [8:0] word);
    return BW'(int'(word) / NUM_BANKS);
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
