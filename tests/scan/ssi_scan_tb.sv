// Scan shift check: every chain returns a random stream with its traced length and polarity

`timescale 1ns/1ps

module ssi_scan_tb;

  parameter int chain_count = 24;
  parameter int chain_max = 600;

  // rst_n is held low for the first half and high for the second, each half longer than any chain.
  localparam int half = chain_max + 32;
  localparam int cycles = 2 * half;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [chain_count-1:0] scan_in = '0;
  logic [chain_count-1:0] scan_out;

  // Functional inputs float
  ssi dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #0.46875 clk = ~clk;

  int length [chain_count];
  bit invert [chain_count];
  int errors [chain_count];
  logic [chain_count-1:0] sent [cycles];
  bit failed = 1'b0;
  string polarity;

  initial begin
    `include "chains.svh"
    for (int chain = 0; chain < chain_count; chain++) begin
      errors[chain] = 0;
    end

    // After a given number of shift edges, scan_out holds what went in that many chain lengths ago
    for (int cycle = 0; cycle < cycles; cycle++) begin
      rst_n = (cycle >= half);
      sent[cycle] = $urandom;
      scan_in = sent[cycle];
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain])) begin
          errors[chain]++;
        end
      end
      @(posedge clk);
      #0.1;
    end

    // Results
    for (int chain = 0; chain < chain_count; chain++) begin
      polarity = invert[chain] ? "inverting" : "non-inverting";
      if (errors[chain] == 0 && length[chain] > 0 && length[chain] <= chain_max) begin
        $display("chain %0d length %0d %0s PASS", chain, length[chain], polarity);
      end else begin
        $display("chain %0d length %0d %0s FAIL %0d mismatches", chain, length[chain], polarity, errors[chain]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
