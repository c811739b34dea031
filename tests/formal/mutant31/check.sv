// Checks on the miter of shp_fsp and its mutant 31, built in mutant31.sby
module fsp_mutant31_check (
  input logic clk
);

  localparam logic [1:0] OP_VISIT = 2'd1;

  logic        trigger;
  logic        test_en;
  logic        rst_n;
  logic        pop_valid;
  logic        search_en;

  // time and phase, one copy
  logic [17:0] cyc;
  logic [17:0] cyc_next;
  logic        run;
  logic [13:0] now_1;
  logic [13:0] now_2;
  logic [13:0] visit_now;
  logic        c2_valid;
  logic        c3_valid;
  logic        c4_valid;
  logic        e1_valid;
  logic [1:0]  e1_kind;
  logic        e2_valid;
  logic [1:0]  e2_kind;
  logic        e3_valid;
  logic [1:0]  e3_kind;

  // forwarding and stage B of u_bucket_s, compared in trigger
  logic        d_res_grant;
  logic [31:0] d_res_bkt_s;
  logic        e3_fwd_bkt_hit;
  logic [13:0] e3_fwd_elapsed_s;
  logic        b_keep;
  logic [13:0] b_now;
  logic [13:0] b_last;
  logic        gate_d_res_grant;
  logic [31:0] gate_d_res_bkt_s;
  logic        gate_e3_fwd_bkt_hit;
  logic [13:0] gate_e3_fwd_elapsed_s;
  logic        gate_b_keep;
  logic [13:0] gate_b_now;
  logic [13:0] gate_b_last;

  // grant of c4, the original's and as both copies read it
  logic        c4_grant;
  logic        c4_grant_read;

  // tokens added, both copies
  logic [22:0] gold_b_added;
  logic [22:0] gate_b_added;

  // refill and stage B outputs of u_bucket_s: the original's, the mutant's
  // own, and what the mutant's readers see
  logic [13:0] gold_a_elapsed;
  logic [13:0] gate_a_elapsed;
  logic [36:0] gold_a_scaled;
  logic [36:0] gate_a_scaled;
  logic [36:0] gate_a_scaled_read;
  logic        gold_b_eligible;
  logic        gate_b_eligible;
  logic        gate_b_eligible_read;
  logic [31:0] gold_b_word;
  logic [31:0] gate_b_word;
  logic [31:0] gate_b_word_read;
  logic [13:0] gold_b_deficit;
  logic [13:0] gate_b_deficit;
  logic [13:0] gate_b_deficit_read;
  logic        gold_b_deficit_over;
  logic        gate_b_deficit_over;
  logic        gate_b_deficit_over_read;
  logic [21:0] gold_b_save_sum;
  logic [21:0] gate_b_save_sum;
  logic [21:0] gate_b_save_sum_read;
  logic [21:1] gold_b_save_carry;
  logic [21:1] gate_b_save_carry;
  logic [21:1] gate_b_save_carry_read;

  // Miter inputs left open here become free inputs through setundef
  miter u_miter (
    .in_clk                                (clk),
    .in_test_en                            (test_en),
    .in_rst_n                              (rst_n),
    .in_pop_valid                          (pop_valid),
    .trigger                               (trigger),
    .gold_search_en                        (search_en),
    .gold_c4_grant                         (c4_grant),
    .\in_c4_grant.i                        (c4_grant_read),
    .\in_cyc.q                             (cyc),
    .\gold_cyc.d                           (cyc_next),
    .gold_run                              (run),
    .gold_now_1                            (now_1),
    .gold_now_2                            (now_2),
    .gold_visit_now                        (visit_now),
    .gold_c2_valid                         (c2_valid),
    .gold_c3_valid                         (c3_valid),
    .gold_c4_valid                         (c4_valid),
    .gold_e1_valid                         (e1_valid),
    .gold_e1_kind                          (e1_kind),
    .gold_e2_valid                         (e2_valid),
    .gold_e2_kind                          (e2_kind),
    .gold_e3_valid                         (e3_valid),
    .gold_e3_kind                          (e3_kind),
    .gold_d_res_grant                      (d_res_grant),
    .gold_d_res_bkt_s                      (d_res_bkt_s),
    .gold_e3_fwd_bkt_hit                   (e3_fwd_bkt_hit),
    .gold_e3_fwd_elapsed_s                 (e3_fwd_elapsed_s),
    .\gold_u_bucket_s.b_keep               (b_keep),
    .\gold_u_bucket_s.b_now                (b_now),
    .\gold_u_bucket_s.b_last               (b_last),
    .gate_d_res_grant                      (gate_d_res_grant),
    .gate_d_res_bkt_s                      (gate_d_res_bkt_s),
    .gate_e3_fwd_bkt_hit                   (gate_e3_fwd_bkt_hit),
    .gate_e3_fwd_elapsed_s                 (gate_e3_fwd_elapsed_s),
    .\gate_u_bucket_s.b_keep               (gate_b_keep),
    .\gate_u_bucket_s.b_now                (gate_b_now),
    .\gate_u_bucket_s.b_last               (gate_b_last),
    .\gold.u_bucket_s.b_added              (gold_b_added),
    .\gate.u_bucket_s.b_added              (gate_b_added),
    .\gold.u_bucket_s.a_elapsed            (gold_a_elapsed),
    .\gate.u_bucket_s.a_elapsed            (gate_a_elapsed),
    .\gold.u_bucket_s.a_scaled             (gold_a_scaled),
    .\gate.u_bucket_s.a_scaled             (gate_a_scaled),
    .\gate.u_bucket_s.a_scaled.i           (gate_a_scaled_read),
    .\gold.eligible_s                      (gold_b_eligible),
    .\gate.eligible_s                      (gate_b_eligible),
    .\gate.eligible_s.i                    (gate_b_eligible_read),
    .\gold.bucket_s_word                   (gold_b_word),
    .\gate.bucket_s_word                   (gate_b_word),
    .\gate.bucket_s_word.i                 (gate_b_word_read),
    .\gold.u_bucket_s.b_deficit            (gold_b_deficit),
    .\gate.u_bucket_s.b_deficit            (gate_b_deficit),
    .\gate.u_bucket_s.b_deficit.i          (gate_b_deficit_read),
    .\gold.u_bucket_s.b_deficit_over       (gold_b_deficit_over),
    .\gate.u_bucket_s.b_deficit_over       (gate_b_deficit_over),
    .\gate.u_bucket_s.b_deficit_over.i     (gate_b_deficit_over_read),
    .\gold.u_bucket_s.b_save_sum           (gold_b_save_sum),
    .\gate.u_bucket_s.b_save_sum           (gate_b_save_sum),
    .\gate.u_bucket_s.b_save_sum.i         (gate_b_save_sum_read),
    .\gold.u_bucket_s.b_save_carry[21:1]   (gold_b_save_carry),
    .\gate.u_bucket_s.b_save_carry[21:1]   (gate_b_save_carry),
    .\gate.u_bucket_s.b_save_carry[21:1].i (gate_b_save_carry_read)
  );

  // The refill multiplier reads the elapsed time and the shared rate, and
  // stage B reads its own registers and the shared grant and length. Where
  // these are equal in the two copies, the mutant's readers take the
  // original's values, which are then equal to its own.
  logic same_refill;
  logic same_stage_b;

  assign same_refill  = gold_a_elapsed == gate_a_elapsed;
  assign same_stage_b = gold_b_added == gate_b_added && b_keep == gate_b_keep && b_last == gate_b_last &&
                        b_now == gate_b_now;

  assign gate_a_scaled_read       = same_refill ? gold_a_scaled : gate_a_scaled;
  assign gate_b_eligible_read     = same_stage_b ? gold_b_eligible : gate_b_eligible;
  assign gate_b_word_read         = same_stage_b ? gold_b_word : gate_b_word;
  assign gate_b_deficit_read      = same_stage_b ? gold_b_deficit : gate_b_deficit;
  assign gate_b_deficit_over_read = same_stage_b ? gold_b_deficit_over : gate_b_deficit_over;
  assign gate_b_save_sum_read     = same_stage_b ? gold_b_save_sum : gate_b_save_sum;
  assign gate_b_save_carry_read   = same_stage_b ? gold_b_save_carry : gate_b_save_carry;

  // cyc is cut in the miter and closed here with the original's next value.
  // The mutant's next value is compared in trigger. cyc clears at once while
  // rst_n is low, as in the RTL.
  logic [17:0] cyc_held;

  always @(posedge clk) begin
    cyc_held <= rst_n ? cyc_next : 18'd0;
  end

  assign cyc = rst_n ? cyc_held : 18'd0;

  logic searched;

  always @(posedge clk) begin
    searched <= search_en;
  end

  // Time units one to four cycles back. A decision refills at the time of its
  // search, which is now_2 in c3, and a visit at the time of its selection.
  logic [17:0] cyc_1;
  logic [17:0] cyc_2;
  logic [17:0] cyc_3;
  logic [17:0] cyc_4;
  logic [13:0] now_1_expected;
  logic [13:0] now_2_expected;

  assign cyc_1          = cyc - 18'd1;
  assign cyc_2          = cyc - 18'd2;
  assign cyc_3          = cyc - 18'd3;
  assign cyc_4          = cyc - 18'd4;
  assign now_1_expected = cyc[0] ? cyc_1[17:4] : cyc_2[17:4];
  assign now_2_expected = cyc[0] ? cyc_3[17:4] : cyc_4[17:4];

  logic        e1_visit;
  logic        e2_visit;
  logic        e3_visit;
  logic [13:0] decision_elapsed;
  logic [13:0] result_elapsed;
  logic        same_kept;

  assign e1_visit         = e1_valid && e1_kind == OP_VISIT;
  assign e2_visit         = e2_valid && e2_kind == OP_VISIT;
  assign e3_visit         = e3_valid && e3_kind == OP_VISIT;
  assign decision_elapsed = b_now - b_last;
  assign result_elapsed   = visit_now - d_res_bkt_s[31:18];
  assign same_kept        = d_res_grant == gate_d_res_grant && d_res_bkt_s == gate_d_res_bkt_s &&
                            e3_fwd_bkt_hit == gate_e3_fwd_bkt_hit && e3_fwd_elapsed_s == gate_e3_fwd_elapsed_s &&
                            b_keep == gate_b_keep && b_now == gate_b_now && b_last == gate_b_last;

  // Environment of shp_top: functional mode (scan mode with -D SCAN), and the
  // wheel pops only in the cycle after a search and never during a reset
  // (wheel.sby)
  always @* begin
    if ($initstate) begin
`ifdef RUNNING
      assume (rst_n && run && !searched && now_1 == now_1_expected && now_2 == now_2_expected);
      assume (!c2_valid && !c3_valid && !c4_valid && !e1_valid && !e2_valid && !e3_valid);
      assume (!d_res_grant && !e3_fwd_bkt_hit);
`else
      assume (!rst_n);
`endif
      assume (same_kept && gold_b_added == gate_b_added);
    end
`ifdef SCAN
    assume (test_en);
`else
    assume (!test_en);
`endif
    assume (!pop_valid || (rst_n && searched));
  end

  // the grant as both copies read it
  always @* begin
    assume (c4_grant_read == c4_grant);
  end

  always @* begin
    assert (!trigger);

`ifndef RUNNING
    // phase and time
    assert (run || cyc[17:10] == 8'd0);
    assert (!(run || cyc != 18'd0) || now_1 == now_1_expected);
    assert (!(run || cyc >= 18'd3) || now_2 == now_2_expected);
    assert (!(rst_n && searched) || (run && cyc[0]));
    assert (!c2_valid || (run && !cyc[0]));
    assert (!c3_valid || (run && cyc[0]));
    assert (!c4_valid || (run && !cyc[0]));
    assert (!e1_valid || !cyc[0]);
    assert (!e2_valid || cyc[0]);
    assert (!e3_valid || !cyc[0]);

    // a visit is selected at cyc[3:0] = 15 and keeps the time unit of that cycle
    assert (!e1_visit || (cyc[3:0] == 4'd0 && visit_now == cyc_1[17:4]));
    assert (!e2_visit || (cyc[3:0] == 4'd1 && visit_now == cyc_2[17:4]));
    assert (!e3_visit || cyc[3:0] == 4'd2);

    // A decision in c4 refilled at its search time and, if it added nothing,
    // over fewer than 128 units. Its result therefore leaves a forwarded
    // elapsed time below 128, and the visit keeps its word.
    assert (!c4_valid || (!b_keep && b_now == cyc_4[17:4]));
    assert (!c4_valid || gold_b_added != 23'd0 || decision_elapsed < 14'd128);
    assert (!(e2_visit && d_res_grant) || result_elapsed < 14'd128);
    assert (!(rst_n && e3_fwd_bkt_hit) || e3_visit);
    assert (!(e3_visit && e3_fwd_bkt_hit) || e3_fwd_elapsed_s < 14'd128);

    // the copies differ only in the tokens added by a visit that keeps its word
    assert (gold_b_added == gate_b_added || (b_keep && !c4_valid));
`endif
  end

endmodule
