// Segment store interleaver, top level

module ssi
  import ssi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // register beats
  input  logic          rb_valid,
  output logic          rb_ready,
  input  logic [511:0]  rb_data,
  input  logic [63:0]   rb_emask,
  input  logic [2:0]    rb_field,
  input  logic [5:0]    rb_tag,

  // descriptors
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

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
  output logic          cmp_valid,
  output logic [5:0]    cmp_tag,
  output logic          cmp_fault,
  output logic [7:0]    cmp_elem,

  // registers
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // scan
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  // Reset register. Only the ready and acknowledge registers see the pin itself.
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Sequencer to line drain
  logic                              st_valid;
  logic                              st_ready;
  logic [SI-1:0]                     st_index;
  logic [47:0]                       st_base;
  logic [2:0]                        st_nf_m1;
  logic [1:0]                        st_esize;
  logic [8:0]                        st_vl;
  logic [8:0]                        st_vstart;
  logic                              st_vm;
  logic [5:0]                        st_tag;
  logic                              st_error;
  logic [41:0]                       st_line0;
  logic [5:0]                        st_lines;
  logic [2:0]                        st_word0;
  logic [BW-1:0]                     st_skew;
  logic [BW-1:0]                     st_col0;
  logic [5:0]                        st_row0;
  logic [4:0]                        st_rows;
  logic                              mask_valid;
  logic [SI-1:0]                     mask_index;
  logic [5:0]                        mask_beat;
  logic [63:0]                       mask_bits;
  logic                              fin_valid;
  logic [SI-1:0]                     fin_index;
  logic [5:0]                        fin_lines;
  logic                              fin_last;
  logic                              row_free_valid;
  logic [4:0]                        row_free_count;

  // Pass register and bank buses
  logic [LANES-1:0][7:0]             lane_data;
  logic [LANES-1:0]                  lane_go;
  logic [LANES-1:0][BANK_BITS-1:0]   lane_bank;
  logic [7:0][7:0]                   phase_slot;
  logic [NUM_BANKS-1:0]              bank_en;
  logic [NUM_BANKS-1:0][5:0]         bank_row;
  logic [NUM_BANKS-1:0]              rd_en;
  logic [NUM_BANKS-1:0][5:0]         rd_row;
  logic [NUM_BANKS-1:0][63:0]        rd_data;

  // Line drain and store-queue port
  logic                              credit_ok;
  logic                              pick;
  logic [2:0]                        refund;
  logic                              credit_valid;
  logic [SI-1:0]                     credit_index;
  logic                              flt_hit;
  logic [SI-1:0]                     flt_index;
  logic [5:0]                        flt_number;
  logic [7:0]                        flt_elem;
  logic                              flt_busy;
  logic                              lo_valid;
  logic [511:0]                      lo_data;
  logic [63:0]                       lo_be;
  logic [41:0]                       lo_addr;
  logic [7:0]                        lo_elem;
  logic [5:0]                        lo_tag;
  logic [SI-1:0]                     lo_index;
  logic [5:0]                        lo_line;

  // Status and events
  logic                              ctrl_pause;
  logic [SI:0]                       st_count;
  logic                              holding;
  logic [2:0]                        desc_count;
  logic [3:0]                        credits;
  logic                              ev_walk;
  logic                              ev_desc;
  logic                              ev_beat;
  logic                              ev_line;
  logic                              ev_fault;
  logic                              ev_fault_err;
  logic                              ev_credit_err;

  ssi_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .scan_en        (scan_en),
    .rb_valid       (rb_valid),
    .rb_ready       (rb_ready),
    .rb_data        (rb_data),
    .rb_emask       (rb_emask),
    .rb_field       (rb_field),
    .rb_tag         (rb_tag),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_index       (st_index),
    .st_base        (st_base),
    .st_nf_m1       (st_nf_m1),
    .st_esize       (st_esize),
    .st_vl          (st_vl),
    .st_vstart      (st_vstart),
    .st_vm          (st_vm),
    .st_tag         (st_tag),
    .st_error       (st_error),
    .st_line0       (st_line0),
    .st_lines       (st_lines),
    .st_word0       (st_word0),
    .st_skew        (st_skew),
    .st_col0        (st_col0),
    .st_row0        (st_row0),
    .st_rows        (st_rows),
    .mask_valid     (mask_valid),
    .mask_index     (mask_index),
    .mask_beat      (mask_beat),
    .mask_bits      (mask_bits),
    .fin_valid      (fin_valid),
    .fin_index      (fin_index),
    .fin_lines      (fin_lines),
    .fin_last       (fin_last),
    .row_free_valid (row_free_valid),
    .row_free_count (row_free_count),
    .lane_data      (lane_data),
    .lane_go        (lane_go),
    .lane_bank      (lane_bank),
    .phase_slot     (phase_slot),
    .bank_en        (bank_en),
    .bank_row       (bank_row),
    .desc_count     (desc_count),
    .holding        (holding),
    .ev_walk        (ev_walk),
    .ev_desc        (ev_desc),
    .ev_beat        (ev_beat)
  );

  // Each bank column selects its own bytes from the lane trunks.
  ssi_transpose_buffer u_transpose_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .scan_en    (scan_en),
    .lane_data  (lane_data),
    .lane_go    (lane_go),
    .lane_bank  (lane_bank),
    .phase_slot (phase_slot),
    .wr_en      (bank_en),
    .wr_row     (bank_row),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data)
  );

  ssi_line_drain u_line_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .scan_en        (scan_en),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_index       (st_index),
    .st_base        (st_base),
    .st_nf_m1       (st_nf_m1),
    .st_esize       (st_esize),
    .st_vl          (st_vl),
    .st_vstart      (st_vstart),
    .st_vm          (st_vm),
    .st_tag         (st_tag),
    .st_error       (st_error),
    .st_line0       (st_line0),
    .st_lines       (st_lines),
    .st_word0       (st_word0),
    .st_skew        (st_skew),
    .st_col0        (st_col0),
    .st_row0        (st_row0),
    .st_rows        (st_rows),
    .mask_valid     (mask_valid),
    .mask_index     (mask_index),
    .mask_beat      (mask_beat),
    .mask_bits      (mask_bits),
    .fin_valid      (fin_valid),
    .fin_index      (fin_index),
    .fin_lines      (fin_lines),
    .fin_last       (fin_last),
    .row_free_valid (row_free_valid),
    .row_free_count (row_free_count),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .credit_ok      (credit_ok),
    .pick           (pick),
    .refund         (refund),
    .credit_valid   (credit_valid),
    .credit_index   (credit_index),
    .flt_hit        (flt_hit),
    .flt_index      (flt_index),
    .flt_number     (flt_number),
    .flt_elem       (flt_elem),
    .flt_busy       (flt_busy),
    .lo_valid       (lo_valid),
    .lo_data        (lo_data),
    .lo_be          (lo_be),
    .lo_addr        (lo_addr),
    .lo_elem        (lo_elem),
    .lo_tag         (lo_tag),
    .lo_index       (lo_index),
    .lo_line        (lo_line),
    .cmp_valid      (cmp_valid),
    .cmp_tag        (cmp_tag),
    .cmp_fault      (cmp_fault),
    .cmp_elem       (cmp_elem),
    .ctrl_pause     (ctrl_pause),
    .st_count       (st_count)
  );

  ssi_sq_port u_sq_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .scan_en       (scan_en),
    .lo_valid      (lo_valid),
    .lo_data       (lo_data),
    .lo_be         (lo_be),
    .lo_addr       (lo_addr),
    .lo_elem       (lo_elem),
    .lo_tag        (lo_tag),
    .lo_index      (lo_index),
    .lo_line       (lo_line),
    .ln_valid      (ln_valid),
    .ln_data       (ln_data),
    .ln_be         (ln_be),
    .ln_addr       (ln_addr),
    .ln_elem       (ln_elem),
    .ln_tag        (ln_tag),
    .ln_credit     (ln_credit),
    .flt_valid     (flt_valid),
    .flt_tag       (flt_tag),
    .flt_line      (flt_line),
    .credit_ok     (credit_ok),
    .pick          (pick),
    .refund        (refund),
    .credit_valid  (credit_valid),
    .credit_index  (credit_index),
    .flt_hit       (flt_hit),
    .flt_index     (flt_index),
    .flt_number    (flt_number),
    .flt_elem      (flt_elem),
    .flt_busy      (flt_busy),
    .credits       (credits),
    .ev_line       (ev_line),
    .ev_fault      (ev_fault),
    .ev_fault_err  (ev_fault_err),
    .ev_credit_err (ev_credit_err)
  );

  // Idle while no store is in the sequencer's stages or in the store table
  ssi_reg_port u_reg_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .ctrl_pause    (ctrl_pause),
    .st_count      (st_count),
    .desc_count    (desc_count),
    .credits       (credits),
    .idle          (st_count == '0 && !holding),
    .ev_walk       (ev_walk),
    .ev_desc       (ev_desc),
    .ev_fault_err  (ev_fault_err),
    .ev_credit_err (ev_credit_err),
    .ev_line       (ev_line),
    .ev_store      (cmp_valid),
    .ev_fault      (ev_fault),
    .ev_beat       (ev_beat)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 24'd0;

  logic unused_ok;
  assign unused_ok = &{1'b0, scan_in};

endmodule
