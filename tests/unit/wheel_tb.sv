// Unit testbench of shp_wheel against a list model of the wheel
`timescale 1ns/1ps
module wheel_tb;

  parameter int NS = 256;
  parameter bit REINSERT_TAIL = 1'b0;
  localparam int AW = $clog2(NS);
  localparam int FLOWS = 1024;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          run = 1'b0;
  logic          tick = 1'b0;
  logic          search_en = 1'b0;
  logic          ins_d_valid = 1'b0;
  logic [9:0]    ins_d_flow = '0;
  logic [AW-1:0] ins_d_offset = '0;
  logic          ins_d_tail = 1'b0;
  logic          ins_e_valid = 1'b0;
  logic [9:0]    ins_e_flow = '0;
  logic          pop_valid;
  logic [9:0]    pop_flow;
  logic          pin_pop_valid;
  logic [9:0]    pin_pop_flow;
  logic [AW-1:0] gap;

  shp_wheel #(
    .NS            (NS),
    .REINSERT_TAIL (REINSERT_TAIL)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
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

  always #5 clk = ~clk;

  // list model
  int m_head [NS];
  int m_tail [NS];
  int m_count [NS];
  int m_next [FLOWS];
  int m_t;
  int m_w;
  int exp_valid;
  int exp_flow;

  // Flow states: 0 free, 1 on the wheel, 2 popped and held for its reinsertion.
  int flow_state [FLOWS];
  int reinsert_flow [8];
  int reinsert_valid [8];
  int last_slot;

  // stimulus profile
  longint unsigned rng;
  int pool;
  int p_search;
  int p_reinsert;
  int p_new_d;
  int p_append;
  int tick_mode;
  int tick_period;
  int repeat_left;
  int p_stall;
  int stall_left;

  // results
  int errors;
  int cycles;
  int pops;
  int pops_same_slot;
  int pops_three_deep;
  int moves_single;
  int inserts_far;
  int inserts_next;
  int inserts_zero;
  int inserts_zero_head;
  int inserts_zero_tail;
  int inserts_empty;
  int inserts_repeat;
  int link_forwards;
  int slot_forwards;
  int wall_holds;
  int prev_pop_slot;
  int prev_pop_cycle;
  int prev_pop_left;

  function automatic int unsigned rnd(int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return int'(rng[47:16] % 64'(range));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic int slot_of(int offset);
    return (m_t + offset) % NS;
  endfunction

  function automatic int model_gap();
    return (m_w - m_t + NS) % NS;
  endfunction

  function automatic void push_back(int slot, int flow);
    if (m_count[slot] == 0) begin
      m_head[slot] = flow;
    end else begin
      m_next[m_tail[slot]] = flow;
    end
    m_tail[slot] = flow;
    m_count[slot] = m_count[slot] + 1;
    flow_state[flow] = 1;
  endfunction

  function automatic void push_front(int slot, int flow);
    if (m_count[slot] == 0) begin
      m_tail[slot] = flow;
    end else begin
      m_next[flow] = m_head[slot];
    end
    m_head[slot] = flow;
    m_count[slot] = m_count[slot] + 1;
    flow_state[flow] = 1;
  endfunction

  function automatic int pop_front(int slot);
    int flow;
    flow = m_head[slot];
    m_head[slot] = m_next[flow];
    m_count[slot] = m_count[slot] - 1;
    return flow;
  endfunction

  function automatic int free_flow();
    int flow;
    for (int tries = 0; tries < 32; tries++) begin
      flow = rnd(pool);
      if (flow_state[flow] == 0) begin
        return flow;
      end
    end
    return -1;
  endfunction

  function automatic int next_occupied();
    for (int j = 1; j < NS; j++) begin
      if (m_count[slot_of(j)] != 0) begin
        return j;
      end
    end
    return 0;
  endfunction

  // offsets that reach T, the next slot, empty slots, the same slot again and the far wheel
  function automatic int pick_offset();
    int kind;
    int offset;
    int next;
    if (repeat_left > 0) begin
      repeat_left = repeat_left - 1;
      offset = (last_slot - m_t + NS) % NS;
      if (offset != 0) begin
        inserts_repeat = inserts_repeat + 1;
        return offset;
      end
    end
    kind = rnd(12);
    next = next_occupied();
    case (kind)
      0: offset = 0;
      1: offset = 1 + rnd(3);
      2: offset = model_gap();
      3: offset = model_gap() + 1 + rnd(3);
      4, 5: offset = next;
      6: begin
        offset = 1 + rnd(NS - 1);
        for (int tries = 0; tries < 8; tries++) begin
          if (m_count[slot_of(offset)] == 0) begin
            break;
          end
          offset = 1 + rnd(NS - 1);
        end
      end
      7: begin
        offset = next + 1 + rnd(8);
      end
      8: begin
        offset = 1 + rnd(NS - 1);
        repeat_left = 1 + rnd(3);
      end
      9: offset = NS - 1;
      default: offset = rnd(NS);
    endcase
    return offset % NS;
  endfunction

  function automatic void new_profile(int seed);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h1000_0001);
    for (int i = 0; i < 4; i++) begin
      void'(rnd(2));
    end
    case (rnd(4))
      0: pool = 16 + rnd(48);
      1: pool = 64 + rnd(192);
      2: pool = 256 + rnd(256);
      default: pool = FLOWS;
    endcase
    p_search = 50 + rnd(51);
    p_reinsert = 60 + rnd(41);
    p_new_d = rnd(60);
    p_append = rnd(60);
    tick_mode = rnd(3);
    tick_period = 1 << rnd(5);
    p_stall = rnd(3) == 0 ? 1 + rnd(2) : 0;
    repeat_left = 0;
    stall_left = 0;
  endfunction

  // one cycle of the model, with the inputs of that cycle
  task automatic model_cycle(int cyc);
    int found;
    int slot;
    int flow;
    int gap_now;
    int target;
    exp_valid = 0;
    if (cyc % 2 == 0) begin
      gap_now = model_gap();
      if (ins_d_valid) begin
        if (ins_d_offset == 0) begin
          inserts_zero = inserts_zero + 1;
          if (m_count[m_t] != 0 && ins_d_tail) begin
            inserts_zero_tail = inserts_zero_tail + 1;
          end else if (m_count[m_t] != 0) begin
            inserts_zero_head = inserts_zero_head + 1;
          end
          if (REINSERT_TAIL || ins_d_tail) begin
            push_back(m_t, int'(ins_d_flow));
          end else begin
            push_front(m_t, int'(ins_d_flow));
          end
        end else begin
          target = slot_of(int'(ins_d_offset));
          if (m_count[target] == 0) begin
            inserts_empty = inserts_empty + 1;
          end else if (int'(ins_d_offset) == next_occupied()) begin
            inserts_next = inserts_next + 1;
          end else begin
            inserts_far = inserts_far + 1;
          end
          push_back(target, int'(ins_d_flow));
          last_slot = target;
        end
      end
      if (search_en) begin
        found = 0;
        for (int j = 0; j <= gap_now; j++) begin
          slot = slot_of(j);
          if (m_count[slot] != 0) begin
            flow = pop_front(slot);
            m_t = slot;
            found = 1;
            exp_valid = 1;
            exp_flow = flow;
            flow_state[flow] = 2;
            reinsert_flow[(cyc + 6) % 8] = flow;
            reinsert_valid[(cyc + 6) % 8] = 1;
            pops = pops + 1;
            if (prev_pop_cycle == cyc - 2 && prev_pop_slot == slot) begin
              pops_same_slot = pops_same_slot + 1;
              if (prev_pop_left >= 2) begin
                pops_three_deep = pops_three_deep + 1;
              end
            end
            if (prev_pop_cycle == cyc - 2 && prev_pop_slot != slot && prev_pop_left == 0 &&
                m_count[slot] == 0) begin
              moves_single = moves_single + 1;
            end
            prev_pop_slot = slot;
            prev_pop_cycle = cyc;
            prev_pop_left = m_count[slot];
            break;
          end
        end
        if (found == 0) begin
          m_t = m_w;
        end
      end
    end else if (ins_e_valid) begin
      push_back(m_t, int'(ins_e_flow));
    end
    if (tick && model_gap() != NS - 1) begin
      m_w = (m_w + 1) % NS;
    end else if (tick) begin
      wall_holds = wall_holds + 1;
    end
  endtask

  // inputs of one cycle, from the model state at its start
  task automatic drive_cycle(int cyc);
    int flow;
    int index;
    ins_d_valid = 1'b0;
    ins_e_valid = 1'b0;
    search_en = 1'b0;
    case (tick_mode)
      0: tick = (cyc % tick_period) == tick_period - 1;
      1: tick = chance(100 / tick_period);
      default: tick = (cyc / 4096) % 2 == 0 ? chance(50) : 1'b0;
    endcase
    if (cyc % 2 == 0) begin
      // searches held off for a while, as when credits run out
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
      end else if (chance(p_stall)) begin
        stall_left = 4 + rnd(60);
      end
      search_en = stall_left == 0 && chance(p_search);
      index = cyc % 8;
      flow = -1;
      if (reinsert_valid[index] != 0) begin
        reinsert_valid[index] = 0;
        if (chance(p_reinsert)) begin
          flow = reinsert_flow[index];
        end else begin
          flow_state[reinsert_flow[index]] = 0;
        end
      end
      if (flow < 0 && chance(p_new_d)) begin
        flow = free_flow();
      end
      if (flow >= 0) begin
        ins_d_valid = 1'b1;
        ins_d_flow = 10'(flow);
        ins_d_offset = AW'(pick_offset());
        ins_d_tail = chance(50);
      end
    end else if (chance(p_append)) begin
      flow = free_flow();
      if (flow >= 0) begin
        ins_e_valid = 1'b1;
        ins_e_flow = 10'(flow);
      end
    end
  endtask

  // register state of the wheel against the model, at the start of an even cycle
  task automatic check_state(int cyc);
    int next;
    if (cyc % 2 != 0) begin
      return;
    end
    if (int'(dut.t_q) != m_t) begin
      errors = errors + 1;
      $display("cycle %0d: T %0d, model %0d", cyc, dut.t_q, m_t);
    end
    if (dut.ent_t_q.ev != (m_count[m_t] != 0)) begin
      errors = errors + 1;
      $display("cycle %0d: slot T occupancy %0d, model count %0d", cyc, dut.ent_t_q.ev, m_count[m_t]);
    end
    next = next_occupied();
    if (dut.ent_n_q.ev != (next != 0) || (next != 0 && int'(dut.n_slot_q) != slot_of(next))) begin
      errors = errors + 1;
      $display("cycle %0d: next slot %0d valid %0d, model offset %0d", cyc, dut.n_slot_q, dut.ent_n_q.ev, next);
    end
  endtask

  initial begin
    int seed;
    int total;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", total)) begin
      total = 100000;
    end
    new_profile(seed);
    for (int i = 0; i < NS; i++) begin
      m_count[i] = 0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      flow_state[f] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      reinsert_valid[i] = 0;
    end
    m_t = 0;
    m_w = 0;
    exp_valid = 0;
    last_slot = 0;
    prev_pop_cycle = -10;
    errors = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    run = 1'b1;

    for (int cyc = 0; cyc < total; cyc++) begin
      // outputs of this cycle, registered at the end of the previous one
      if ($isunknown(pop_valid) || $isunknown(gap) || (pop_valid === 1'b1 && $isunknown(pop_flow))) begin
        errors = errors + 1;
        $display("cycle %0d: unknown output, pop %b flow %b gap %b", cyc, pop_valid, pop_flow, gap);
      end
      if (pin_pop_valid !== pop_valid || (pop_valid && pin_pop_flow !== pop_flow)) begin
        errors = errors + 1;
        $display("cycle %0d: macro pin copy %b flow %0d, pop %b flow %0d", cyc, pin_pop_valid, pin_pop_flow,
                 pop_valid, pop_flow);
      end
      if (pop_valid != (exp_valid != 0) || (exp_valid != 0 && int'(pop_flow) != exp_flow)) begin
        errors = errors + 1;
        if (errors < 20) begin
          $display("cycle %0d: pop %0d flow %0d, model %0d flow %0d", cyc, pop_valid, pop_flow,
                   exp_valid, exp_flow);
        end
      end
      if (int'(gap) != model_gap()) begin
        errors = errors + 1;
        if (errors < 20) begin
          $display("cycle %0d: gap %0d, model %0d", cyc, gap, model_gap());
        end
      end
      if (errors < 20) begin
        check_state(cyc);
      end
      if (errors >= 20) begin
        break;
      end

      drive_cycle(cyc);
      if (dut.link_hit && dut.link_b_own_q != 2'b00) begin
        link_forwards = link_forwards + 1;
      end
      if (dut.slot_hit && dut.slot_b_own_q != 3'b000) begin
        slot_forwards = slot_forwards + 1;
      end
      model_cycle(cyc);
      cycles = cyc + 1;
      @(negedge clk);
    end

    $display("seed %0d pool %0d search %0d%% stall %0d%% new %0d%% append %0d%% tick mode %0d/%0d: %0d cycles, %0d pops",
             seed, pool, p_search, p_stall, p_new_d, p_append, tick_mode, tick_period, cycles, pops);
    $display("  same slot %0d (three deep %0d), single-flow moves %0d, inserts zero %0d empty %0d next %0d far %0d repeat %0d",
             pops_same_slot, pops_three_deep, moves_single, inserts_zero, inserts_empty, inserts_next,
             inserts_far, inserts_repeat);
    $display("  forwarded link reads %0d, slot reads %0d, wall held %0d", link_forwards, slot_forwards,
             wall_holds);
    $display("  inserts zero into a busy slot T: %0d asking for the head, %0d for the tail", inserts_zero_head,
             inserts_zero_tail);

    // both kinds of insertion at offset 0 must have met flows already in T
    if (inserts_zero_head == 0 || inserts_zero_tail == 0) begin
      errors = errors + 1;
      $display("insertions at offset 0 into a busy slot T not exercised with ins_d_tail low and high");
    end
    if (errors == 0) begin
      $display("WHEEL PASS");
    end else begin
      $display("WHEEL FAIL: %0d errors", errors);
      $fatal(1, "wheel mismatch");
    end
    $finish;
  end

endmodule
