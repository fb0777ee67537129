// Four-state reset check: no control output is unknown after the minimum reset

`timescale 1ns/1ps

module ssi_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rb_valid = 1'b0;
  logic rb_ready;
  logic [511:0] rb_data = 'x;
  logic [63:0] rb_emask = 'x;
  logic [2:0] rb_field = 'x;
  logic [5:0] rb_tag = 'x;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = 'x;
  logic ln_valid;
  logic [511:0] ln_data;
  logic [63:0] ln_be;
  logic [41:0] ln_addr;
  logic [7:0] ln_elem;
  logic [5:0] ln_tag;
  logic ln_credit = 1'b0;
  logic flt_valid = 1'b0;
  logic [5:0] flt_tag = 'x;
  logic [5:0] flt_line = 'x;
  logic cmp_valid;
  logic [5:0] cmp_tag;
  logic cmp_fault;
  logic [7:0] cmp_elem;
  logic reg_req = 1'b0;
  logic reg_we = 'x;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 'x;
  logic [23:0] scan_out;

  int errors = 0;

  ssi dut (.*);

  always #0.46875 clk = ~clk;

  // Control outputs, checked after each rising edge.
  // scan_out carries the last flop of each chain, which may be a datapath flop
  // without reset, so it is left out.
  task automatic check(input string when);
    logic [4:0] control;
    control = {rb_ready, desc_ready, ln_valid, cmp_valid, reg_ack};
    if ($isunknown(control)) begin
      $display("X on a control output %s: rb_ready=%b desc_ready=%b ln_valid=%b cmp_valid=%b reg_ack=%b",
               when, rb_ready, desc_ready, ln_valid, cmp_valid, reg_ack);
      errors++;
    end
  endtask

  initial begin
    // Two reset cycles from an unknown start, the specified minimum
    repeat (2) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // From the second cycle after reset every control output must be known
    @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      #0.1 check($sformatf("at %0t", $time));
    end

    // A register read must return known data
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h08;
    @(posedge clk);
    #0.1 reg_req = 1'b0;
    if (reg_ack !== 1'b1 || $isunknown(reg_rdata)) begin
      $display("STATUS read gave ack=%b data=%h", reg_ack, reg_rdata);
      errors++;
    end

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d", errors);
    end
    $finish;
  end

endmodule
