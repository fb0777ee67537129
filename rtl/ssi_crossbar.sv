// Scatter crossbar from the pass register to the bank write registers

module ssi_crossbar
  import ssi_pkg::*;
(
  // Per-lane buses are packed arrays indexed [lane], per-bank buses [bank]
  input  logic [LANES-1:0][7:0] lane_data,
  input  logic [LANES-1:0] lane_grant,
  input  logic [LANES-1:0][BW-1:0] lane_bank,
  input  logic [LANES-1:0][2:0] lane_slot,
  input  logic [NUM_BANKS-1:0] bank_en,
  input  logic [NUM_BANKS-1:0][5:0] bank_row,

  output logic [NUM_BANKS-1:0] wr_en,
  output logic [NUM_BANKS-1:0][5:0] wr_row,
  output logic [NUM_BANKS-1:0][63:0] wr_data,
  output logic [NUM_BANKS-1:0][7:0] wr_bytes
);

  logic [LANES-1:0][NUM_BANKS-1:0] bank_hit;
  logic [LANES-1:0][7:0] slot_hit;

  // Lane decode
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_hit[lane][bank] = lane_grant[lane] && lane_bank[lane] == BW'(bank);
      end
      for (int slot = 0; slot < 8; slot++) begin
        slot_hit[lane][slot] = lane_slot[lane] == 3'(slot);
      end
    end
  end

  // Byte selection
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      always_comb begin
        wr_data[bank][8*slot +: 8] = 8'h00;
        wr_bytes[bank][slot] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          wr_data[bank][8*slot +: 8] = wr_data[bank][8*slot +: 8] | ({8{bank_hit[lane][bank] & slot_hit[lane][slot]}} & lane_data[lane]);
          wr_bytes[bank][slot] = wr_bytes[bank][slot] | (bank_hit[lane][bank] & slot_hit[lane][slot]);
        end
      end
    end
  end

  assign wr_en = bank_en;
  assign wr_row = bank_row;

endmodule
