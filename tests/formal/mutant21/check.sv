// Checks on the miter of shp_fsp and its mutant 21, built in mutant21.sby
module fsp_mutant21_check (
  input logic clk
);

  localparam logic [1:0] OP_ENQ = 2'd0;

  logic        trigger;
  logic        test_en;
  logic        rst_n;
  logic        pop_valid;
  logic [9:0]  pop_flow;
  logic        pin_pop_valid;
  logic [9:0]  pin_pop_flow;
  logic        search_en;

  // control, one copy
  logic [17:0] cyc;
  logic        run;
  logic        pin_odd;
  logic        c2_valid;
  logic [9:0]  c2_flow;
  logic        c3_valid;
  logic [9:0]  c3_flow;
  logic        c4_valid;
  logic [9:0]  c4_flow;
  logic        pin_occ_l_en;
  logic [9:0]  pin_occ_l_addr;
  logic        cap_en_occ_l;
  logic        e_read_occ_l;
  logic [9:0]  e_read_flow;
  logic        e1_valid;
  logic [1:0]  e1_kind;
  logic [9:0]  e1_flow;
  logic        e2_valid;
  logic [1:0]  e2_kind;
  logic [9:0]  e2_flow;
  logic        e3_valid;
  logic [1:0]  e3_kind;
  logic        hist_1_valid;
  logic [9:0]  hist_1_flow;
  logic        hist_1_queue;
  logic        hist_2_valid;
  logic [9:0]  hist_2_flow;
  logic        hist_2_queue;
  logic        e3_fwd_occ_l_hit;
  logic        e3_fwd_occ_c_hit;
  logic        c3_old_occ_l_hit;
  logic        c3_old_occ_c_hit;
  logic        c3_new_hit;

  // words, both copies
  logic [31:0] gold_cap_occ_l;
  logic [31:0] gate_cap_occ_l;
  logic [31:0] gold_hist_1_occ;
  logic [31:0] gate_hist_1_occ;
  logic        gold_hist_1_head_write;
  logic        gate_hist_1_head_write;
  logic [31:0] gold_hist_2_occ;
  logic [31:0] gate_hist_2_occ;
  logic [31:0] gold_c3_old_occ_l;
  logic [31:0] gate_c3_old_occ_l;
  logic [31:0] gold_c3_old_occ_c;
  logic [31:0] gate_c3_old_occ_c;
  logic [31:0] gold_e3_fwd_occ_l;
  logic [31:0] gate_e3_fwd_occ_l;
  logic [31:0] gold_e3_fwd_occ_c;
  logic [31:0] gate_e3_fwd_occ_c;
  logic [31:0] gold_e3_occ_c;
  logic [31:0] gate_e3_occ_c;
  logic        late;

  // Miter inputs left open here become free inputs through setundef
  miter u_miter (
    .in_clk                    (clk),
    .in_test_en                (test_en),
    .in_rst_n                  (rst_n),
    .in_pop_valid              (pop_valid),
    .in_pop_flow               (pop_flow),
    .in_pin_pop_valid          (pin_pop_valid),
    .in_pin_pop_flow           (pin_pop_flow),
    .trigger                   (trigger),
    .gold_search_en            (search_en),
    .\in_cyc.q                 (cyc),
    .\gold_cyc.d               (cyc_next),
    .\in_pin_odd.q             (pin_odd),
    .\gold_pin_odd.d           (pin_odd_next),
    .\in_hist_1_valid.q        (hist_1_valid),
    .\gold_hist_1_valid.d      (hist_1_valid_next),
    .gold_run                  (run),
    .gold_c2_valid             (c2_valid),
    .gold_c2_flow              (c2_flow),
    .gold_c3_valid             (c3_valid),
    .gold_c3_flow              (c3_flow),
    .gold_c4_valid             (c4_valid),
    .gold_c4_flow              (c4_flow),
    .gold_pin_occ_l_en         (pin_occ_l_en),
    .gold_pin_occ_l_addr       (pin_occ_l_addr),
    .gold_cap_en_occ_l         (cap_en_occ_l),
    .gold_e_read_occ_l         (e_read_occ_l),
    .gold_e_read_flow          (e_read_flow),
    .gold_e1_valid             (e1_valid),
    .gold_e1_kind              (e1_kind),
    .gold_e1_flow              (e1_flow),
    .gold_e2_valid             (e2_valid),
    .gold_e2_kind              (e2_kind),
    .gold_e2_flow              (e2_flow),
    .gold_e3_valid             (e3_valid),
    .gold_e3_kind              (e3_kind),
    .gold_hist_1_flow          (hist_1_flow),
    .gold_hist_1_queue         (hist_1_queue),
    .gold_hist_2_valid         (hist_2_valid),
    .gold_hist_2_flow          (hist_2_flow),
    .gold_hist_2_queue         (hist_2_queue),
    .gold_e3_fwd_occ_l_hit     (e3_fwd_occ_l_hit),
    .gold_e3_fwd_occ_c_hit     (e3_fwd_occ_c_hit),
    .gold_c3_old_occ_l_hit     (c3_old_occ_l_hit),
    .gold_c3_old_occ_c_hit     (c3_old_occ_c_hit),
    .gold_c3_new_hit           (c3_new_hit),
    .\gold.cap_occ_l           (gold_cap_occ_l),
    .\gate.cap_occ_l           (gate_cap_occ_l),
    .\gold.hist_1_occ          (gold_hist_1_occ),
    .\gate.hist_1_occ          (gate_hist_1_occ),
    .\gold.hist_1_head_write   (gold_hist_1_head_write),
    .\gate.hist_1_head_write   (gate_hist_1_head_write),
    .\gold.hist_2_occ          (gold_hist_2_occ),
    .\gate.hist_2_occ          (gate_hist_2_occ),
    .\gold.c3_old_occ_l        (gold_c3_old_occ_l),
    .\gate.c3_old_occ_l        (gate_c3_old_occ_l),
    .\gold.c3_old_occ_c        (gold_c3_old_occ_c),
    .\gate.c3_old_occ_c        (gate_c3_old_occ_c),
    .\gold.e3_fwd_occ_l        (gold_e3_fwd_occ_l),
    .\gate.e3_fwd_occ_l        (gate_e3_fwd_occ_l),
    .\gold.e3_fwd_occ_c        (gold_e3_fwd_occ_c),
    .\gate.e3_fwd_occ_c        (gate_e3_fwd_occ_c),
    .\gold.e3_occ_c            (gold_e3_occ_c),
    .\gate.e3_occ_c            (gate_e3_occ_c),
    .\gate.u_occ_l.late        (late)
  );

  // Registers that feed themselves are cut in the miter and closed here with
  // the original's next value. The mutant's next value is compared in trigger.
  // cyc and hist_1_valid clear at once while rst_n is low, as in the RTL.
  logic [17:0] cyc_held;
  logic [17:0] cyc_next;
  logic        pin_odd_next;
  logic        hist_1_valid_held;
  logic        hist_1_valid_next;

  always @(posedge clk) begin
    cyc_held          <= rst_n ? cyc_next : 18'd0;
    pin_odd           <= pin_odd_next;
    hist_1_valid_held <= rst_n && hist_1_valid_next;
  end

  assign cyc          = rst_n ? cyc_held : 18'd0;
  assign hist_1_valid = rst_n && hist_1_valid_held;

  // search and pops of the last four cycles
  logic       searched;
  logic [3:0] popped;
  logic [9:0] popped_flow [4];

  always @(posedge clk) begin
    searched       <= search_en;
    popped         <= {popped[2:0], pop_valid};
    popped_flow[0] <= pop_flow;
    for (int i = 1; i < 4; i++) begin
      popped_flow[i] <= popped_flow[i - 1];
    end
  end

  // words that the late write can make differ
  logic same_cap;
  logic same_hist_1;
  logic same_hist_2;

  assign same_cap    = gold_cap_occ_l == gate_cap_occ_l;
  assign same_hist_1 = gold_hist_1_occ == gate_hist_1_occ && gold_hist_1_head_write == gate_hist_1_head_write;
  assign same_hist_2 = gold_hist_2_occ == gate_hist_2_occ;

  // Environment of shp_top. The wheel pops only after a search cycle, its pin
  // copies follow the pop, and it never pops a flow four cycles after the
  // previous pop of that flow.
  always @* begin
    if ($initstate) begin
`ifdef RUNNING
      assume (rst_n && run && pin_odd == cyc[0] && !searched && popped == 4'd0);
      assume (!c2_valid && !c3_valid && !c4_valid && !e1_valid && !e2_valid && !e3_valid);
      assume (!hist_1_valid && !hist_2_valid && !pin_occ_l_en && !cap_en_occ_l && !late);
      assume (!e3_fwd_occ_l_hit && !e3_fwd_occ_c_hit && !c3_old_occ_l_hit && !c3_old_occ_c_hit && !c3_new_hit);
`else
      assume (!rst_n);
`endif
      assume (same_cap && same_hist_1 && same_hist_2);
      assume (gold_c3_old_occ_l == gate_c3_old_occ_l && gold_c3_old_occ_c == gate_c3_old_occ_c);
      assume (gold_e3_fwd_occ_l == gate_e3_fwd_occ_l && gold_e3_fwd_occ_c == gate_e3_fwd_occ_c);
    end else begin
      assume (!pin_pop_valid || searched);
    end
    assume (!test_en);
    assume (!pop_valid || (rst_n && pin_pop_valid && pin_pop_flow == pop_flow));
`ifndef REPOP
    assume (!(pop_valid && popped[3] && pop_flow == popped_flow[3]));
`endif
  end

  always @* begin
    // equivalence, with the multiplicand of the PI engine
    assert (!trigger);
    assert (gold_e3_occ_c == gate_e3_occ_c);

`ifndef EQUIVALENCE_ONLY
    // phase
    assert (!rst_n || pin_odd == cyc[0]);
    assert (!(rst_n && searched) || (run && cyc[0]));
    assert (!e1_valid || !cyc[0]);
    assert (!e2_valid || cyc[0]);
    assert (!e3_valid || !cyc[0]);

    // decision: pops, write pins and reads
    assert (!c2_valid || (popped[0] && c2_flow == popped_flow[0]));
    assert (!c3_valid || (popped[1] && c3_flow == popped_flow[1]));
    assert (!c4_valid || (popped[2] && c4_flow == popped_flow[2]));
    assert (!(rst_n && searched && pin_occ_l_en) || (popped[3] && pin_occ_l_addr == popped_flow[3]));
    assert (!c2_valid || (cap_en_occ_l && !late));

    // lane E: reads and the write at the same edge
    assert (!e1_valid || e_read_flow == e1_flow);
    assert (!(e1_valid && e1_kind == OP_ENQ) || e_read_occ_l);
    assert (!(e1_valid && pin_occ_l_en) || (hist_1_valid && hist_1_queue && pin_occ_l_addr == hist_1_flow));
    assert (!(e2_valid && e2_kind == OP_ENQ) || cap_en_occ_l);
    assert (!(e2_valid && e2_kind == OP_ENQ && late) || (hist_2_valid && hist_2_queue && hist_2_flow == e2_flow));

    // words where they are used
    assert (!c3_valid || same_cap);
    assert (!(e3_valid && e3_kind == OP_ENQ && !e3_fwd_occ_l_hit) || same_cap);
    assert (!hist_1_valid || same_hist_1);
    assert (!hist_2_valid || same_hist_2);
    assert (!c3_new_hit || gold_hist_1_head_write == gate_hist_1_head_write);
    assert (!c3_old_occ_l_hit || gold_c3_old_occ_l == gate_c3_old_occ_l);
    assert (!c3_old_occ_c_hit || gold_c3_old_occ_c == gate_c3_old_occ_c);
    assert (!e3_fwd_occ_l_hit || gold_e3_fwd_occ_l == gate_e3_fwd_occ_l);
    assert (!e3_fwd_occ_c_hit || gold_e3_fwd_occ_c == gate_e3_fwd_occ_c);
`endif
  end

  // the late write meets a read of lane E, whose forwarding replaces the data
  always @* begin
    cover (late && e2_valid && e2_kind == OP_ENQ && cap_en_occ_l);
  end

endmodule
