// The store-queue port registers each line for the ln_ outputs and keeps the credit
// count that the drain picks against. Sent lines wait in a queue of eight until their
// credits come back in send order, and a fault is looked up in that queue to find the
// store and line it names, which the drain then records and squashes.
module ssi_sq_port
  import ssi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reset,
  input  logic          scan_en,

  // line from the drain
  input  logic          lo_valid,
  input  logic [511:0]  lo_data,
  input  logic [63:0]   lo_be,
  input  logic [41:0]   lo_addr,
  input  logic [7:0]    lo_elem,
  input  logic [5:0]    lo_tag,
  input  logic [SI-1:0] lo_index,
  input  logic [5:0]    lo_line,

  // store queue
  output logic          ln_valid,
  output logic [511:0]  ln_data,
  output logic [63:0]   ln_be,
  output logic [41:0]   ln_addr,
  output logic [7:0]    ln_elem,
  output logic [5:0]    ln_tag,
  input  logic          ln_credit,
  input  logic          flt_valid,
  input  logic [5:0]    flt_tag,
  input  logic [5:0]    flt_line,

  // drain
  output logic          credit_ok,
  input  logic          pick,
  input  logic [2:0]    refund,
  output logic          credit_valid,
  output logic [SI-1:0] credit_index,
  output logic          flt_hit,
  output logic [SI-1:0] flt_index,
  output logic [5:0]    flt_number,
  output logic [7:0]    flt_elem,
  output logic          flt_busy,

  // register port
  output logic [3:0]    credits,
  output logic          ev_line,
  output logic          ev_fault,
  output logic          ev_fault_err,
  output logic          ev_credit_err
);

  localparam logic [4:0] FULL = 5'(CREDITS);

  // Line output register
  logic line_clk;

  ssi_clock_gate line_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lo_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ln_valid <= 1'b0;
    end else begin
      ln_valid <= lo_valid;
    end
  end

  always_ff @(posedge line_clk) begin
    ln_data <= lo_data;
    ln_be <= lo_be;
    ln_addr <= lo_addr;
    ln_elem <= lo_elem;
    ln_tag <= lo_tag;
  end

  // Inputs from the store queue
  logic       credit_in;
  logic       fault_in;
  logic [5:0] fault_tag;
  logic [5:0] fault_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      fault_in <= 1'b0;
    end else begin
      credit_in <= ln_credit;
      fault_in <= flt_valid;
    end
  end

  always_ff @(posedge clk) begin
    fault_tag <= flt_tag;
    fault_line <= flt_line;
  end

  // Sent-line queue state, ahead of the count that it guards
  logic [7:0]      queue_valid;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic            pop;

  // A credit counts only while a sent line awaits it. Picked lines that have not
  // left yet hold their credits too, so a credit judged against the count alone
  // could be taken for one of them and let a ninth line out.
  assign pop = credit_in && queue_valid[queue_head];

  // Credit count. Both outcomes of the pick are worked out ahead, because the pick is
  // decided late in the drain and should only choose between them.
  logic [4:0] count;
  logic [4:0] count_next;
  logic [4:0] count_next_pick;

  assign credits = count[3:0];
  assign credit_ok = count != 5'd0;
  assign count_next = count + 5'(refund) + 5'(pop);
  assign count_next_pick = count_next - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= FULL;
      ev_credit_err <= 1'b0;
    end else begin
      count <= pick ? count_next_pick : count_next;
      ev_credit_err <= credit_in && !queue_valid[queue_head];
    end
  end

  // Sent-line queue
  logic [7:0][SI-1:0] queue_index;
  logic [7:0][5:0] queue_line;
  logic [7:0][5:0] queue_addr;
  logic [7:0][5:0] queue_tag;
  logic [7:0][7:0] queue_elem;

  assign credit_valid = pop;
  assign credit_index = queue_index[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 3'd1;
      end
      if (lo_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lo_valid) begin
      queue_index[queue_tail] <= lo_index;
      queue_line[queue_tail] <= lo_line;
      queue_addr[queue_tail] <= lo_addr[5:0];
      queue_tag[queue_tail] <= lo_tag;
      queue_elem[queue_tail] <= lo_elem;
    end
  end

  // Fault lookup
  logic [7:0] match;
  logic [SI-1:0] match_index;
  logic [5:0] match_line;
  logic [7:0] match_elem;

  always_comb begin
    match_index = '0;
    match_line = '0;
    match_elem = '0;
    for (int i = 0; i < 8; i++) begin
      match[i] = queue_valid[i] && queue_tag[i] == fault_tag && queue_addr[i] == fault_line;
      if (match[i]) begin
        match_index = match_index | queue_index[i];
        match_line = match_line | queue_line[i];
        match_elem = match_elem | queue_elem[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flt_hit <= 1'b0;
      ev_fault_err <= 1'b0;
    end else begin
      flt_hit <= fault_in && match != 8'd0;
      ev_fault_err <= fault_in && match == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    flt_index <= match_index;
    flt_number <= match_line;
    flt_elem <= match_elem;
  end

  assign flt_busy = fault_in;
  assign ev_line = ln_valid;
  assign ev_fault = flt_hit;

endmodule
