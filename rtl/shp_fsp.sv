// Flow-state pipeline: the only user of the nine per-flow memories. Every period
// it runs one decision (D) on the flow popped by the wheel, one head-length
// return (lane R) and one enqueue, ring access or background visit (lane E).
// D reads at odd edges and writes four edges later, lane E reads at even edges
// and writes four edges later, and lane R writes u_hlen at odd edges. Operations
// on the same flow see each other in the order of their read edges, by the
// forwarding below; an enqueue that would read while a decision on its flow is
// between read and write waits for the next period that is not a service period
// instead. A visit that meets a decision on its flow writes only its PI update,
// and that decision writes both buckets whether it grants or not.
module shp_fsp #(
  parameter int NS = 256,
  localparam int AW = $clog2(NS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_pin,
  input  logic          test_en,

  input  logic [3:0]    slot_shift,
  output logic          run,
  output logic          tick,
  output logic          search_en,
  output logic          init_done,

  input  logic          pop_valid,
  input  logic [9:0]    pop_flow,
  input  logic          pin_pop_valid,
  input  logic [9:0]    pin_pop_flow,
  input  logic [AW-1:0] gap,
  output logic          ins_d_valid,
  output logic [9:0]    ins_d_flow,
  output logic [AW-1:0] ins_d_offset,
  output logic          ins_d_tail,
  output logic          ins_e_valid,
  output logic [9:0]    ins_e_flow,

  output logic          enq_ready,
  input  logic          desc_valid,
  input  logic [9:0]    desc_flow,
  input  logic          desc_queue,
  input  logic [13:0]   desc_len,
  input  logic          desc_ecn_capable,

  input  logic          ret_valid,
  input  logic [9:0]    ret_flow,
  input  logic          ret_queue,
  input  logic [13:0]   ret_len,
  input  logic          ret_ecn_capable,
  input  logic          ret_empty,
  output logic          ret_pop,
  output logic          r_lookup_valid,
  output logic [9:0]    r_lookup_flow,
  output logic          r_lookup_queue,
  input  logic          r_match,

  output logic [9:0]    d_lookup_flow,
  input  logic [1:0]    d_awaited,

  output logic          gnt_push,
  output logic [31:0]   gnt_word,
  input  logic [4:0]    table_free,
  input  logic [2:0]    fifo_free,

  input  logic          cfg_req_valid,
  input  logic          cfg_req_write,
  input  logic [1:0]    cfg_req_space,
  input  logic [9:0]    cfg_req_addr,
  input  logic [63:0]   cfg_req_wdata,
  output logic          cfg_done,
  output logic [63:0]   cfg_rdata,

  output logic          enq_drop,
  output logic          ret_unmatched
);

  localparam logic [1:0] OP_ENQ   = 2'd0;
  localparam logic [1:0] OP_VISIT = 2'd1;
  localparam logic [1:0] OP_RING  = 2'd2;

  // Cycle count, phase and scheduling start
  logic [17:0] cyc;
  logic        odd;
  logic        service;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cyc <= 18'd0;
    end else begin
      cyc <= cyc + 18'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (cyc[9:0] == 10'd1023) begin
      run <= 1'b1;
    end
  end

  assign init_done = run;
  assign odd       = cyc[0];
  assign service   = cyc[3:1] == 3'd7;

  // Clear writes for the next cycle: address cyc in cycle cyc from 0 to 1,023.
  // The pin registers have no reset, so they already hold the write of address
  // 0 while the reset is asserted and that write is done at the end of cycle 0.
  logic       clearing;
  logic [9:0] clear_addr;

  assign clearing   = !rst_n || (!run && cyc[9:0] != 10'd1023);
  assign clear_addr = rst_n ? cyc[9:0] + 10'd1 : 10'd0;

  // Phase for the macro pin multiplexers, kept apart from cyc because the flops
  // that drive macro pins have no reset
  logic pin_odd;

  always_ff @(posedge clk) begin
    pin_odd <= rst_n && !pin_odd;
  end

  // Wheel tick: W may advance at the end of a cycle whose cyc[k-1:0] is all ones
  logic [10:0] tick_mask;

  assign tick_mask = ~(11'h7ff << slot_shift);
  assign tick      = run && ((cyc[10:0] & tick_mask) == tick_mask);

  // Bucket time of the search cycle, seen three and four cycles later
  logic [13:0] now_1;
  logic [13:0] now_2;

  always_ff @(posedge clk) begin
    if (!odd) begin
      now_1 <= cyc[17:4];
      now_2 <= now_1;
    end
  end

  // Decision pipeline control
  logic       c2_valid;
  logic [9:0] c2_flow;
  logic       c2_met;
  logic       c3_met;
  logic       c4_met;
  logic       c3_valid;
  logic [9:0] c3_flow;
  logic [1:0] c3_awaited;
  logic       c4_valid;
  logic [9:0] c4_flow;
  logic       c5_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
    end else begin
      c2_valid <= pop_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_flow    <= pop_flow;
    c3_flow    <= c2_flow;
    c3_awaited <= d_awaited;
  end

  assign d_lookup_flow = c2_flow;

  // Credits: a search runs only when the grant table and FIFO can take the
  // grants of this search and of the two searches still in flight
  logic [1:0] in_flight;
  logic [5:0] table_need;
  logic [3:0] fifo_need;

  assign in_flight  = {1'b0, c2_valid} + {1'b0, c4_valid};
  assign table_need = 6'd1 + {4'd0, in_flight};
  assign fifo_need  = 4'd1 + {2'd0, in_flight};
  assign search_en  = run && !odd && ({1'b0, table_free} >= table_need) && ({1'b0, fifo_free} >= fifo_need);

  // Random numbers for marking
  logic [31:0] random;

  shp_prng u_prng (
    .clk   (clk),
    .rst_n (rst_n),
    .state (random)
  );

  // ---------------------------------------------------------------------------
  // Lane R: one return per period, taken in the even cycle

  logic        r_write;
  logic [15:0] r_head;
  logic        r_hold_valid;
  logic [9:0]  r_hold_flow;
  logic        r_hold_queue;
  logic [15:0] r_hold_head;

  assign ret_pop        = run && !odd && ret_valid;
  assign r_lookup_valid = ret_pop;
  assign r_lookup_flow  = ret_flow;
  assign r_lookup_queue = ret_queue;
  assign r_write        = ret_pop && r_match && !ret_empty;
  assign r_head         = {ret_ecn_capable, 1'b1, ret_len};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_hold_valid  <= 1'b0;
      ret_unmatched <= 1'b0;
    end else begin
      ret_unmatched <= ret_pop && !r_match;
      if (!odd) begin
        r_hold_valid <= r_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!odd) begin
      r_hold_flow  <= ret_flow;
      r_hold_queue <= ret_queue;
      r_hold_head  <= r_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane E: choice of the operation in the odd cycle of the period

  logic        post_valid;
  logic [9:0]  post_flow;
  logic        post_queue;
  logic [13:0] post_len;
  logic        post_ecn;
  logic        ring_busy;
  logic        ring_served_last;
  logic [9:0]  visit_pointer;

  logic        pick_enq;
  logic        pick_post;
  logic        pick_ring;
  logic        pick_visit;
  logic [1:0]  op_kind;
  logic [9:0]  op_flow;
  logic        op_queue;
  logic [13:0] op_len;
  logic        op_ecn;
  logic        op_meets_pop;
  logic        postpone;
  logic        issue;
  logic        post_waits;
  logic        ring_allowed;

  // a postponed enqueue skips service periods, which belong to the ring and the
  // background engine
  assign ring_allowed = cfg_req_valid && !ring_busy && !(service && ring_served_last);
  assign pick_enq     = run && odd && desc_valid;
  assign pick_post    = run && odd && !desc_valid && post_valid && !service;
  assign pick_ring    = run && odd && !desc_valid && !pick_post && ring_allowed;
  assign pick_visit   = run && odd && !desc_valid && service && !pick_ring;

  always_comb begin
    op_kind  = OP_VISIT;
    op_flow  = visit_pointer;
    op_queue = 1'b0;
    op_len   = 14'd0;
    op_ecn   = 1'b0;
    if (pick_enq) begin
      op_kind  = OP_ENQ;
      op_flow  = desc_flow;
      op_queue = desc_queue;
      op_len   = desc_len;
      op_ecn   = desc_ecn_capable;
    end else if (pick_post) begin
      op_kind  = OP_ENQ;
      op_flow  = post_flow;
      op_queue = post_queue;
      op_len   = post_len;
      op_ecn   = post_ecn;
    end else if (pick_ring) begin
      op_kind  = OP_RING;
      op_flow  = cfg_req_addr;
    end
  end

  assign op_meets_pop = pop_valid && (pop_flow == op_flow) && (op_kind != OP_RING);
  assign postpone     = (pick_enq || pick_post) && op_meets_pop;
  assign issue        = (pick_enq || pick_post || pick_ring || pick_visit) && !postpone;
  assign post_waits   = postpone || (post_valid && !pick_post);

  // enq_ready is a port flop: it falls at once with the pin, and its data is low
  // while the synchronized reset is asserted
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= rst_n && odd && (run || cyc[9:0] == 10'd1023) && cyc[3:1] != 3'd6 && !post_waits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid       <= 1'b0;
      ring_busy        <= 1'b0;
      ring_served_last <= 1'b0;
    end else begin
      if (postpone) begin
        post_valid <= 1'b1;
      end else if (pick_post) begin
        post_valid <= 1'b0;
      end
      if (pick_ring) begin
        ring_busy <= 1'b1;
      end else if (cfg_done) begin
        ring_busy <= 1'b0;
      end
      if (run && odd && service) begin
        ring_served_last <= pick_ring;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (postpone) begin
      post_flow  <= op_flow;
      post_queue <= op_queue;
      post_len   <= op_len;
      post_ecn   <= op_ecn;
    end
  end

  // bucket time of a visit: its selection cycle; one register serves, since
  // visits are at least seven periods apart
  logic [13:0] visit_now;

  always_ff @(posedge clk) begin
    if (pick_visit) begin
      visit_now <= now_1;
    end
  end

  // Lane E pipeline: e1 is the cycle of the read, e2 the cycle of the capture,
  // e3 and e4 compute, and the write leaves at the end of e4 + 1
  logic        e1_valid;
  logic [1:0]  e1_kind;
  logic [9:0]  e1_flow;
  logic        e1_queue;
  logic [13:0] e1_len;
  logic        e1_ecn;
  logic        e1_space_aqm;
  logic        e2_valid;
  logic [1:0]  e2_kind;
  logic [9:0]  e2_flow;
  logic        e2_queue;
  logic [13:0] e2_len;
  logic        e2_ecn;
  logic        e2_space_aqm;
  logic        e3_valid;
  logic [1:0]  e3_kind;
  logic [9:0]  e3_flow;
  logic        e3_queue;
  logic [13:0] e3_len;
  logic        e3_ecn;
  logic        e3_space_aqm;
  logic        e1_met;
  logic        e2_met;
  logic        e3_met;
  logic        e4_visit;
  logic [9:0]  e4_flow;
  logic        e4_met;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_visit <= 1'b0;
    end else begin
      e1_valid <= issue;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_visit <= e3_valid && e3_kind == OP_VISIT;
    end
  end

  always_ff @(posedge clk) begin
    e1_kind      <= op_kind;
    e1_flow      <= op_flow;
    e1_queue     <= op_queue;
    e1_len       <= op_len;
    e1_ecn       <= op_ecn;
    e1_space_aqm <= cfg_req_space == 2'd2;
    e2_kind      <= e1_kind;
    e2_flow      <= e1_flow;
    e2_queue     <= e1_queue;
    e2_len       <= e1_len;
    e2_ecn       <= e1_ecn;
    e2_space_aqm <= e1_space_aqm;
    e3_kind      <= e2_kind;
    e3_flow      <= e2_flow;
    e3_queue     <= e2_queue;
    e3_len       <= e2_len;
    e3_ecn       <= e2_ecn;
    e3_space_aqm <= e2_space_aqm;
    e4_flow      <= e3_flow;
  end

  assign cfg_done = e2_valid && e2_kind == OP_RING;

  // A visit meets a decision on its flow that reads in the cycle before the
  // visit's read, or is searched in the cycle of that read or two cycles later.
  // Each such decision reads the buckets before the visit would write them, so
  // the visit leaves them to the decision and writes only u_aqm_st.
  logic pick_met;
  logic e2_meets_pop;
  logic e4_meets_pop;

  assign pick_met     = pick_visit && op_meets_pop;
  assign e2_meets_pop = pop_valid && e2_valid && e2_kind == OP_VISIT && pop_flow == e2_flow;
  assign e4_meets_pop = pop_valid && e4_visit && pop_flow == e4_flow;

  always_ff @(posedge clk) begin
    e1_met <= pick_met;
    e2_met <= e1_met;
    e3_met <= e2_met || e2_meets_pop;
    e4_met <= e3_met;
  end

  logic visit_write;
  logic visit_bkt_write;

  assign visit_write     = e4_visit;
  assign visit_bkt_write = e4_visit && !e4_met && !e4_meets_pop;

  // the decision's side of the same meetings
  always_ff @(posedge clk) begin
    c2_met <= pick_met || e2_meets_pop || e4_meets_pop;
    c3_met <= c2_met;
    c4_met <= c3_met;
  end

  // ---------------------------------------------------------------------------
  // Read ports: D reads at odd edges from the wheel's pop register, lane E at
  // even edges from its own address register

  logic [9:0] e_read_flow;
  logic       e_read_shp;
  logic       e_read_aqm;
  logic       e_write_cfg;
  logic       e_read_bkt;
  logic       e_read_occ_c;
  logic       e_read_occ_l;
  logic       e_read_state;
  logic       issue_visit;
  logic       issue_enq;
  logic       issue_ring;

  assign issue_visit = issue && op_kind == OP_VISIT;
  assign issue_enq   = issue && op_kind == OP_ENQ;
  assign issue_ring  = issue && op_kind == OP_RING;

  always_ff @(posedge clk) begin
    e_read_shp   <= issue_visit || (issue_ring && cfg_req_space == 2'd1);
    e_read_aqm   <= issue_visit || (issue_ring && cfg_req_space == 2'd2);
    e_write_cfg  <= issue_ring && cfg_req_write;
    e_read_bkt   <= issue_visit;
    e_read_occ_c <= issue_visit || issue_enq;
    e_read_occ_l <= issue_enq;
    e_read_state <= issue_visit;
    if (issue) begin
      e_read_flow <= op_flow;
    end
  end

  logic [9:0] read_addr;

  assign read_addr = pin_odd ? pin_pop_flow : e_read_flow;

  // ---------------------------------------------------------------------------
  // Memories, with their read-data capture registers

  logic        en_cfg_shp;
  logic        we_cfg_shp;
  logic        en_cfg_aqm;
  logic        we_cfg_aqm;
  logic [63:0] rd_cfg_shp;
  logic [31:0] rd_cfg_aqm;

  assign en_cfg_shp = pin_pop_valid || e_read_shp;
  assign we_cfg_shp = e_read_shp && e_write_cfg;
  assign en_cfg_aqm = pin_pop_valid || e_read_aqm;
  assign we_cfg_aqm = e_read_aqm && e_write_cfg;

  shp_sram_sp1024x64 u_cfg_shp (
    .clk     (clk),
    .en      (en_cfg_shp),
    .we      (we_cfg_shp),
    .addr    (read_addr),
    .wr_data (cfg_req_wdata),
    .wr_mask ({64{1'b1}}),
    .rd_data (rd_cfg_shp)
  );

  shp_sram_sp1024x32 u_cfg_aqm (
    .clk     (clk),
    .en      (en_cfg_aqm),
    .we      (we_cfg_aqm),
    .addr    (read_addr),
    .wr_data (cfg_req_wdata[31:0]),
    .wr_mask ({32{1'b1}}),
    .rd_data (rd_cfg_aqm)
  );

  // write ports, one register bank each, loaded for the next edge
  logic        wr_bkt_s_req;
  logic        wr_bkt_p_req;
  logic        wr_occ_c_req;
  logic        wr_occ_l_req;
  logic        wr_hlen_req;
  logic        wr_state_req;
  logic        wr_dfc_req;
  logic [9:0]  wr_bkt_addr;
  logic [31:0] wr_bkt_s_data;
  logic [31:0] wr_bkt_p_data;
  logic [9:0]  wr_occ_c_addr;
  logic [9:0]  wr_occ_l_addr;
  logic [31:0] wr_occ_c_data;
  logic [31:0] wr_occ_l_data;
  logic [9:0]  wr_hlen_addr;
  logic [15:0] wr_hlen_head;
  logic [1:0]  wr_hlen_lanes;
  logic [31:0] wr_state_data;
  logic [31:0] wr_dfc_data;

  logic        pin_bkt_s_en;
  logic        pin_bkt_p_en;
  logic        pin_occ_c_en;
  logic        pin_occ_l_en;
  logic        pin_hlen_en;
  logic        pin_state_en;
  logic        pin_dfc_en;
  logic [9:0]  pin_bkt_s_addr;
  logic [9:0]  pin_bkt_p_addr;
  logic [9:0]  pin_occ_c_addr;
  logic [9:0]  pin_occ_l_addr;
  logic [9:0]  pin_hlen_addr;
  logic [9:0]  pin_state_addr;
  logic [9:0]  pin_dfc_addr;
  logic [31:0] pin_bkt_s_data;
  logic [31:0] pin_bkt_p_data;
  logic [31:0] pin_occ_c_data;
  logic [31:0] pin_occ_l_data;
  logic [31:0] pin_hlen_data;
  logic [31:0] pin_hlen_mask;
  logic [31:0] pin_state_data;
  logic [31:0] pin_dfc_data;

  always_ff @(posedge clk) begin
    pin_bkt_s_en <= wr_bkt_s_req;
    pin_bkt_p_en <= wr_bkt_p_req;
    pin_occ_c_en <= wr_occ_c_req;
    pin_occ_l_en <= wr_occ_l_req;
    pin_hlen_en  <= wr_hlen_req;
    pin_state_en <= wr_state_req;
    pin_dfc_en   <= wr_dfc_req;
  end

  logic gclk_pin_bkt_s;
  logic gclk_pin_bkt_p;
  logic gclk_pin_occ_c;
  logic gclk_pin_occ_l;
  logic gclk_pin_hlen;
  logic gclk_pin_state;
  logic gclk_pin_dfc;

  shp_icg u_icg_pin_bkt_s (.clk(clk), .en(wr_bkt_s_req), .test_en(test_en), .gclk(gclk_pin_bkt_s));
  shp_icg u_icg_pin_bkt_p (.clk(clk), .en(wr_bkt_p_req), .test_en(test_en), .gclk(gclk_pin_bkt_p));
  shp_icg u_icg_pin_occ_c (.clk(clk), .en(wr_occ_c_req), .test_en(test_en), .gclk(gclk_pin_occ_c));
  shp_icg u_icg_pin_occ_l (.clk(clk), .en(wr_occ_l_req), .test_en(test_en), .gclk(gclk_pin_occ_l));
  shp_icg u_icg_pin_hlen  (.clk(clk), .en(wr_hlen_req),  .test_en(test_en), .gclk(gclk_pin_hlen));
  shp_icg u_icg_pin_state (.clk(clk), .en(wr_state_req), .test_en(test_en), .gclk(gclk_pin_state));
  shp_icg u_icg_pin_dfc   (.clk(clk), .en(wr_dfc_req),   .test_en(test_en), .gclk(gclk_pin_dfc));

  always_ff @(posedge gclk_pin_bkt_s) begin
    pin_bkt_s_addr <= wr_bkt_addr;
    pin_bkt_s_data <= wr_bkt_s_data;
  end

  always_ff @(posedge gclk_pin_bkt_p) begin
    pin_bkt_p_addr <= wr_bkt_addr;
    pin_bkt_p_data <= wr_bkt_p_data;
  end

  always_ff @(posedge gclk_pin_occ_c) begin
    pin_occ_c_addr <= wr_occ_c_addr;
    pin_occ_c_data <= wr_occ_c_data;
  end

  always_ff @(posedge gclk_pin_occ_l) begin
    pin_occ_l_addr <= wr_occ_l_addr;
    pin_occ_l_data <= wr_occ_l_data;
  end

  always_ff @(posedge gclk_pin_hlen) begin
    pin_hlen_addr <= wr_hlen_addr;
    pin_hlen_data <= {wr_hlen_head, wr_hlen_head};
    pin_hlen_mask <= {{16{wr_hlen_lanes[1]}}, {16{wr_hlen_lanes[0]}}};
  end

  always_ff @(posedge gclk_pin_state) begin
    pin_state_addr <= clearing ? clear_addr : e4_flow;
    pin_state_data <= wr_state_data;
  end

  always_ff @(posedge gclk_pin_dfc) begin
    pin_dfc_addr <= clearing ? clear_addr : c4_flow;
    pin_dfc_data <= wr_dfc_data;
  end

  logic [31:0] rd_bkt_s;
  logic [31:0] rd_bkt_p;
  logic [31:0] rd_occ_c;
  logic [31:0] rd_occ_l;
  logic [31:0] rd_hlen;
  logic [31:0] rd_state;
  logic [31:0] rd_dfc;

  shp_sram_tp1024x32 u_bkt_s (
    .clk     (clk),
    .rd_en   (pin_pop_valid || e_read_bkt),
    .rd_addr (read_addr),
    .rd_data (rd_bkt_s),
    .wr_en   (pin_bkt_s_en),
    .wr_addr (pin_bkt_s_addr),
    .wr_data (pin_bkt_s_data),
    .wr_mask ({32{1'b1}})
  );

  shp_sram_tp1024x32 u_bkt_p (
    .clk     (clk),
    .rd_en   (pin_pop_valid || e_read_bkt),
    .rd_addr (read_addr),
    .rd_data (rd_bkt_p),
    .wr_en   (pin_bkt_p_en),
    .wr_addr (pin_bkt_p_addr),
    .wr_data (pin_bkt_p_data),
    .wr_mask ({32{1'b1}})
  );

  shp_sram_tp1024x32 u_occ_c (
    .clk     (clk),
    .rd_en   (pin_pop_valid || e_read_occ_c),
    .rd_addr (read_addr),
    .rd_data (rd_occ_c),
    .wr_en   (pin_occ_c_en),
    .wr_addr (pin_occ_c_addr),
    .wr_data (pin_occ_c_data),
    .wr_mask ({32{1'b1}})
  );

  shp_sram_tp1024x32 u_occ_l (
    .clk     (clk),
    .rd_en   (pin_pop_valid || e_read_occ_l),
    .rd_addr (read_addr),
    .rd_data (rd_occ_l),
    .wr_en   (pin_occ_l_en),
    .wr_addr (pin_occ_l_addr),
    .wr_data (pin_occ_l_data),
    .wr_mask ({32{1'b1}})
  );

  shp_sram_tp1024x32 u_hlen (
    .clk     (clk),
    .rd_en   (pin_pop_valid),
    .rd_addr (read_addr),
    .rd_data (rd_hlen),
    .wr_en   (pin_hlen_en),
    .wr_addr (pin_hlen_addr),
    .wr_data (pin_hlen_data),
    .wr_mask (pin_hlen_mask)
  );

  shp_sram_tp1024x32 u_aqm_st (
    .clk     (clk),
    .rd_en   (pin_pop_valid || e_read_state),
    .rd_addr (read_addr),
    .rd_data (rd_state),
    .wr_en   (pin_state_en),
    .wr_addr (pin_state_addr),
    .wr_data (pin_state_data),
    .wr_mask ({32{1'b1}})
  );

  shp_sram_tp1024x32 u_dfc (
    .clk     (clk),
    .rd_en   (pin_pop_valid),
    .rd_addr (read_addr),
    .rd_data (rd_dfc),
    .wr_en   (pin_dfc_en),
    .wr_addr (pin_dfc_addr),
    .wr_data (pin_dfc_data),
    .wr_mask ({32{1'b1}})
  );

  // capture beside each macro at the edge after its read: D data is seen in
  // odd cycles, lane E data in even cycles
  logic cap_en_cfg_shp;
  logic cap_en_cfg_aqm;
  logic cap_en_bkt;
  logic cap_en_occ_c;
  logic cap_en_occ_l;
  logic cap_en_hlen;
  logic cap_en_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_en_cfg_shp <= 1'b0;
      cap_en_cfg_aqm <= 1'b0;
      cap_en_bkt     <= 1'b0;
      cap_en_occ_c   <= 1'b0;
      cap_en_occ_l   <= 1'b0;
      cap_en_hlen    <= 1'b0;
      cap_en_state   <= 1'b0;
    end else begin
      cap_en_cfg_shp <= en_cfg_shp && !we_cfg_shp;
      cap_en_cfg_aqm <= en_cfg_aqm && !we_cfg_aqm;
      cap_en_bkt     <= pop_valid || e_read_bkt;
      cap_en_occ_c   <= pop_valid || e_read_occ_c;
      cap_en_occ_l   <= pop_valid || e_read_occ_l;
      cap_en_hlen    <= pop_valid;
      cap_en_state   <= pop_valid || e_read_state;
    end
  end

  logic gclk_cap_cfg_shp;
  logic gclk_cap_cfg_aqm;
  logic gclk_cap_bkt;
  logic gclk_cap_occ_c;
  logic gclk_cap_occ_l;
  logic gclk_cap_hlen;
  logic gclk_cap_state;

  shp_icg u_icg_cap_cfg_shp (.clk(clk), .en(cap_en_cfg_shp), .test_en(test_en), .gclk(gclk_cap_cfg_shp));
  shp_icg u_icg_cap_cfg_aqm (.clk(clk), .en(cap_en_cfg_aqm), .test_en(test_en), .gclk(gclk_cap_cfg_aqm));
  shp_icg u_icg_cap_bkt     (.clk(clk), .en(cap_en_bkt),     .test_en(test_en), .gclk(gclk_cap_bkt));
  shp_icg u_icg_cap_occ_c   (.clk(clk), .en(cap_en_occ_c),   .test_en(test_en), .gclk(gclk_cap_occ_c));
  shp_icg u_icg_cap_occ_l   (.clk(clk), .en(cap_en_occ_l),   .test_en(test_en), .gclk(gclk_cap_occ_l));
  shp_icg u_icg_cap_hlen    (.clk(clk), .en(cap_en_hlen),    .test_en(test_en), .gclk(gclk_cap_hlen));
  shp_icg u_icg_cap_state   (.clk(clk), .en(cap_en_state),   .test_en(test_en), .gclk(gclk_cap_state));

  logic [63:0] cap_cfg_shp;
  logic [31:0] cap_cfg_aqm;
  logic [31:0] cap_bkt_s;
  logic [31:0] cap_bkt_p;
  logic [31:0] cap_occ_c;
  logic [31:0] cap_occ_l;
  logic [31:0] cap_hlen;
  logic [31:0] cap_state;
  logic [31:0] cap_dfc;

  always_ff @(posedge gclk_cap_cfg_shp) begin
    cap_cfg_shp <= rd_cfg_shp;
  end

  always_ff @(posedge gclk_cap_cfg_aqm) begin
    cap_cfg_aqm <= rd_cfg_aqm;
  end

  always_ff @(posedge gclk_cap_bkt) begin
    cap_bkt_s <= rd_bkt_s;
    cap_bkt_p <= rd_bkt_p;
  end

  always_ff @(posedge gclk_cap_occ_c) begin
    cap_occ_c <= rd_occ_c;
  end

  always_ff @(posedge gclk_cap_occ_l) begin
    cap_occ_l <= rd_occ_l;
  end

  always_ff @(posedge gclk_cap_hlen) begin
    cap_hlen <= rd_hlen;
    cap_dfc  <= rd_dfc;
  end

  always_ff @(posedge gclk_cap_state) begin
    cap_state <= rd_state;
  end

  // configuration fields of the word just captured
  logic [10:0] cfg_rate_s;
  logic [10:0] cfg_inv_s;
  logic [10:0] cfg_rate_p;
  logic [10:0] cfg_inv_p;
  logic [16:0] cfg_depth_s;
  logic [16:0] cfg_depth_p;
  logic [3:0]  cfg_quantum_c;
  logic [3:0]  cfg_quantum_l;

  assign cfg_rate_s    = cap_cfg_shp[10:0];
  assign cfg_inv_s     = cap_cfg_shp[21:11];
  assign cfg_rate_p    = cap_cfg_shp[32:22];
  assign cfg_inv_p     = cap_cfg_shp[43:33];
  assign cfg_depth_s   = {1'b0, cap_cfg_shp[51:44], 8'd0};
  assign cfg_depth_p   = {1'b0, {1'b0, cap_cfg_shp[55:52]} + 5'd1, 11'd0};
  assign cfg_quantum_c = cap_cfg_shp[59:56];
  assign cfg_quantum_l = cap_cfg_shp[63:60];

  // ---------------------------------------------------------------------------
  // Results of lane E enqueues, kept two periods for forwarding. hist_1 holds
  // the operation that read two edges before the one being computed.

  logic        hist_1_valid;
  logic [9:0]  hist_1_flow;
  logic        hist_1_queue;
  logic [31:0] hist_1_occ;
  logic        hist_1_head_write;
  logic [15:0] hist_1_head;
  logic        hist_2_valid;
  logic [9:0]  hist_2_flow;
  logic        hist_2_queue;
  logic [31:0] hist_2_occ;

  // Results of the decision in c4, kept for lane E
  logic        d_res_grant;
  logic [9:0]  d_res_flow;
  logic        d_res_queue;
  logic [31:0] d_res_occ;
  logic [31:0] d_res_bkt_s;
  logic [31:0] d_res_bkt_p;

  // ---------------------------------------------------------------------------
  // D c2: forwarding from lane R's write at edge s+1 and from the lane E
  // operation that read at edge s-2, merged ahead of c3

  logic        c2_hist_occ_c;
  logic        c2_hist_occ_l;
  logic        c2_hist_head_c;
  logic        c2_hist_head_l;
  logic        c2_ret_head_c;
  logic        c2_ret_head_l;
  logic        c3_new_hit;
  logic        c3_old_occ_c_hit;
  logic        c3_old_occ_l_hit;
  logic [31:0] c3_old_occ_c;
  logic [31:0] c3_old_occ_l;
  logic        c3_old_head_c_hit;
  logic        c3_old_head_l_hit;
  logic [15:0] c3_old_head_c;
  logic [15:0] c3_old_head_l;

  assign c2_hist_occ_c  = hist_1_valid && hist_1_flow == c2_flow && !hist_1_queue;
  assign c2_hist_occ_l  = hist_1_valid && hist_1_flow == c2_flow && hist_1_queue;
  assign c2_hist_head_c = c2_hist_occ_c && hist_1_head_write;
  assign c2_hist_head_l = c2_hist_occ_l && hist_1_head_write;
  assign c2_ret_head_c  = r_hold_valid && r_hold_flow == c2_flow && !r_hold_queue;
  assign c2_ret_head_l  = r_hold_valid && r_hold_flow == c2_flow && r_hold_queue;

  always_ff @(posedge clk) begin
    c3_new_hit        <= e3_valid && e3_kind == OP_ENQ && e3_flow == c2_flow;
    c3_old_occ_c_hit  <= c2_hist_occ_c;
    c3_old_occ_l_hit  <= c2_hist_occ_l;
    c3_old_occ_c      <= hist_1_occ;
    c3_old_occ_l      <= hist_1_occ;
    c3_old_head_c_hit <= c2_hist_head_c || c2_ret_head_c;
    c3_old_head_l_hit <= c2_hist_head_l || c2_ret_head_l;
    c3_old_head_c     <= c2_hist_head_c ? hist_1_head : r_hold_head;
    c3_old_head_l     <= c2_hist_head_l ? hist_1_head : r_hold_head;
  end

  // ---------------------------------------------------------------------------
  // D c3: merged state, DRR turn, refill

  logic [31:0] c3_occ_c;
  logic [31:0] c3_occ_l;
  logic [15:0] c3_head_c;
  logic [15:0] c3_head_l;
  logic [1:0]  c3_backlog;
  logic [1:0]  c3_ready;
  logic        c3_turn;

  assign c3_occ_c  = (c3_new_hit && hist_1_valid && !hist_1_queue) ? hist_1_occ : c3_old_occ_c_hit ? c3_old_occ_c : cap_occ_c;
  assign c3_occ_l  = (c3_new_hit && hist_1_valid && hist_1_queue) ? hist_1_occ : c3_old_occ_l_hit ? c3_old_occ_l : cap_occ_l;
  assign c3_head_c = (c3_new_hit && hist_1_head_write && !hist_1_queue) ? hist_1_head : c3_old_head_c_hit ? c3_old_head_c : cap_hlen[15:0];
  assign c3_head_l = (c3_new_hit && hist_1_head_write && hist_1_queue) ? hist_1_head : c3_old_head_l_hit ? c3_old_head_l : cap_hlen[31:16];

  assign c3_backlog[0] = c3_occ_c[31:22] != 10'd0;
  assign c3_backlog[1] = c3_occ_l[31:22] != 10'd0;
  assign c3_ready[0]   = c3_backlog[0] && c3_head_c[14] && !c3_awaited[0];
  assign c3_ready[1]   = c3_backlog[1] && c3_head_l[14] && !c3_awaited[1];

  logic        c4_grant;
  logic [13:0] c4_len;
  logic        c4_last;
  logic        c3_offered;
  logic        dfc_write;
  logic [31:0] wr_dfc_data_d;

  shp_drr u_drr (
    .clk         (clk),
    .test_en     (test_en),
    .a_load      (c3_valid),
    .a_backlog   (c3_backlog),
    .a_word      (cap_dfc),
    .a_quantum_c (cfg_quantum_c),
    .a_quantum_l (cfg_quantum_l),
    .a_turn      (c3_turn),
    .a_offered   (c3_offered),
    .b_grant     (c4_grant),
    .b_len       (c4_len),
    .b_emptied   (c4_last),
    .b_write     (dfc_write),
    .b_word      (wr_dfc_data_d)
  );

  // shared refill: D in c3 (odd cycles), visits in e3 (even cycles)
  logic        e3_visit;
  logic        e3_fwd_bkt_hit;
  logic [31:0] e3_fwd_bkt_s;
  logic [31:0] e3_fwd_bkt_p;
  logic [13:0] e3_fwd_elapsed_s;
  logic [13:0] e3_fwd_elapsed_p;
  logic [13:0] bucket_now;
  logic        bucket_load;

  assign e3_visit    = e3_valid && e3_kind == OP_VISIT;
  assign bucket_now  = e3_visit ? visit_now : now_2;
  assign bucket_load = c3_valid || e3_visit;

  logic          eligible_s;
  logic          eligible_p;
  logic [31:0]   bucket_s_word;
  logic [31:0]   bucket_p_word;
  logic [AW-1:0] offset_s;
  logic [AW-1:0] offset_p;

  shp_bucket #(.NS(NS)) u_bucket_s (
    .clk               (clk),
    .test_en           (test_en),
    .a_load            (bucket_load),
    .a_refresh         (e3_visit),
    .a_word            (cap_bkt_s),
    .a_forward         (e3_fwd_bkt_hit),
    .a_forward_word    (e3_fwd_bkt_s),
    .a_forward_elapsed (e3_fwd_elapsed_s),
    .a_rate            (cfg_rate_s),
    .a_inverse         (cfg_inv_s),
    .a_depth           (cfg_depth_s),
    .a_now             (bucket_now),
    .b_load            (c4_valid),
    .b_grant           (c4_grant),
    .b_len             (c4_len),
    .b_eligible        (eligible_s),
    .b_word            (bucket_s_word),
    .c_slot_shift      (slot_shift),
    .c_gap             (gap),
    .c_offset          (offset_s)
  );

  shp_bucket #(.NS(NS)) u_bucket_p (
    .clk               (clk),
    .test_en           (test_en),
    .a_load            (bucket_load),
    .a_refresh         (e3_visit),
    .a_word            (cap_bkt_p),
    .a_forward         (e3_fwd_bkt_hit),
    .a_forward_word    (e3_fwd_bkt_p),
    .a_forward_elapsed (e3_fwd_elapsed_p),
    .a_rate            (cfg_rate_p),
    .a_inverse         (cfg_inv_p),
    .a_depth           (cfg_depth_p),
    .a_now             (bucket_now),
    .b_load            (c4_valid),
    .b_grant           (c4_grant),
    .b_len             (c4_len),
    .b_eligible        (eligible_p),
    .b_word            (bucket_p_word),
    .c_slot_shift      (slot_shift),
    .c_gap             (gap),
    .c_offset          (offset_p)
  );

  // c4 registers
  logic        gclk_c4;
  logic        c4_turn;
  logic        c4_ready;
  logic        c4_ecn;
  logic [31:0] c4_occ_c;
  logic [31:0] c4_occ_l;
  logic [10:0] c4_inv_s;
  logic [15:0] c4_base;
  logic [31:0] c4_aqm_cfg;

  shp_icg u_icg_c4 (.clk(clk), .en(c3_valid), .test_en(test_en), .gclk(gclk_c4));

  always_ff @(posedge gclk_c4) begin
    c4_flow    <= c3_flow;
    c4_turn    <= c3_turn;
    c4_ready   <= c3_ready[c3_turn] && c3_offered;
    c4_len     <= c3_turn ? c3_head_l[13:0] : c3_head_c[13:0];
    c4_ecn     <= c3_turn ? c3_head_l[15] : c3_head_c[15];
    c4_occ_c   <= c3_occ_c;
    c4_occ_l   <= c3_occ_l;
    c4_inv_s   <= cfg_inv_s;
    c4_base    <= cap_state[15:0];
    c4_aqm_cfg <= cap_cfg_aqm;
  end

  // ---------------------------------------------------------------------------
  // D c4: grant, debit, occupancy, marking stage A

  logic        c4_eligible;
  logic [31:0] c4_served;
  logic [31:0] c4_other;
  logic [31:0] c4_served_next;
  logic        c4_emptied;

  assign c4_eligible    = eligible_s && eligible_p;
  assign c4_grant       = c4_valid && c4_eligible && c4_ready;
  assign c4_served      = c4_turn ? c4_occ_l : c4_occ_c;
  assign c4_other       = c4_turn ? c4_occ_c : c4_occ_l;
  assign c4_served_next = {c4_served[31:22] - 10'd1, c4_served[21:0] - {8'd0, c4_len}};
  assign c4_last        = c4_served[31:22] == 10'd1;
  assign c4_emptied     = c4_last && c4_other[31:22] == 10'd0;

  logic c5_mark;

  shp_aqm u_aqm (
    .clk         (clk),
    .test_en     (test_en),
    .a_load      (c4_valid),
    .a_queue     (c4_turn),
    .a_bytes_low (c4_occ_l[21:0]),
    .a_inverse   (c4_inv_s),
    .a_base      (c4_base),
    .a_config    (c4_aqm_cfg),
    .a_random    (random[15:0]),
    .b_mark      (c5_mark)
  );

  logic        gclk_c5;
  logic        c5_grant;
  logic [9:0]  c5_flow;
  logic        c5_queue;
  logic [13:0] c5_len;
  logic        c5_ecn;
  logic        c5_reinsert;

  shp_icg u_icg_c5 (.clk(clk), .en(c4_valid), .test_en(test_en), .gclk(gclk_c5));

  always_ff @(posedge gclk_c5) begin
    c5_grant    <= c4_grant;
    c5_flow     <= c4_flow;
    c5_queue    <= c4_turn;
    c5_len      <= c4_len;
    c5_ecn      <= c4_ecn;
    c5_reinsert <= !(c4_grant && c4_emptied);
  end

  // results kept for lane E
  logic gclk_d_res;

  shp_icg u_icg_d_res (.clk(clk), .en(c4_grant), .test_en(test_en), .gclk(gclk_d_res));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_res_grant <= 1'b0;
    end else if (!odd) begin
      d_res_grant <= c4_grant;
    end
  end

  always_ff @(posedge gclk_d_res) begin
    d_res_flow  <= c4_flow;
    d_res_queue <= c4_turn;
    d_res_occ   <= c4_served_next;
    d_res_bkt_s <= bucket_s_word;
    d_res_bkt_p <= bucket_p_word;
  end

  // ---------------------------------------------------------------------------
  // D c5: eligible delay, target offset, grant and insertion request

  logic [AW-1:0] c5_offset;

  assign c5_offset = (offset_s > offset_p) ? offset_s : offset_p;
  assign gnt_push      = c5_valid && c5_grant;
  assign gnt_word      = {5'd0, c5_ecn, c5_mark, c5_len, c5_queue, c5_flow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_d_valid <= 1'b0;
    end else begin
      ins_d_valid <= c5_valid && c5_reinsert;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_valid) begin
      ins_d_flow   <= c5_flow;
      ins_d_offset <= c5_offset;
      ins_d_tail   <= !c5_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane E e2: forwarding from the lane E operations that read two and four
  // edges earlier and from the decision that read three edges earlier, merged
  // ahead of e3 so that e3 sees one multiplexer after the capture registers

  logic        e2_hist_1_c;
  logic        e2_hist_1_l;
  logic        e2_d_res_c;
  logic        e2_d_res_l;
  logic        e2_d_res_hit;
  logic        e2_hist_2_c;
  logic        e2_hist_2_l;
  logic        e3_fwd_occ_c_hit;
  logic        e3_fwd_occ_l_hit;
  logic [31:0] e3_fwd_occ_c;
  logic [31:0] e3_fwd_occ_l;

  assign e2_hist_1_c  = hist_1_valid && hist_1_flow == e2_flow && !hist_1_queue;
  assign e2_hist_1_l  = hist_1_valid && hist_1_flow == e2_flow && hist_1_queue;
  assign e2_d_res_hit = d_res_grant && d_res_flow == e2_flow;
  assign e2_d_res_c   = e2_d_res_hit && !d_res_queue;
  assign e2_d_res_l   = e2_d_res_hit && d_res_queue;
  assign e2_hist_2_c  = hist_2_valid && hist_2_flow == e2_flow && !hist_2_queue;
  assign e2_hist_2_l  = hist_2_valid && hist_2_flow == e2_flow && hist_2_queue;

  always_ff @(posedge clk) begin
    e3_fwd_occ_c_hit <= e2_hist_1_c || e2_d_res_c || e2_hist_2_c;
    e3_fwd_occ_l_hit <= e2_hist_1_l || e2_d_res_l || e2_hist_2_l;
    e3_fwd_occ_c     <= e2_hist_1_c ? hist_1_occ : e2_d_res_c ? d_res_occ : hist_2_occ;
    e3_fwd_occ_l     <= e2_hist_1_l ? hist_1_occ : e2_d_res_l ? d_res_occ : hist_2_occ;
    e3_fwd_bkt_hit   <= e2_valid && e2_kind == OP_VISIT && e2_d_res_hit;
    e3_fwd_bkt_s     <= d_res_bkt_s;
    e3_fwd_bkt_p     <= d_res_bkt_p;
    e3_fwd_elapsed_s <= visit_now - d_res_bkt_s[31:18];
    e3_fwd_elapsed_p <= visit_now - d_res_bkt_p[31:18];
  end

  // ---------------------------------------------------------------------------
  // Lane E e3: enqueue, visit stage A, ring read data

  logic [31:0] e3_occ_c;
  logic [31:0] e3_occ_l;
  logic [31:0] e3_held;
  logic [10:0] e3_packets;
  logic [22:0] e3_bytes;
  logic        e3_enq;
  logic        e3_over;
  logic        e3_accept;
  logic        e3_was_empty;
  logic        e3_flow_idle;
  logic        enq_over;

  assign e3_occ_c     = e3_fwd_occ_c_hit ? e3_fwd_occ_c : cap_occ_c;
  assign e3_occ_l     = e3_fwd_occ_l_hit ? e3_fwd_occ_l : cap_occ_l;
  assign e3_held      = e3_queue ? e3_occ_l : e3_occ_c;
  assign e3_packets   = {1'b0, e3_held[31:22]} + 11'd1;
  assign e3_bytes     = {1'b0, e3_held[21:0]} + {9'd0, e3_len};
  assign e3_enq       = e3_valid && e3_kind == OP_ENQ;
  assign e3_over      = e3_packets[10] || e3_bytes[22];
  assign e3_accept    = e3_enq && !e3_over;
  assign e3_was_empty = e3_held[31:22] == 10'd0;
  assign e3_flow_idle = e3_occ_c[31:22] == 10'd0 && e3_occ_l[31:22] == 10'd0;

  // ENQ_DROPS counts at edge 2p+6, the edge of the write that was not done

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_1_valid <= 1'b0;
      hist_2_valid <= 1'b0;
      ins_e_valid  <= 1'b0;
      enq_over     <= 1'b0;
      enq_drop     <= 1'b0;
    end else begin
      if (!odd) begin
        hist_1_valid <= e3_accept;
        hist_2_valid <= hist_1_valid;
      end
      ins_e_valid <= e3_accept && e3_flow_idle;
      enq_over    <= e3_enq && e3_over;
      enq_drop    <= enq_over;
    end
  end

  logic gclk_hist;

  shp_icg u_icg_hist (.clk(clk), .en(!odd), .test_en(test_en), .gclk(gclk_hist));

  always_ff @(posedge gclk_hist) begin
    hist_1_flow       <= e3_flow;
    hist_1_queue      <= e3_queue;
    hist_1_occ        <= {e3_packets[9:0], e3_bytes[21:0]};
    hist_1_head_write <= e3_was_empty;
    hist_1_head       <= {e3_ecn, 1'b1, e3_len};
    hist_2_flow       <= hist_1_flow;
    hist_2_queue      <= hist_1_queue;
    hist_2_occ        <= hist_1_occ;
  end

  always_ff @(posedge clk) begin
    if (e3_enq) begin
      ins_e_flow <= e3_flow;
    end
  end

  // Ring read data in the cycle after the answer, from the capture registers.
  // The macro output arrives too late in the answer cycle for the crossing's
  // register, which takes this at the next edge; the ring side samples it only
  // after the synchronized acknowledge, a whole rclk cycle later.
  assign cfg_rdata = e3_space_aqm ? {32'd0, cap_cfg_aqm} : cap_cfg_shp;

  // background engine
  logic [31:0] state_next;

  shp_pi u_pi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .advance   (pick_visit),
    .pointer   (visit_pointer),
    .a_load    (e3_visit),
    .a_bytes   (e3_occ_c[21:0]),
    .a_inverse (cfg_inv_s),
    .a_state   (cap_state),
    .a_config  (cap_cfg_aqm),
    .b_state   (state_next)
  );

  // ---------------------------------------------------------------------------
  // Write requests for the next edge. Even cycles load writes at odd edges
  // (decision, lane R), odd cycles load writes at even edges (lane E).

  logic d_wr;
  logic d_wr_bkt;
  logic e_wr_occ;

  assign d_wr     = !odd && c4_grant;
  assign d_wr_bkt = !odd && c4_valid && (c4_grant || c4_met);
  assign e_wr_occ = odd && hist_1_valid;

  assign wr_bkt_s_req  = clearing || d_wr_bkt || (odd && visit_bkt_write);
  assign wr_bkt_p_req  = wr_bkt_s_req;
  assign wr_bkt_addr   = clearing ? clear_addr : odd ? e4_flow : c4_flow;
  assign wr_bkt_s_data = clearing ? 32'd0 : bucket_s_word;
  assign wr_bkt_p_data = clearing ? 32'd0 : bucket_p_word;

  assign wr_occ_c_req  = clearing || (d_wr && !c4_turn) || (e_wr_occ && !hist_1_queue);
  assign wr_occ_l_req  = clearing || (d_wr && c4_turn) || (e_wr_occ && hist_1_queue);
  assign wr_occ_c_addr = clearing ? clear_addr : odd ? hist_1_flow : c4_flow;
  assign wr_occ_l_addr = wr_occ_c_addr;
  assign wr_occ_c_data = clearing ? 32'd0 : odd ? hist_1_occ : c4_served_next;
  assign wr_occ_l_data = wr_occ_c_data;

  assign wr_hlen_req   = clearing || (!odd && r_write) || (e_wr_occ && hist_1_head_write);
  assign wr_hlen_addr  = clearing ? clear_addr : odd ? hist_1_flow : ret_flow;
  assign wr_hlen_head  = clearing ? 16'd0 : odd ? hist_1_head : r_head;
  assign wr_hlen_lanes = clearing ? 2'b11 : odd ? {hist_1_queue, !hist_1_queue} : {ret_queue, !ret_queue};

  assign wr_state_req  = clearing || (odd && visit_write);
  assign wr_state_data = clearing ? 32'd0 : state_next;

  assign wr_dfc_req    = clearing || (!odd && c4_valid && dfc_write);
  assign wr_dfc_data   = clearing ? 32'd0 : wr_dfc_data_d;

  // ---------------------------------------------------------------------------
  // Access table checks

`ifndef SYNTHESIS
  // They start at the first reset, because a random start state can break them before it.
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pop_valid && (e_read_shp || e_read_aqm || e_read_bkt || e_read_occ_c || e_read_occ_l || e_read_state)))
        else $error("fsp: decision and lane E read one port in one cycle");
      assert (!pop_valid || pin_odd)
        else $error("fsp: decision read at an even edge");
      assert (pin_pop_valid == pop_valid && (!pop_valid || pin_pop_flow == pop_flow))
        else $error("fsp: macro pin copy of the pop out of step");
      assert (pin_odd == odd)
        else $error("fsp: pin phase out of step with the cycle count");
      assert (!(e_read_shp || e_read_aqm || e_read_bkt || e_read_occ_c || e_read_occ_l || e_read_state) || !pin_odd)
        else $error("fsp: lane E read at an odd edge");
      assert (run || !(pop_valid || issue || ret_pop))
        else $error("fsp: access during the memory clear");
      assert ($onehot0({d_wr_bkt, odd && visit_bkt_write}))
        else $error("fsp: two writers on u_bkt_s/u_bkt_p");
      assert ($onehot0({d_wr && !c4_turn, e_wr_occ && !hist_1_queue}))
        else $error("fsp: two writers on u_occ_c");
      assert ($onehot0({d_wr && c4_turn, e_wr_occ && hist_1_queue}))
        else $error("fsp: two writers on u_occ_l");
      assert ($onehot0({!odd && r_write, e_wr_occ && hist_1_head_write}))
        else $error("fsp: two writers on u_hlen");
      assert (!(visit_write && !odd))
        else $error("fsp: visit write loaded for an odd edge");
      assert (!(c4_valid && odd))
        else $error("fsp: decision c4 in an odd cycle");
      assert (!(e3_valid && odd))
        else $error("fsp: lane E e3 in an odd cycle");
      assert (!(desc_valid && (post_valid || service)))
        else $error("fsp: descriptor taken in a service period or while an operation was postponed");
      assert (!(pick_post && op_meets_pop))
        else $error("fsp: postponed operation met a decision again");
      assert (!(desc_valid && !odd))
        else $error("fsp: descriptor in an even cycle");
    end
  end
`endif

endmodule
