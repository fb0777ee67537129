// Register port: identity, control, status, sticky errors and event counters.
module ssi_reg_port
  import ssi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,

  // requests
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // block state
  output logic        ctrl_pause,
  input  logic [SI:0] st_count,
  input  logic [2:0]  desc_count,
  input  logic [3:0]  credits,
  input  logic        idle,
  input  logic        ev_walk,
  input  logic        ev_desc,
  input  logic        ev_fault_err,
  input  logic        ev_credit_err,
  input  logic        ev_line,
  input  logic        ev_store,
  input  logic        ev_fault,
  input  logic        ev_beat
);

  localparam logic [31:0] ID = {24'h5551_00, 8'(NUM_BANKS)};

  logic [3:0]  error;
  logic [31:0] lines;
  logic [31:0] stores;
  logic [31:0] faults;
  logic [31:0] beats;
  logic [5:0]  word;
  logic        read;
  logic        write;
  logic [3:0]  error_clear;
  logic [31:0] read_value;

  assign word = reg_addr[7:2];
  assign read = reg_req && !reg_we;
  assign write = reg_req && reg_we;
  assign error_clear = (write && word == 6'h03) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_pause <= 1'b0;
      error <= '0;
      lines <= '0;
      stores <= '0;
      faults <= '0;
      beats <= '0;
    end else begin
      if (write && word == 6'h01) begin
        ctrl_pause <= reg_wdata[0];
      end
      error <= (error & ~error_clear) | {ev_credit_err, ev_fault_err, ev_desc, ev_walk};
      lines <= lines + 32'(ev_line);
      stores <= stores + 32'(ev_store);
      faults <= faults + 32'(ev_fault);
      beats <= beats + 32'(ev_beat);
    end
  end

  // The acknowledge clears straight from the pin, so a request in the first
  // reset cycle is not acknowledged, and the reset one edge later undoes it.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // Read data
  always_comb begin
    case (word)
      6'h00: read_value = ID;
      6'h01: read_value = {31'd0, ctrl_pause};
      6'h02: read_value = {(23 - SI)'(0), st_count, idle, desc_count, credits};
      6'h03: read_value = {28'd0, error};
      6'h04: read_value = lines;
      6'h05: read_value = stores;
      6'h06: read_value = faults;
      6'h07: read_value = beats;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read ? read_value : 32'd0;
  end

  logic unused_ok;
  assign unused_ok = &{1'b0, reg_addr[1:0], reg_wdata[31:4]};

endmodule
