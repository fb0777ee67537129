// Wrapper of the 64 x 64 two-port register file macro

module ssi_sram_2p64x64 (
  input  logic clk,
  input  logic wr_en,
  input  logic [5:0] wr_row,
  input  logic [63:0] wr_data,
  input  logic [7:0] wr_bytes,
  input  logic rd_en,
  input  logic [5:0] rd_row,
  output logic [63:0] rd_data
);

  logic [63:0] wr_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      wr_mask[8*byte_index +: 8] = {8{wr_bytes[byte_index]}};
    end
  end

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .waddr_in(wr_row),
    .raddr_in(rd_row),
    .wen_in(wr_en),
    .ren_in(rd_en),
    .wdata_in(wr_data),
    .wmask_in(wr_mask),
    .rdata_out(rd_data)
  );

endmodule
