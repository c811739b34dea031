// Shaper top: resets, the flow-state pipeline, the wheel and the interface units

// rst_n clears enq_ready and gnt_valid at once and also feeds its synchronizer, and the
// synchronized reset is data to the flops that drive macro pins, so both nets are
// meant to reach asynchronous and synchronous inputs alike
/* verilator lint_off SYNCASYNCNET */
module shp_top #(
  parameter int NS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  input  logic        enq_valid,
  input  logic [47:0] enq_data,
  output logic        enq_ready,

  output logic        gnt_valid,
  output logic [31:0] gnt_data,
  input  logic        gnt_ready,

  input  logic        hl_valid,
  input  logic [31:0] hl_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int AW = $clog2(NS);

  // Resets and test enable
  logic rst_n_core;
  logic rrst_n_ring;
  logic test_en;
  /* verilator lint_on SYNCASYNCNET */

  shp_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_core)
  );

  shp_rst_sync u_rrst_sync (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rrst_n_ring)
  );

  assign test_en = scan_en | scan_mode;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // Core control and wheel
  logic          unused_init_done;
  logic          run;
  logic          tick;
  logic          search_en;
  logic          pop_valid;
  logic [9:0]    pop_flow;
  logic          pin_pop_valid;
  logic [9:0]    pin_pop_flow;
  logic [AW-1:0] gap;
  logic          ins_d_valid;
  logic [9:0]    ins_d_flow;
  logic [AW-1:0] ins_d_offset;
  logic          ins_d_tail;
  logic          ins_e_valid;
  logic [9:0]    ins_e_flow;

  // Enqueue
  logic          desc_valid;
  logic [9:0]    desc_flow;
  logic          desc_queue;
  logic [13:0]   desc_len;
  logic          desc_ecn_capable;

  // Returns
  logic          ret_valid;
  logic [9:0]    ret_flow;
  logic          ret_queue;
  logic [13:0]   ret_len;
  logic          ret_ecn_capable;
  logic          ret_empty;
  logic          ret_pop;
  logic          ret_overflow;

  // Grants and grant table
  logic          gnt_push;
  logic [31:0]   gnt_word;
  logic          gnt_taken;
  logic [4:0]    table_free;
  logic [2:0]    fifo_free;
  logic [9:0]    d_lookup_flow;
  logic [1:0]    d_awaited;
  logic          r_lookup_valid;
  logic [9:0]    r_lookup_flow;
  logic          r_lookup_queue;
  logic          r_match;

  // Configuration access
  logic          cfg_req_valid;
  logic          cfg_req_write;
  logic [1:0]    cfg_req_space;
  logic [9:0]    cfg_req_addr;
  logic [63:0]   cfg_req_wdata;
  logic          cfg_done;
  logic [63:0]   cfg_rdata;

  // Registers and counters
  logic          reg_valid;
  logic          reg_write;
  logic [15:0]   reg_index;
  logic [31:0]   reg_wdata;
  logic          reg_known;
  logic [31:0]   reg_rdata;
  logic [3:0]    slot_shift;
  logic          enq_drop;
  logic          ret_unmatched;

  // Ring crossing
  logic          ring_req;
  logic          ring_req_read;
  logic [7:0]    ring_req_space;
  logic [15:0]   ring_req_addr;
  logic [63:0]   ring_req_data;
  logic          ring_ack;
  logic          ring_ack_error;
  logic [63:0]   ring_ack_rdata;

  shp_fsp #(
    .NS (NS)
  ) u_fsp (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .rst_n_pin        (rst_n),
    .test_en          (test_en),
    .run              (run),
    .tick             (tick),
    .search_en        (search_en),
    .pop_valid        (pop_valid),
    .pop_flow         (pop_flow),
    .pin_pop_valid    (pin_pop_valid),
    .pin_pop_flow     (pin_pop_flow),
    .gap              (gap),
    .ins_d_valid      (ins_d_valid),
    .ins_d_flow       (ins_d_flow),
    .ins_d_offset     (ins_d_offset),
    .ins_d_tail       (ins_d_tail),
    .ins_e_valid      (ins_e_valid),
    .ins_e_flow       (ins_e_flow),
    .slot_shift       (slot_shift),
    .enq_ready        (enq_ready),
    .desc_valid       (desc_valid),
    .desc_flow        (desc_flow),
    .desc_queue       (desc_queue),
    .desc_len         (desc_len),
    .desc_ecn_capable (desc_ecn_capable),
    .ret_valid        (ret_valid),
    .ret_flow         (ret_flow),
    .ret_queue        (ret_queue),
    .ret_len          (ret_len),
    .ret_ecn_capable  (ret_ecn_capable),
    .ret_empty        (ret_empty),
    .ret_pop          (ret_pop),
    .r_lookup_valid   (r_lookup_valid),
    .r_lookup_flow    (r_lookup_flow),
    .r_lookup_queue   (r_lookup_queue),
    .r_match          (r_match),
    .d_lookup_flow    (d_lookup_flow),
    .d_awaited        (d_awaited),
    .gnt_push         (gnt_push),
    .gnt_word         (gnt_word),
    .table_free       (table_free),
    .fifo_free        (fifo_free),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_space    (cfg_req_space),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .enq_drop         (enq_drop),
    .ret_unmatched    (ret_unmatched),
    .init_done        (unused_init_done)
  );

  shp_wheel #(
    .NS (NS)
  ) u_wheel (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .test_en      (test_en),
    .run          (run),
    .tick         (tick),
    .search_en    (search_en),
    .pop_valid    (pop_valid),
    .pop_flow     (pop_flow),
    .pin_pop_valid (pin_pop_valid),
    .pin_pop_flow  (pin_pop_flow),
    .gap          (gap),
    .ins_d_valid  (ins_d_valid),
    .ins_d_flow   (ins_d_flow),
    .ins_d_offset (ins_d_offset),
    .ins_d_tail   (ins_d_tail),
    .ins_e_valid  (ins_e_valid),
    .ins_e_flow   (ins_e_flow)
  );

  shp_enq u_enq (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .enq_valid        (enq_valid),
    .enq_data         (enq_data),
    .enq_ready        (enq_ready),
    .desc_valid       (desc_valid),
    .desc_flow        (desc_flow),
    .desc_queue       (desc_queue),
    .desc_len         (desc_len),
    .desc_ecn_capable (desc_ecn_capable)
  );

  shp_hl u_hl (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .hl_valid        (hl_valid),
    .hl_data         (hl_data),
    .accept          (run),
    .ret_valid       (ret_valid),
    .ret_flow        (ret_flow),
    .ret_queue       (ret_queue),
    .ret_len         (ret_len),
    .ret_ecn_capable (ret_ecn_capable),
    .ret_empty       (ret_empty),
    .ret_pop         (ret_pop),
    .ret_overflow    (ret_overflow)
  );

  shp_gnt u_gnt (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .rst_n_pin      (rst_n),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data),
    .gnt_ready      (gnt_ready),
    .gnt_taken      (gnt_taken),
    .gnt_push       (gnt_push),
    .gnt_word       (gnt_word),
    .table_free     (table_free),
    .fifo_free      (fifo_free),
    .d_lookup_flow  (d_lookup_flow),
    .d_awaited      (d_awaited),
    .r_lookup_valid (r_lookup_valid),
    .r_lookup_flow  (r_lookup_flow),
    .r_lookup_queue (r_lookup_queue),
    .r_match        (r_match)
  );

  shp_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .acc_valid     (reg_valid),
    .acc_write     (reg_write),
    .acc_index     (reg_index),
    .acc_wdata     (reg_wdata),
    .acc_known     (reg_known),
    .acc_rdata     (reg_rdata),
    .ret_overflow  (ret_overflow),
    .ret_unmatched (ret_unmatched),
    .enq_drop      (enq_drop),
    .gnt_taken     (gnt_taken),
    .slot_shift    (slot_shift)
  );

  shp_cfg_cdc u_cfg_cdc (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .run           (run),
    .req           (ring_req),
    .req_read      (ring_req_read),
    .req_space     (ring_req_space),
    .req_addr      (ring_req_addr),
    .req_data      (ring_req_data),
    .ack           (ring_ack),
    .ack_error     (ring_ack_error),
    .ack_rdata     (ring_ack_rdata),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_known     (reg_known),
    .reg_rdata     (reg_rdata),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_space (cfg_req_space),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata)
  );

  shp_ring u_ring (
    .rclk           (rclk),
    .rrst_n         (rrst_n_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_read       (ring_req_read),
    .req_space      (ring_req_space),
    .req_addr       (ring_req_addr),
    .req_data       (ring_req_data),
    .ack            (ring_ack),
    .ack_error      (ring_ack_error),
    .ack_rdata      (ring_ack_rdata)
  );

endmodule
