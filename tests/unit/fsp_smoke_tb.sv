// Flow-state pipeline in a small behavioural surround: the clear, the first
// periods, grants from many flows, a shaped flow, low-latency marking and the
// background engine, with the lengths of every grant checked against the
// packets held by a buffer manager model
module fsp_smoke_tb;

  localparam int NS = 256;
  localparam int AW = 8;
  localparam int PAIRS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_pin;
  int   tcyc = -10;
  int   errors = 0;

  always #5 clk = !clk;

  assign rst_n_pin = rst_n;

  always @(posedge clk) begin
    tcyc <= rst_n ? tcyc + 1 : 0;
  end

  // DUT

  logic [3:0]    slot_shift = 4'd6;
  logic          run;
  logic          tick;
  logic          search_en;
  logic          init_done;
  logic          pop_valid = 1'b0;
  logic [9:0]    pop_flow = '0;
  logic [AW-1:0] gap = '0;
  logic          ins_d_valid;
  logic [9:0]    ins_d_flow;
  logic [AW-1:0] ins_d_offset;
  logic          ins_d_tail;
  logic          ins_e_valid;
  logic [9:0]    ins_e_flow;
  logic          enq_ready;
  logic          desc_valid = 1'b0;
  logic [9:0]    desc_flow = '0;
  logic          desc_queue = 1'b0;
  logic [13:0]   desc_len = '0;
  logic          desc_ecn_capable = 1'b0;
  logic          ret_valid;
  logic [9:0]    ret_flow;
  logic          ret_queue;
  logic [13:0]   ret_len;
  logic          ret_ecn_capable;
  logic          ret_empty;
  logic          ret_pop;
  logic          r_lookup_valid;
  logic [9:0]    r_lookup_flow;
  logic          r_lookup_queue;
  logic          r_match;
  logic [9:0]    d_lookup_flow;
  logic [1:0]    d_awaited;
  logic          gnt_push;
  logic [31:0]   gnt_word;
  logic [4:0]    table_free;
  logic [2:0]    fifo_free = 3'd4;
  logic          cfg_req_valid = 1'b0;
  logic          cfg_req_write = 1'b0;
  logic [1:0]    cfg_req_space = 2'd0;
  logic [9:0]    cfg_req_addr = '0;
  logic [63:0]   cfg_req_wdata = '0;
  logic          cfg_done;
  logic [63:0]   cfg_rdata;
  logic          enq_drop;
  logic          ret_unmatched;

  shp_fsp #(.NS(NS)) u_fsp (.*, .test_en(1'b0), .pin_pop_valid(pop_valid), .pin_pop_flow(pop_flow));

  // ---------------------------------------------------------------------------
  // Wheel: slot lists, T and W, as in the plan's Wheel section

  int slots[NS][$];
  int wheel_t = 0;
  int wheel_w = 0;

  // flows held off the wheel and popped by the search of a given cycle
  int held_cycle[1024];
  int held_here[1024];

  initial begin
    for (int f = 0; f < 1024; f++) begin
      held_cycle[f] = -1;
      held_here[f] = 0;
    end
  end

  function automatic void wheel_add(input int slot, input int flow, input logic front);
    if (held_cycle[flow] >= 0) begin
      held_here[flow] = 1;
    end else if (front) begin
      slots[slot].push_front(flow);
    end else begin
      slots[slot].push_back(flow);
    end
  endfunction

  always @(posedge clk) begin
    int found;
    int t_next;
    int w_next;
    pop_valid <= 1'b0;
    if (!rst_n) begin
      for (int i = 0; i < NS; i++) slots[i].delete();
      wheel_t = 0;
      wheel_w = 0;
      gap <= '0;
    end else begin
      t_next = wheel_t;
      if (tcyc % 2 == 0) begin
        if (ins_d_valid) begin
          wheel_add((wheel_t + int'(ins_d_offset)) % NS, int'(ins_d_flow), ins_d_offset == 0 && !ins_d_tail);
        end
        found = -1;
        for (int f = 0; f < 1024; f++) begin
          if (held_cycle[f] == tcyc && search_en) begin
            if (held_here[f] == 0) begin
              errors++;
              $display("%0d: held flow %0d is not on the wheel", tcyc, f);
            end
            held_cycle[f] = -1;
            held_here[f] = 0;
            pop_valid <= 1'b1;
            pop_flow <= 10'(f);
            found = -2;
          end
        end
        if (search_en && found == -1) begin
          for (int j = 0; j <= int'(gap); j++) begin
            if (found < 0 && slots[(wheel_t + j) % NS].size() != 0) found = j;
          end
          if (found >= 0) begin
            t_next = (wheel_t + found) % NS;
            pop_valid <= 1'b1;
            pop_flow <= 10'(slots[t_next].pop_front());
          end else begin
            t_next = wheel_w;
          end
        end
      end else if (ins_e_valid) begin
        wheel_add(wheel_t, int'(ins_e_flow), 1'b0);
      end
      w_next = wheel_w;
      if (tick && ((wheel_w + 1 - t_next + NS) % NS) != 0) w_next = (wheel_w + 1) % NS;
      wheel_t = t_next;
      wheel_w = w_next;
      gap <= AW'((wheel_w - wheel_t + NS) % NS);
    end
  end

  // ---------------------------------------------------------------------------
  // Grant table and buffer manager

  logic [PAIRS-1:0] awaited = '0;
  logic [PAIRS-1:0] awaited_q = '0;
  int   outstanding = 0;
  int   outstanding_q = 0;
  int   lengths[PAIRS][$];
  int   ecns[PAIRS][$];
  int   free_pending = -1;
  logic hold_search = 1'b0;
  int   return_min = 4;
  int   return_spread = 24;
  int   grants = 0;
  int   grant_bytes[1024];
  int   grant_marks[PAIRS];
  int   grant_count[PAIRS];
  int   last_grant_cycle[1024];
  int   first_grant_cycle[1024];

  typedef struct {
    int due;
    int pair;
  } return_t;

  return_t scheduled[$];
  int      ret_fifo_pair[$];
  int      ret_fifo_len[$];
  int      ret_fifo_ecn[$];
  int      ret_fifo_empty[$];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      grant_bytes[i] = 0;
      first_grant_cycle[i] = -1;
    end
    for (int i = 0; i < PAIRS; i++) begin
      grant_marks[i] = 0;
      grant_count[i] = 0;
    end
  end

  always_comb begin
    d_awaited = {awaited_q[2 * int'(d_lookup_flow) + 1], awaited_q[2 * int'(d_lookup_flow)]};
    r_match   = r_lookup_valid && awaited_q[2 * int'(r_lookup_flow) + int'(r_lookup_queue)];
    table_free = hold_search ? 5'd0 : 5'(16 - outstanding_q);
  end

  // every model output changes only after the edge, as a register would
  initial begin
    ret_valid = 1'b0;
    ret_flow = '0;
    ret_queue = 1'b0;
    ret_len = '0;
    ret_ecn_capable = 1'b0;
    ret_empty = 1'b0;
  end

  always @(posedge clk) begin
    int pair;
    int flow;
    if (rst_n) begin
      if (free_pending >= 0) begin
        awaited[free_pending] = 1'b0;
        outstanding--;
        free_pending = -1;
      end
      if (ret_pop) begin
        if (r_match) free_pending = ret_fifo_pair[0];
        void'(ret_fifo_pair.pop_front());
        void'(ret_fifo_len.pop_front());
        void'(ret_fifo_ecn.pop_front());
        void'(ret_fifo_empty.pop_front());
      end
      if (ret_unmatched) begin
        errors++;
        $display("%0d: return matched no grant", tcyc);
      end
      if (gnt_push) begin
        flow = int'(gnt_word[9:0]);
        pair = 2 * flow + int'(gnt_word[10]);
        grants++;
        grant_count[pair]++;
        if (gnt_word[25]) grant_marks[pair]++;
        if (first_grant_cycle[flow] < 0) first_grant_cycle[flow] = tcyc;
        last_grant_cycle[flow] = tcyc;
        grant_bytes[flow] += int'(gnt_word[24:11]);
        if (awaited[pair]) begin
          errors++;
          $display("%0d: grant of flow %0d queue %0d while its return is awaited", tcyc, flow, pair % 2);
        end
        if (lengths[pair].size() == 0) begin
          errors++;
          $display("%0d: grant of flow %0d queue %0d with no packet", tcyc, flow, pair % 2);
        end else begin
          if (int'(gnt_word[24:11]) != lengths[pair][0] || int'(gnt_word[26]) != ecns[pair][0] || gnt_word[31:27] != 0) begin
            errors++;
            $display("%0d: grant %h of flow %0d queue %0d, head length %0d ecn %0d", tcyc, gnt_word, flow, pair % 2, lengths[pair][0], ecns[pair][0]);
          end
          void'(lengths[pair].pop_front());
          void'(ecns[pair].pop_front());
        end
        awaited[pair] = 1'b1;
        outstanding++;
        scheduled.push_back('{tcyc + return_min + ($urandom % return_spread), pair});
      end
      for (int i = 0; i < scheduled.size(); i++) begin
        if (scheduled[i].due <= tcyc && ret_fifo_pair.size() < 16) begin
          pair = scheduled[i].pair;
          ret_fifo_pair.push_back(pair);
          ret_fifo_empty.push_back(lengths[pair].size() == 0);
          ret_fifo_len.push_back((lengths[pair].size() == 0) ? 0 : lengths[pair][0]);
          ret_fifo_ecn.push_back((lengths[pair].size() == 0) ? 0 : ecns[pair][0]);
          scheduled.delete(i);
          break;
        end
      end
    end
    awaited_q       <= awaited;
    outstanding_q   <= outstanding;
    ret_valid       <= ret_fifo_pair.size() != 0;
    ret_flow        <= (ret_fifo_pair.size() != 0) ? 10'(ret_fifo_pair[0] / 2) : '0;
    ret_queue       <= (ret_fifo_pair.size() != 0) ? 1'(ret_fifo_pair[0] % 2) : 1'b0;
    ret_len         <= (ret_fifo_pair.size() != 0) ? 14'(ret_fifo_len[0]) : '0;
    ret_ecn_capable <= (ret_fifo_pair.size() != 0) ? 1'(ret_fifo_ecn[0]) : 1'b0;
    ret_empty       <= (ret_fifo_pair.size() != 0) ? 1'(ret_fifo_empty[0]) : 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Classifier and descriptor register

  typedef struct {
    int flow;
    int queue;
    int len;
    int ecn;
  } descriptor_t;

  descriptor_t offered[$];
  int          enqueued = 0;
  int          first_enq_cycle = -1;

  always @(posedge clk) begin
    desc_valid <= 1'b0;
    if (rst_n && enq_ready && offered.size() != 0) begin
      if (first_enq_cycle < 0) first_enq_cycle = tcyc;
      desc_valid       <= 1'b1;
      desc_flow        <= 10'(offered[0].flow);
      desc_queue       <= 1'(offered[0].queue);
      desc_len         <= 14'(offered[0].len);
      desc_ecn_capable <= 1'(offered[0].ecn);
      lengths[2 * offered[0].flow + offered[0].queue].push_back(offered[0].len);
      ecns[2 * offered[0].flow + offered[0].queue].push_back(offered[0].ecn);
      enqueued++;
      void'(offered.pop_front());
    end
    if (enq_drop) begin
      errors++;
      $display("%0d: descriptor dropped", tcyc);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration accesses through lane E

  function automatic logic [63:0] shaper_word(
    input logic [10:0] rate_s, input logic [10:0] inv_s, input logic [10:0] rate_p, input logic [10:0] inv_p,
    input logic [7:0] depth_s, input logic [3:0] depth_p, input logic [3:0] quantum_c, input logic [3:0] quantum_l);
    return {quantum_l, quantum_c, depth_p, depth_s, inv_p, rate_p, inv_s, rate_s};
  endfunction

  function automatic logic [31:0] aqm_word(
    input logic [3:0] alpha, input logic [3:0] beta, input logic [7:0] target, input logic [1:0] k,
    input logic [7:0] ramp_min, input logic [3:0] ramp_shift);
    return {2'b00, ramp_shift, ramp_min, k, target, beta, alpha};
  endfunction

  task automatic ring_access(input logic write, input logic [1:0] space, input int flow, input logic [63:0] data, output logic [63:0] rdata);
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_space = space;
    cfg_req_addr  = 10'(flow);
    cfg_req_wdata = data;
    do @(posedge clk); while (!cfg_done);
    cfg_req_valid <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    rdata = cfg_rdata;
  endtask

  // rates in bytes per 16 cycles, (128 + m) 2^e / 2^14; reciprocals (128 + m) 2^e / 2^17
  localparam logic [10:0] FAST      = {4'd15, 7'd127};
  localparam logic [10:0] FAST_INV  = {4'd1, 7'd0};
  localparam logic [10:0] BYTE_RATE = {4'd11, 7'd0};
  localparam logic [10:0] BYTE_INV  = {4'd6, 7'd0};
  localparam logic [10:0] SLOW_INV  = {4'd15, 7'd127};

  task automatic configure(input int flow, input logic [63:0] shaper, input logic [31:0] aqm);
    logic [63:0] rdata;
    ring_access(1'b1, 2'd1, flow, shaper, rdata);
    ring_access(1'b1, 2'd2, flow, {32'd0, aqm}, rdata);
  endtask

  // ---------------------------------------------------------------------------
  // Memory contents before the clear

  initial begin
    for (int a = 0; a < 1024; a++) begin
      u_fsp.u_bkt_s.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]  = 32'hdead_beef;
      u_fsp.u_bkt_p.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]  = 32'hdead_beef;
      u_fsp.u_occ_c.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]  = 32'hdead_beef;
      u_fsp.u_occ_l.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]  = 32'hdead_beef;
      u_fsp.u_hlen.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]   = 32'hdead_beef;
      u_fsp.u_aqm_st.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'hdead_beef;
      u_fsp.u_dfc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]    = 32'hdead_beef;
    end
  end

  function automatic int dirty_words();
    int n;
    n = 0;
    for (int a = 0; a < 1024; a++) begin
      if (u_fsp.u_bkt_s.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_bkt_p.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_occ_c.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_occ_l.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_hlen.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_aqm_st.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_dfc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
    end
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario

  localparam int SHAPED = 100;
  localparam int MARKED = 200;
  localparam int PI_FLOW = 300;

  int run_rise = -1;
  int ready_rise = -1;
  int window_grants = 0;
  int postponed = 0;
  int visits = 0;
  int met = 0;
  int pi_peak = 0;
  int visit_written[1024];
  int visit_met[1024];
  int visit_postponed[1024];
  int decision_met[1024];

  initial begin
    for (int f = 0; f < 1024; f++) begin
      visit_written[f] = 0;
      visit_met[f] = 0;
      visit_postponed[f] = 0;
      decision_met[f] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (run && run_rise < 0) run_rise = tcyc;
      if (enq_ready && ready_rise < 0) ready_rise = tcyc;
      if (u_fsp.postpone) postponed++;
      if (u_fsp.e4_visit) visits++;
      if (u_fsp.e4_visit && !u_fsp.visit_bkt_write) met++;
      if (u_fsp.e4_visit && !u_fsp.visit_bkt_write) visit_met[u_fsp.e4_flow]++;
      if (u_fsp.e4_visit && u_fsp.visit_write) visit_written[u_fsp.e4_flow]++;
      if (u_fsp.postpone && u_fsp.op_kind == 1) visit_postponed[u_fsp.op_flow]++;
      if (u_fsp.c4_met && u_fsp.d_wr_bkt) decision_met[u_fsp.c4_flow]++;
      if (u_fsp.pin_state_en && u_fsp.pin_state_addr == PI_FLOW && int'(u_fsp.pin_state_data[15:0]) > pi_peak) pi_peak = int'(u_fsp.pin_state_data[15:0]);
      if (tcyc == 0 && u_fsp.random !== 32'd1) begin
        errors++;
        $display("LFSR is %h in cycle 0", u_fsp.random);
      end
    end
  end

  initial begin
    logic [63:0] rdata;
    int          n;
    int          t0;
    int          bytes0;
    int          rate_bytes;
    int          rate_cycles;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // clear
    wait (tcyc == 1025);
    @(negedge clk);
    if (run_rise != 1024 || ready_rise != 1024) begin
      errors++;
      $display("run rose in cycle %0d, enq_ready in cycle %0d, both expected in 1024", run_rise, ready_rise);
    end
    n = dirty_words();
    if (n != 0) begin
      errors++;
      $display("%0d words not cleared", n);
    end
    $display("clear done: run and enq_ready from cycle %0d, %0d words left uncleared", run_rise, n);

    // configuration and a read back
    for (int f = 0; f < 32; f++) begin
      configure(f, shaper_word(FAST, FAST_INV, FAST, FAST_INV, 8'd255, 4'd15, 4'd5, 4'd5), aqm_word(4'd15, 4'd15, 8'd255, 2'd0, 8'd255, 4'd0));
    end
    configure(SHAPED, shaper_word(BYTE_RATE, BYTE_INV, FAST, FAST_INV, 8'd8, 4'd15, 4'd3, 4'd3), aqm_word(4'd15, 4'd15, 8'd255, 2'd0, 8'd255, 4'd0));
    configure(MARKED, shaper_word(FAST, SLOW_INV, FAST, FAST_INV, 8'd255, 4'd15, 4'd3, 4'd3), aqm_word(4'd15, 4'd15, 8'd255, 2'd0, 8'd0, 4'd15));
    configure(PI_FLOW, shaper_word(BYTE_RATE, BYTE_INV, FAST, FAST_INV, 8'd8, 4'd15, 4'd15, 4'd0), aqm_word(4'd0, 4'd0, 8'd0, 2'd3, 8'd255, 4'd0));
    ring_access(1'b0, 2'd1, SHAPED, 64'd0, rdata);
    if (rdata != shaper_word(BYTE_RATE, BYTE_INV, FAST, FAST_INV, 8'd8, 4'd15, 4'd3, 4'd3)) begin
      errors++;
      $display("shaper word read back as %h", rdata);
    end
    ring_access(1'b0, 2'd2, MARKED, 64'd0, rdata);
    if (rdata != {32'd0, aqm_word(4'd15, 4'd15, 8'd255, 2'd0, 8'd0, 4'd15)}) begin
      errors++;
      $display("AQM word read back as %h", rdata);
    end
    $display("%0d: configured", tcyc);

    // traffic: 32 fast flows with both queues, a shaped flow, a marked flow and a PI flow
    for (int i = 0; i < 3000; i++) begin
      offered.push_back('{$urandom_range(0, 31), $urandom_range(0, 1), $urandom_range(64, 1500), $urandom_range(0, 1)});
      if (i % 40 == 0) offered.push_back('{SHAPED, 0, 1000, 0});
      if (i % 30 == 0) offered.push_back('{MARKED, 1, 100, 1});
      if (i % 90 == 0) offered.push_back('{MARKED, 0, 100, 1});
      if (i % 50 == 0) offered.push_back('{PI_FLOW, 0, 1500, 1});
      if (i % 50 == 25) offered.push_back('{PI_FLOW, 1, 100, 1});
    end

    // decision rate with the fast flows backlogged: searches held by the credits
    // until 1,500 descriptors are in, then returns after 4 to 27 cycles and
    // after 2 to 9 cycles
    hold_search = 1'b1;
    wait (enqueued > 1500);
    hold_search = 1'b0;
    n = grants;
    repeat (2000) @(posedge clk);
    window_grants = grants - n;
    $display("%0d: %0d grants per 1000 cycles, returns after 4 to 27 cycles", tcyc, window_grants / 2);
    return_min = 2;
    return_spread = 8;
    repeat (200) @(posedge clk);
    n = grants;
    repeat (2000) @(posedge clk);
    window_grants = grants - n;
    $display("%0d: %0d grants per 1000 cycles, returns after 2 to 9 cycles", tcyc, window_grants / 2);
    if (window_grants < 980) begin
      errors++;
      $display("decision rate below one grant per period");
    end

    // drain
    wait (offered.size() == 0);
    t0 = tcyc;
    while (tcyc - t0 < 150000 && grants < enqueued) @(posedge clk);
    repeat (200) @(posedge clk);
    $display("%0d: %0d descriptors, %0d grants, %0d postponed, %0d visits (%0d met a decision)", tcyc, enqueued, grants, postponed, visits, met);
    if (grants != enqueued) begin
      errors++;
      $display("%0d packets never granted", enqueued - grants);
    end
    n = 0;
    for (int a = 0; a < 1024; a++) begin
      if (u_fsp.u_occ_c.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
      if (u_fsp.u_occ_l.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
    end
    for (int s = 0; s < NS; s++) n += slots[s].size();
    if (n != 0 || outstanding != 0) begin
      errors++;
      $display("after the drain: %0d occupancy words or wheel entries left, %0d returns outstanding", n, outstanding);
    end

    // shaped flow: 1 byte per cycle after its bucket depth
    rate_bytes  = grant_bytes[SHAPED] - 2048;
    rate_cycles = last_grant_cycle[SHAPED] - first_grant_cycle[SHAPED];
    $display("shaped flow: %0d bytes in %0d cycles after the first grant", grant_bytes[SHAPED], rate_cycles);
    if (rate_bytes > rate_cycles + 1000 || rate_bytes < rate_cycles - 3000) begin
      errors++;
      $display("shaped flow off its rate");
    end

    // marking: every low-latency grant of the marked flow, none of its classic ones
    $display("marked flow: %0d of %0d low-latency grants marked, %0d of %0d classic", grant_marks[2 * MARKED + 1], grant_count[2 * MARKED + 1], grant_marks[2 * MARKED], grant_count[2 * MARKED]);
    if (grant_marks[2 * MARKED + 1] != grant_count[2 * MARKED + 1] || grant_marks[2 * MARKED] != 0) begin
      errors++;
      $display("marking wrong");
    end

    // background engine raised p' of the backlogged PI flow, and k p' marks its
    // low-latency packets
    $display("PI flow: %0d of %0d classic and %0d of %0d low-latency grants marked, highest p' %0d", grant_marks[2 * PI_FLOW], grant_count[2 * PI_FLOW],
      grant_marks[2 * PI_FLOW + 1], grant_count[2 * PI_FLOW + 1], pi_peak);
    if (grant_marks[2 * PI_FLOW + 1] == 0 || pi_peak == 0) begin
      errors++;
      $display("PI flow never marked");
    end

    // decisions that meet visits: flows p, p+1 and p+2 of the visit pointer are
    // popped in the cycle of their visit's read, two cycles after it, and in the
    // cycle of their visit's choice. Each visit writes its PI update and leaves
    // the buckets to the decision, and none is postponed.
    wait (u_fsp.pick_visit);
    n = int'(u_fsp.visit_pointer);
    t0 = tcyc;
    for (int i = 0; i < 3; i++) begin
      configure((n + 16 + i) % 1024, shaper_word(FAST, SLOW_INV, FAST, FAST_INV, 8'd255, 4'd15, 4'd5, 4'd5),
        aqm_word(4'd0, 4'd0, 8'd0, 2'd0, 8'd255, 4'd0));
    end
    wait (u_fsp.pick_visit && int'(u_fsp.visit_pointer) == (n + 15) % 1024);
    t0 = tcyc;
    for (int f = 0; f < 1024; f++) begin
      visit_written[f] = 0;
      visit_met[f] = 0;
      visit_postponed[f] = 0;
      decision_met[f] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      held_cycle[(n + 16 + i) % 1024] = t0 + 17 + 16 * i + ((i == 0) ? 0 : (i == 1) ? 2 : -2);
      offered.push_back('{(n + 16 + i) % 1024, 0, 100, 0});
      offered.push_back('{(n + 16 + i) % 1024, 0, 100, 0});
    end
    repeat (200) @(posedge clk);
    $display("visits meeting decisions on flows %0d to %0d: met %0d %0d %0d, postponed %0d %0d %0d, written %0d %0d %0d, decisions writing the buckets %0d %0d %0d",
      (n + 16) % 1024, (n + 18) % 1024,
      visit_met[(n + 16) % 1024], visit_met[(n + 17) % 1024], visit_met[(n + 18) % 1024],
      visit_postponed[(n + 16) % 1024], visit_postponed[(n + 17) % 1024], visit_postponed[(n + 18) % 1024],
      visit_written[(n + 16) % 1024], visit_written[(n + 17) % 1024], visit_written[(n + 18) % 1024],
      decision_met[(n + 16) % 1024], decision_met[(n + 17) % 1024], decision_met[(n + 18) % 1024]);
    for (int i = 0; i < 3; i++) begin
      if (visit_met[(n + 16 + i) % 1024] != 1 || visit_postponed[(n + 16 + i) % 1024] != 0
          || visit_written[(n + 16 + i) % 1024] != 1 || decision_met[(n + 16 + i) % 1024] != 1) begin
        errors++;
        $display("visit of flow %0d did not meet its decision as specified", (n + 16 + i) % 1024);
      end
      if (u_fsp.u_aqm_st.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[(n + 16 + i) % 1024][15:0] == 0) begin
        errors++;
        $display("visit of flow %0d left p' at 0", (n + 16 + i) % 1024);
      end
    end
    if (grants != enqueued) begin
      errors++;
      $display("%0d packets not granted after the visit cases", enqueued - grants);
    end

    if (errors == 0) begin
      $display("PASS fsp_smoke_tb");
    end else begin
      $display("FAIL fsp_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL fsp_smoke_tb: timeout at cycle %0d", tcyc);
    $finish;
  end

endmodule
