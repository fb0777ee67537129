// Transpose buffer, one SRAM bank per bank index

module ssi_transpose_buffer
  import ssi_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Per-bank buses are packed arrays indexed [bank]
  input  logic [NUM_BANKS-1:0] wr_en,
  input  logic [NUM_BANKS-1:0][5:0] wr_row,
  input  logic [NUM_BANKS-1:0][63:0] wr_data,
  input  logic [NUM_BANKS-1:0][7:0] wr_bytes,
  input  logic [NUM_BANKS-1:0] rd_en,
  input  logic [NUM_BANKS-1:0][5:0] rd_row,
  output logic [NUM_BANKS-1:0][63:0] rd_data
);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    ssi_bank u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .wr_en(wr_en[bank]),
      .wr_row(wr_row[bank]),
      .wr_data(wr_data[bank]),
      .wr_bytes(wr_bytes[bank]),
      .rd_en(rd_en[bank]),
      .rd_row(rd_row[bank]),
      .rd_data(rd_data[bank])
    );
  end

endmodule
