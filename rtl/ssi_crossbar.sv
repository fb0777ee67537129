// Byte selection of one bank column from the lane trunks

module ssi_crossbar
  import ssi_pkg::*;
#(
  parameter int BANK = 0
) (
  // Per-lane buses are packed arrays indexed [lane], lane phases [lane % 8]
  input  logic [LANES-1:0][7:0] lane_data,
  input  logic [LANES-1:0] lane_go,
  input  logic [LANES-1:0][BANK_BITS-1:0] lane_bank,
  input  logic [7:0][7:0] phase_slot,

  output logic [63:0] wr_data,
  output logic [7:0] wr_bytes
);

  localparam int GROUPS = LANES / 4;
  localparam int BLOCKS = GROUPS / 4;

  // Lanes granted to this bank
  logic [LANES-1:0] hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hit[lane] = lane_go[lane] && lane_bank[lane] == BANK_BITS'(BANK);
    end
  end

  // Each byte slot ORs its 64 lanes in three levels of four. The levels are
  // named so that synthesis starts from a balanced tree, because the lane
  // trunks arrive over a long wire and leave little time for depth.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [LANES-1:0] select;
    logic [GROUPS-1:0][7:0] group_data;
    logic [GROUPS-1:0] group_hit;
    logic [BLOCKS-1:0][7:0] block_data;
    logic [BLOCKS-1:0] block_hit;

    // Lane selects
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        select[lane] = hit[lane] & phase_slot[lane % 8][slot];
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
      wr_data[8*slot +: 8] = 8'h00;
      wr_bytes[slot] = 1'b0;
      for (int block = 0; block < BLOCKS; block++) begin
        wr_data[8*slot +: 8] = wr_data[8*slot +: 8] | block_data[block];
        wr_bytes[slot] = wr_bytes[slot] | block_hit[block];
      end
    end
  end

endmodule
