// Scatter crossbar from the pass register to the bank write registers

module ssi_crossbar
  import ssi_pkg::*;
(
  // Per-lane buses are packed arrays indexed [lane], per-bank buses [bank]
  input  logic [LANES-1:0][7:0] lane_data,
  input  logic [LANES-1:0][NUM_BANKS-1:0] lane_hit,
  input  logic [LANES-1:0][7:0] lane_slot,
  input  logic [NUM_BANKS-1:0] bank_en,
  input  logic [NUM_BANKS-1:0][5:0] bank_row,

  output logic [NUM_BANKS-1:0] wr_en,
  output logic [NUM_BANKS-1:0][5:0] wr_row,
  output logic [NUM_BANKS-1:0][63:0] wr_data,
  output logic [NUM_BANKS-1:0][7:0] wr_bytes
);

  localparam int GROUPS = LANES / 4;
  localparam int BLOCKS = GROUPS / 4;

  // Each byte slot ORs its 64 lanes in three levels of four. The levels are
  // named so that synthesis starts from a balanced tree, because the slot
  // inputs arrive over a long wire and leave little time for depth.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic [LANES-1:0] select;
      logic [GROUPS-1:0][7:0] group_data;
      logic [GROUPS-1:0] group_hit;
      logic [BLOCKS-1:0][7:0] block_data;
      logic [BLOCKS-1:0] block_hit;

      // Lane selects
      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          select[lane] = lane_hit[lane][bank] & lane_slot[lane][slot];
        end
      end

      // Groups of four lanes
      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          group_data[group] = 8'h00;
          group_hit[group] = 1'b0;
          for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
            group_data[group] = group_data[group] | ({8{select[lane]}} & lane_data[lane]);
            group_hit[group] = group_hit[group] | select[lane];
          end
        end
      end

      // Blocks of four groups
      always_comb begin
        for (int block = 0; block < BLOCKS; block++) begin
          block_data[block] = 8'h00;
          block_hit[block] = 1'b0;
          for (int group = 4 * block; group < 4 * block + 4; group++) begin
            block_data[block] = block_data[block] | group_data[group];
            block_hit[block] = block_hit[block] | group_hit[group];
          end
        end
      end

      // Slot output
      always_comb begin
        wr_data[bank][8*slot +: 8] = 8'h00;
        wr_bytes[bank][slot] = 1'b0;
        for (int block = 0; block < BLOCKS; block++) begin
          wr_data[bank][8*slot +: 8] = wr_data[bank][8*slot +: 8] | block_data[block];
          wr_bytes[bank][slot] = wr_bytes[bank][slot] | block_hit[block];
        end
      end
    end
  end

  assign wr_en = bank_en;
  assign wr_row = bank_row;

endmodule
