// Calendar wheel. Every slot keeps its head flow in a register and its tail in u_slot, and the
// lists run through u_link. We hold slot T and the next occupied slot as small entries (head,
// second flow, tail), so the even-cycle search only compares T, the next slot and the incoming
// insertion, while the find-first over the occupancy vector runs in the odd cycle after T moves.
module shp_wheel #(
  parameter  int NS = 256,
  parameter  bit REINSERT_TAIL = 1'b0,
  localparam int AW = $clog2(NS),
  localparam int NG = NS / 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic          run,
  input  logic          tick,
  input  logic          search_en,
  output logic          pop_valid,
  output logic [9:0]    pop_flow,
  output logic          pin_pop_valid,
  output logic [9:0]    pin_pop_flow,
  output logic [AW-1:0] gap,
  input  logic          ins_d_valid,
  input  logic [9:0]    ins_d_flow,
  input  logic [AW-1:0] ins_d_offset,
  input  logic          ins_d_tail,
  input  logic          ins_e_valid,
  input  logic [9:0]    ins_e_flow
);

  localparam int FW = 10;
  localparam int SAW = (NS > 256) ? 9 : 8;

  // Slot T or the next occupied slot. The tags c0, c1 and lc mark a flow that arrives from a macro
  // at this very edge. They exist only between the registers and are resolved at the end, so
  // that read data goes straight into a register and never into a comparison.
  typedef struct packed {
    logic          ev;
    logic          one;
    logic [1:0]    qn;
    logic [FW-1:0] q0;
    logic [FW-1:0] q1;
    logic          c0;
    logic          c1;
    logic          lk;
    logic          lc;
    logic [FW-1:0] l;
  } entry_t;

  typedef struct packed {
    logic          en;
    logic [FW-1:0] addr;
    logic [FW-1:0] data;
  } link_write_t;

  typedef struct packed {
    logic          en;
    logic [AW-1:0] addr;
    logic [FW-1:0] data;
  } slot_write_t;

  // entry operations
  function automatic logic only_one(entry_t e);
    return e.one | (e.lk & ~e.lc & ~e.c0 & (e.q0 == e.l));
  endfunction

  function automatic logic at_tail(entry_t e);
    logic last;
    case (e.qn)
      2'd1:    last = only_one(e);
      2'd2:    last = e.lk & ~e.lc & ~e.c1 & (e.q1 == e.l);
      default: last = 1'b0;
    endcase
    return e.ev & last;
  endfunction

  function automatic entry_t with_capture(entry_t e);
    entry_t r;
    r = e;
    if (e.qn == 2'd0) begin
      r.c0 = 1'b1;
      r.qn = 2'd1;
    end else begin
      r.c1 = 1'b1;
      r.qn = 2'd2;
    end
    return r;
  endfunction

  function automatic entry_t with_append(entry_t e, logic [FW-1:0] flow, logic push);
    entry_t r;
    r = e;
    if (!e.ev) begin
      r = '0;
      r.ev = 1'b1;
      r.one = 1'b1;
      r.qn = 2'd1;
      r.q0 = flow;
      r.lk = 1'b1;
      r.l = flow;
    end else begin
      r.one = 1'b0;
      r.lk = 1'b1;
      r.lc = 1'b0;
      r.l = flow;
      if (push && e.qn == 2'd1) begin
        r.q1 = flow;
        r.c1 = 1'b0;
        r.qn = 2'd2;
      end
    end
    return r;
  endfunction

  function automatic entry_t with_prepend(entry_t e, logic [FW-1:0] flow);
    entry_t r;
    r = e;
    r.one = 1'b0;
    r.q1 = e.q0;
    r.c1 = e.c0;
    r.q0 = flow;
    r.c0 = 1'b0;
    r.qn = 2'd2;
    return r;
  endfunction

  function automatic entry_t with_pop(entry_t e);
    entry_t r;
    if (only_one(e)) begin
      r = '0;
    end else begin
      r = e;
      r.one = 1'b0;
      r.q0 = e.q1;
      r.c0 = e.c1;
      r.c1 = 1'b0;
      r.qn = e.qn - 2'd1;
    end
    return r;
  endfunction

  function automatic entry_t resolved(entry_t e, logic [FW-1:0] link, logic [FW-1:0] tail);
    entry_t r;
    r = e;
    if (e.c0) begin
      r.q0 = link;
    end
    if (e.c1) begin
      r.q1 = link;
    end
    if (e.lc) begin
      r.l = tail;
    end
    r.c0 = 1'b0;
    r.c1 = 1'b0;
    r.lc = 1'b0;
    return r;
  endfunction

  // state
  logic [AW-1:0]     t_q;
  logic [AW-1:0]     w_q;
  logic [AW-1:0]     gap_q;
  logic [NS-1:0]     occ_q;
  logic [NS-1:0]     single_q;
  logic [FW-1:0]     head_q [NS];
  entry_t            ent_t_q;
  entry_t            ent_n_q;
  logic [AW-1:0]     n_slot_q;
  logic              need_find_q;
  logic [1:0]        link_a_own_q;
  logic [1:0]        link_b_own_q;
  logic [2:0]        slot_a_own_q;
  logic [2:0]        slot_b_own_q;
  link_write_t       lu1_q;
  link_write_t       lu2_q;
  slot_write_t       ins1_q;
  logic [FW-1:0]     ins2_flow_q;

  // macro pins and their copies
  logic              link_rd_en_q;
  logic [FW-1:0]     link_rd_addr_q;
  logic [FW-1:0]     link_rd_addr_b_q;
  logic [31:0]       link_rd_data;
  link_write_t       link_wr_q;
  link_write_t       link_wr_prev_q;
  logic              slot_rd_en_q;
  logic [AW-1:0]     slot_rd_addr_q;
  logic [AW-1:0]     slot_rd_addr_b_q;
  logic [31:0]       slot_rd_data;
  slot_write_t       slot_wr_q;
  slot_write_t       slot_wr_prev_q;

  // find-first
  logic              found;
  logic [NG-1:0]     ffs_group;
  logic [NS-1:0]     ffs_member;
  logic [AW-1:0]     found_index;
  logic [FW-1:0]     found_head;
  logic              found_single;
  logic [FW-1:0]     group_head [NG];
  logic [NG-1:0]     group_single;

  // next state
  logic [AW-1:0]     ins_slot;
  logic [AW-1:0]     next_offset;
  logic [NS-1:0]     ins_onehot;
  logic [NS-1:0]     t_onehot;
  logic              ins_zero;
  logic              ins_other;
  logic              at_next;
  logic              before_next;
  logic              next_append;
  logic              next_fresh;
  logic              far_append;
  logic              bypass_zero;
  logic              t_has;
  logic              t_pop;
  logic              new_due;
  logic              next_due;
  logic              move;
  logic              consumed;
  logic              move_next;
  logic              to_wall;
  logic              kept;
  logic [AW-1:0]     t_d;
  logic [AW-1:0]     gap_t;
  logic              advance;
  logic [FW-1:0]     pop_flow_d;
  logic              link_hit;
  logic [FW-1:0]     link_hit_data;
  logic [FW-1:0]     link_cap;
  logic              slot_hit;
  logic [FW-1:0]     slot_cap;
  logic              acc_t;
  logic              acc_n;
  entry_t            et_a;
  entry_t            et_b;
  entry_t            et_c;
  entry_t            en_a;
  entry_t            en_b;
  entry_t            en_c;
  logic              app_t_d;
  logic              app_t;
  logic [FW-1:0]     app_flow;
  logic              pre_t;
  logic              pop_t;
  logic              next_tail_known;
  logic [FW-1:0]     next_tail;
  logic              t_void;
  logic              n_void;
  logic [AW-1:0]     n_slot_d;
  logic [1:0]        link_a_own_d;
  logic [1:0]        link_b_own_d;
  logic [2:0]        slot_a_own_d;
  logic [2:0]        slot_b_own_d;
  logic              want_t;
  logic              want_n;
  logic              grant_t;
  logic              grant_n;
  logic [FW-1:0]     link_rd_addr_d;
  logic              link_rd_from_data;
  logic              link_wr_from_data;
  logic              slot_find;
  logic              slot_ins;
  logic              write_e;
  logic              write_lu;
  logic              write_ins;
  link_write_t       lu1_d;
  link_write_t       link_wr_d;
  logic [NS-1:0]     head_load;

  assign gap = gap_q;

  // insertion classes
  assign ins_slot = t_q + ins_d_offset;
  assign next_offset = n_slot_q - t_q;
  assign ins_zero = ins_d_valid & (ins_d_offset == '0);
  assign ins_other = ins_d_valid & (ins_d_offset != '0);
  assign at_next = ent_n_q.ev & (ins_d_offset == next_offset);
  assign before_next = ~ent_n_q.ev | (ins_d_offset < next_offset);
  assign next_append = ins_other & at_next;
  assign next_fresh = ins_other & before_next;
  assign far_append = ins_other & ~at_next & ~before_next & occ_q[ins_slot];

  always_comb begin
    for (int i = 0; i < NS; i++) begin
      ins_onehot[i] = (ins_slot == AW'(i));
      t_onehot[i] = (t_q == AW'(i));
    end
  end

  // Search. The popped slot is T, the next occupied slot, or a slot that was empty and gets
  // the insertion of this cycle; no other slot can be the first due one.
  assign bypass_zero = ins_zero & ~((REINSERT_TAIL | ins_d_tail) & ent_t_q.ev);
  assign t_has = ent_t_q.ev | ins_zero;
  assign t_pop = search_en & t_has;
  assign new_due = (ins_d_offset <= gap_q);
  assign next_due = ent_n_q.ev & (next_offset <= gap_q);
  assign move = search_en & ~t_has & (next_fresh ? new_due : next_due);
  assign consumed = move & next_fresh;
  assign move_next = move & ~next_fresh;
  assign to_wall = search_en & ~t_has & ~move;
  assign kept = ins_other & ~consumed;

  always_comb begin
    if (t_pop & ~bypass_zero) begin
      pop_flow_d = ent_t_q.q0;
    end else if (move_next) begin
      pop_flow_d = ent_n_q.q0;
    end else begin
      pop_flow_d = ins_d_flow;
    end
  end

  // T, W and gap
  always_comb begin
    t_d = t_q;
    gap_t = gap_q;
    if (move_next) begin
      t_d = n_slot_q;
      gap_t = gap_q - next_offset;
    end
    if (consumed) begin
      t_d = ins_slot;
      gap_t = gap_q - ins_d_offset;
    end
    if (to_wall) begin
      t_d = w_q;
      gap_t = '0;
    end
    advance = tick & (gap_t != '1);
  end

  // link read data, with the writes that the read could not see
  always_comb begin
    link_hit = 1'b0;
    link_hit_data = '0;
    if (link_wr_prev_q.en && link_wr_prev_q.addr == link_rd_addr_b_q) begin
      link_hit = 1'b1;
      link_hit_data = link_wr_prev_q.data;
    end
    if (link_wr_q.en && link_wr_q.addr == link_rd_addr_b_q) begin
      link_hit = 1'b1;
      link_hit_data = link_wr_q.data;
    end
    if (lu2_q.en && lu2_q.addr == link_rd_addr_b_q) begin
      link_hit = 1'b1;
      link_hit_data = lu2_q.data;
    end
    if (lu1_q.en && lu1_q.addr == link_rd_addr_b_q) begin
      link_hit = 1'b1;
      link_hit_data = lu1_q.data;
    end
  end

  assign link_cap = link_hit ? link_hit_data : link_rd_data[FW-1:0];

  // A tail read that meets the slot write of the insertion before it on the same edge reads the
  // old tail, so that insertion's flow is taken instead.
  assign slot_hit = slot_wr_prev_q.en & (slot_wr_prev_q.addr == slot_rd_addr_b_q);
  assign slot_cap = slot_hit ? slot_wr_prev_q.data : slot_rd_data[FW-1:0];

  // head and single flag of the slot found
  always_comb begin
    for (int g = 0; g < NG; g++) begin
      group_head[g] = '0;
      group_single[g] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        if (ffs_member[16*g+b]) begin
          group_head[g] = group_head[g] | head_q[16*g+b];
          group_single[g] = group_single[g] | single_q[16*g+b];
        end
      end
    end
    found_head = '0;
    found_single = 1'b0;
    for (int g = 0; g < NG; g++) begin
      if (ffs_group[g]) begin
        found_head = found_head | group_head[g];
        found_single = found_single | group_single[g];
      end
    end
  end

  shp_wheel_ffs #(
    .NS (NS)
  ) u_ffs (
    .vec    (occ_q & ~t_onehot),
    .start  (t_q),
    .found  (found),
    .group  (ffs_group),
    .member (ffs_member),
    .index  (found_index)
  );

  // entries
  always_comb begin
    acc_t = link_b_own_q[0] & ent_t_q.ev & (ent_t_q.qn != 2'd2) & ~at_tail(ent_t_q);
    acc_n = link_b_own_q[1] & ent_n_q.ev & (ent_n_q.qn != 2'd2) & ~at_tail(ent_n_q);

    // link and tail reads arriving
    et_a = ent_t_q;
    if (acc_t) begin
      et_a = with_capture(et_a);
    end
    if (slot_b_own_q[0] & et_a.ev & ~et_a.lk) begin
      et_a.lk = 1'b1;
      et_a.lc = 1'b1;
    end
    en_a = ent_n_q;
    if (acc_n) begin
      en_a = with_capture(en_a);
    end
    if (slot_b_own_q[1] & en_a.ev & ~en_a.lk) begin
      en_a.lk = 1'b1;
      en_a.lc = 1'b1;
    end

    // slot T: appends, insertion at the head, pop
    app_t_d = ins_zero & (~bypass_zero | (~search_en & ~ent_t_q.ev));
    app_t = ins_e_valid | app_t_d;
    app_flow = ins_e_valid ? ins_e_flow : ins_d_flow;
    pre_t = bypass_zero & ~search_en & ent_t_q.ev;
    pop_t = t_pop & ~bypass_zero;
    et_b = et_a;
    if (app_t) begin
      et_b = with_append(et_a, app_flow, at_tail(ent_t_q));
    end
    if (pre_t) begin
      et_b = with_prepend(et_a, ins_d_flow);
    end
    et_c = et_b;
    if (pop_t) begin
      et_c = with_pop(et_b);
    end

    // next slot: append, a new slot ahead of it, move of T onto it, find after a move
    next_tail_known = en_a.lk | en_a.one;
    next_tail = en_a.lk ? en_a.l : en_a.q0;
    en_b = en_a;
    n_slot_d = n_slot_q;
    if (next_append) begin
      en_b = with_append(en_a, ins_d_flow, at_tail(ent_n_q));
    end
    if (kept & next_fresh) begin
      en_b = with_append('0, ins_d_flow, 1'b0);
      n_slot_d = ins_slot;
    end
    if (move_next) begin
      et_c = with_pop(en_b);
      en_b = '0;
    end
    en_c = en_b;
    if (need_find_q) begin
      en_c = '0;
      n_slot_d = found_index;
      if (found) begin
        en_c.ev = 1'b1;
        en_c.one = found_single;
        en_c.qn = 2'd1;
        en_c.q0 = found_head;
        en_c.lk = found_single;
        en_c.l = found_head;
      end
    end

    // owners of the reads in flight
    t_void = pre_t | (pop_t & only_one(et_b));
    n_void = kept & next_fresh;
    link_b_own_d[0] = ((link_a_own_q[0] & ~t_void & ~move_next) | (link_a_own_q[1] & move_next)) & et_c.ev;
    link_b_own_d[1] = link_a_own_q[1] & ~move_next & ~n_void;
    slot_b_own_d[0] = ((slot_a_own_q[0] & ~move_next) | (slot_a_own_q[1] & move_next)) & et_c.ev;
    slot_b_own_d[1] = slot_a_own_q[1] & ~move_next & ~n_void;
    slot_b_own_d[2] = slot_a_own_q[2];

    // A link read is issued for the second flow as soon as it is the last one known. The
    // flow may be this edge's read data, which is not yet compared with the tail, so the read
    // can go one past the tail; its data is then dropped.
    want_t = et_c.ev & (et_c.qn == 2'd1) & ~link_b_own_d[0] & ~at_tail(et_c);
    want_n = en_c.ev & (en_c.qn == 2'd1) & ~link_b_own_d[1] & ~at_tail(en_c);
    grant_t = want_t;
    grant_n = want_n & ~want_t;
    link_a_own_d = {grant_n, grant_t};
    link_rd_from_data = grant_t ? et_c.c0 : en_c.c0;
    link_rd_addr_d = grant_t ? et_c.q0 : en_c.q0;

    // tail reads: prefetch of a found slot, old tail for an append
    slot_find = need_find_q & found & ~found_single;
    slot_ins = far_append | (next_append & ~next_tail_known);
    slot_a_own_d = {slot_ins, slot_find, 1'b0};

    // link updates of this cycle's insertion, written two edges later
    lu1_d.en = pre_t | (app_t_d & et_a.ev) | (next_append & next_tail_known);
    lu1_d.addr = pre_t ? ins_d_flow : (app_t_d ? et_a.l : next_tail);
    lu1_d.data = pre_t ? ent_t_q.q0 : ins_d_flow;

    // link write port: append at T now, or an insertion from two edges ago
    write_e = ins_e_valid & et_a.ev;
    write_lu = lu2_q.en;
    write_ins = slot_b_own_q[2];
    link_wr_d.en = write_e | write_lu | write_ins;
    link_wr_from_data = write_e ? et_a.lc : ~write_lu;
    if (write_e) begin
      link_wr_d.addr = et_a.l;
      link_wr_d.data = ins_e_flow;
    end else if (write_lu) begin
      link_wr_d.addr = lu2_q.addr;
      link_wr_d.data = lu2_q.data;
    end else begin
      link_wr_d.addr = '0;
      link_wr_d.data = ins2_flow_q;
    end

    head_load = ins_onehot & ~occ_q & {NS{kept}};
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_q <= '0;
      w_q <= '0;
      gap_q <= '0;
      occ_q <= '0;
      pop_valid <= 1'b0;
      pop_flow <= '0;
      ent_t_q <= '0;
      ent_n_q <= '0;
      n_slot_q <= '0;
      need_find_q <= 1'b0;
      link_a_own_q <= '0;
      link_b_own_q <= '0;
      slot_a_own_q <= '0;
      slot_b_own_q <= '0;
      lu1_q <= '0;
      lu2_q <= '0;
      ins1_q <= '0;
      ins2_flow_q <= '0;
      link_rd_addr_b_q <= '0;
      link_wr_prev_q <= '0;
      slot_rd_addr_b_q <= '0;
      slot_wr_prev_q <= '0;
    end else begin
      t_q <= t_d;
      w_q <= w_q + AW'(advance);
      gap_q <= gap_t + AW'(advance);
      for (int i = 0; i < NS; i++) begin
        if (t_onehot[i]) begin
          occ_q[i] <= ent_t_q.ev;
        end else begin
          occ_q[i] <= occ_q[i] | (kept & ins_onehot[i]);
        end
      end
      pop_valid <= t_pop | move;
      if (t_pop | move) begin
        pop_flow <= pop_flow_d;
      end
      ent_t_q <= resolved(et_c, link_cap, slot_cap);
      ent_n_q <= resolved(en_c, link_cap, slot_cap);
      n_slot_q <= n_slot_d;
      need_find_q <= move_next;
      link_a_own_q <= link_a_own_d;
      link_b_own_q <= link_b_own_d;
      slot_a_own_q <= slot_a_own_d;
      slot_b_own_q <= slot_b_own_d;
      lu1_q <= lu1_d;
      lu2_q <= lu1_q;
      ins1_q.en <= kept;
      ins1_q.addr <= ins_slot;
      ins1_q.data <= ins_d_flow;
      ins2_flow_q <= ins1_q.data;
      link_rd_addr_b_q <= link_rd_addr_q;
      link_wr_prev_q <= link_wr_q;
      slot_rd_addr_b_q <= slot_rd_addr_q;
      slot_wr_prev_q <= slot_wr_q;
    end
  end

  // Copies of the pop for the macro pins. A core reset must not move an SRAM's enable or
  // address inside its setup and hold window, so these take no asynchronous reset and
  // follow the pop at the next edge.
  always_ff @(posedge clk) begin
    pin_pop_valid <= t_pop | move;
    if (t_pop | move) begin
      pin_pop_flow <= pop_flow_d;
    end
  end

  // single-flow flags of every slot, for slots other than T
  always_ff @(posedge clk) begin
    for (int i = 0; i < NS; i++) begin
      if (kept & ins_onehot[i]) begin
        single_q[i] <= ~occ_q[i];
      end
    end
  end

  // head registers, one clock gate per slot
  for (genvar i = 0; i < NS; i++) begin : g_head
    logic          head_clk;
    logic [FW-1:0] head;

    shp_icg u_icg (
      .clk     (clk),
      .en      (head_load[i]),
      .test_en (test_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= ins_d_flow;
    end

    assign head_q[i] = head;
  end

  // Macro pins have no asynchronous reset, so a reset near an edge never moves them inside
  // the setup or hold window; their enables clear synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rd_en_q <= 1'b0;
      link_wr_q.en <= 1'b0;
      slot_rd_en_q <= 1'b0;
      slot_wr_q.en <= 1'b0;
    end else begin
      link_rd_en_q <= grant_t | grant_n;
      link_wr_q.en <= link_wr_d.en;
      slot_rd_en_q <= slot_find | slot_ins;
      slot_wr_q.en <= ins1_q.en;
    end
    link_rd_addr_q <= link_rd_from_data ? link_cap : link_rd_addr_d;
    link_wr_q.addr <= link_wr_from_data ? slot_cap : link_wr_d.addr;
    link_wr_q.data <= link_wr_d.data;
    if (slot_find | slot_ins) begin
      slot_rd_addr_q <= slot_find ? found_index : ins_slot;
    end
    if (ins1_q.en) begin
      slot_wr_q.addr <= ins1_q.addr;
      slot_wr_q.data <= ins1_q.data;
    end
  end

  shp_sram_tp1024x32 u_link (
    .clk     (clk),
    .rd_en   (link_rd_en_q),
    .rd_addr (link_rd_addr_q),
    .rd_data (link_rd_data),
    .wr_en   (link_wr_q.en),
    .wr_addr (link_wr_q.addr),
    .wr_data ({22'd0, link_wr_q.data}),
    .wr_mask ('1)
  );

  shp_sram_tp256x32 #(
    .NS (NS)
  ) u_slot (
    .clk     (clk),
    .rd_en   (slot_rd_en_q),
    .rd_addr (SAW'(slot_rd_addr_q)),
    .rd_data (slot_rd_data),
    .wr_en   (slot_wr_q.en),
    .wr_addr (SAW'(slot_wr_q.addr)),
    .wr_data ({22'd0, slot_wr_q.data}),
    .wr_mask ('1)
  );

`ifndef SYNTHESIS
  // port and pipeline checks
  // They start at the first reset, because a random start state can break them before it.
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (32'(write_e) + 32'(write_lu) + 32'(write_ins) <= 1)
        else $error("u_link port B asked twice");
      assert (!(slot_find && slot_ins))
        else $error("u_slot port A asked twice");
      assert (!(ins_d_valid && ins_e_valid))
        else $error("insertion and append in one cycle");
      assert (!(ins_d_valid && need_find_q))
        else $error("insertion in the cycle of a find");
      assert (!(t_pop && !bypass_zero && ent_t_q.qn == 2'd0))
        else $error("head of slot T unknown at the search");
      assert (!(move_next && ent_n_q.qn == 2'd0))
        else $error("head of the next slot unknown at the search");
      assert (!(pop_t && !et_b.lk && !et_b.one))
        else $error("tail of slot T unknown at a pop");
      assert (!(app_t && et_a.ev && !et_a.lk))
        else $error("tail of slot T unknown at an append");
      assert (!(ins_d_valid && (et_a.lc || en_a.lc)))
        else $error("tail read arriving in an insertion cycle");
      assert (!(pre_t && ent_t_q.qn == 2'd0))
        else $error("head of slot T unknown at an insertion");
      assert (!(et_c.ev && et_c.qn == 2'd0 && !link_b_own_d[0]))
        else $error("link chain of slot T lost");
      assert (run || !(search_en || tick || ins_d_valid || ins_e_valid))
        else $error("wheel used before it runs");
    end
  end
`endif

endmodule
