// One token bucket. Stage A refills the stored tokens from the time elapsed since
// the last refill, stage B clamps to the depth, tells eligibility and debits a
// grant, stage C turns the remaining deficit into wheel slots. Decisions use
// stage A in odd cycles and visits of the background engine in even cycles, so
// the two never meet; only decisions use stage C. A visit refreshes the bucket
// only when 4,096 time units or more have passed, and otherwise returns the word
// it was given.
module shp_bucket #(
  parameter int NS = 256,
  localparam int AW = $clog2(NS)
) (
  input  logic          clk,
  input  logic          test_en,

  input  logic          a_load,
  input  logic          a_refresh,
  input  logic [31:0]   a_word,
  input  logic          a_forward,
  input  logic [31:0]   a_forward_word,
  input  logic [13:0]   a_forward_elapsed,
  input  logic [10:0]   a_rate,
  input  logic [10:0]   a_inverse,
  input  logic [16:0]   a_depth,
  input  logic [13:0]   a_now,

  input  logic          b_load,
  input  logic          b_grant,
  input  logic [13:0]   b_len,
  output logic          b_eligible,
  output logic [31:0]   b_word,

  input  logic [3:0]    c_slot_shift,
  input  logic [AW-1:0] c_gap,
  output logic [AW-1:0] c_offset
);

  // stage A: tokens added since the last refill. A forwarded word comes with
  // its elapsed time already formed, so that its select follows the subtractor.
  logic [31:0] a_stored;
  logic [13:0] a_elapsed;
  logic [21:0] a_product;
  logic [36:0] a_scaled;
  logic [22:0] a_added;

  assign a_stored  = a_forward ? a_forward_word : a_word;
  assign a_elapsed = a_forward ? a_forward_elapsed : a_now - a_word[31:18];
  assign a_product = {1'b1, a_rate[6:0]} * a_elapsed;
  assign a_scaled  = {15'd0, a_product} << a_rate[10:7];
  assign a_added   = a_scaled[36:14];

  logic               a_gclk;
  logic signed [17:0] b_tokens;
  logic [13:0]        b_last;
  logic [13:0]        b_now;
  logic [22:0]        b_added;
  logic [16:0]        b_depth;
  logic [10:0]        b_inverse;
  logic               b_keep;

  shp_icg u_icg_a (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (a_gclk)
  );

  always_ff @(posedge a_gclk) begin
    b_tokens  <= a_stored[17:0];
    b_last    <= a_stored[31:18];
    b_now     <= a_now;
    b_added   <= a_added;
    b_depth   <= a_depth;
    b_inverse <= a_inverse;
    b_keep    <= a_refresh && a_elapsed[13:12] == 2'b00;
  end

  // stage B: clamp, eligibility, debit
  logic signed [24:0] b_sum;
  logic signed [24:0] b_sum_less;
  logic signed [17:0] b_depth_less;
  logic               b_full;
  logic signed [17:0] b_kept;
  logic signed [17:0] b_debited;
  logic signed [17:0] b_tokens_next;
  logic [13:0]        b_last_next;
  logic [17:0]        b_deficit;

  assign b_sum         = 25'(b_tokens) + $signed({2'b00, b_added});
  assign b_sum_less    = b_sum - $signed({11'd0, b_len});
  assign b_depth_less  = $signed({1'b0, b_depth}) - $signed({4'd0, b_len});
  assign b_eligible    = !b_sum[24];
  assign b_full        = b_sum > $signed({8'd0, b_depth});
  assign b_kept        = b_full ? $signed({1'b0, b_depth}) : b_sum[17:0];
  assign b_debited     = b_full ? b_depth_less : b_sum_less[17:0];
  assign b_tokens_next = b_grant ? b_debited : b_kept;
  assign b_last_next   = (b_added == 23'd0) ? b_last : b_now;
  assign b_word        = b_keep ? {b_last, b_tokens} : {b_last_next, b_tokens_next};
  assign b_deficit     = b_tokens_next[17] ? -b_tokens_next : 18'd0;

  logic        b_gclk;
  logic [17:0] c_deficit;
  logic [10:0] c_inverse;

  shp_icg u_icg_b (
    .clk     (clk),
    .en      (b_load),
    .test_en (test_en),
    .gclk    (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    c_deficit <= b_deficit;
    c_inverse <= b_inverse;
  end

  // stage C: ceil(deficit x inverse / 2^(13 + k)) as one right shift by
  // 13 + k - e, which stays at 2 or more for k from 4 and e up to 15. The
  // product loses nonzero bits exactly when its trailing zeros, those of the
  // deficit plus those of 128 + m, are fewer than the shift, which is known
  // long before the product; the round-up then enters as the carry of the gap
  // addition.
  logic [25:0] c_product;
  logic [4:0]  c_shift;
  logic [25:0] c_quotient;
  logic [4:0]  c_zeros_deficit;
  logic [2:0]  c_zeros_mantissa;
  logic [5:0]  c_zeros;
  logic        c_lost;
  logic [AW:0] c_sum;
  logic        c_over;

  always_comb begin
    c_zeros_deficit = 5'd18;
    for (int i = 17; i >= 0; i--) begin
      if (c_deficit[i]) begin
        c_zeros_deficit = 5'(i);
      end
    end
  end

  always_comb begin
    c_zeros_mantissa = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (c_inverse[i]) begin
        c_zeros_mantissa = 3'(i);
      end
    end
  end

  assign c_product   = c_deficit * {1'b1, c_inverse[6:0]};
  assign c_shift     = 5'd13 + {1'b0, c_slot_shift} - {1'b0, c_inverse[10:7]};
  assign c_quotient  = c_product >> c_shift;
  assign c_zeros     = {1'b0, c_zeros_deficit} + {3'd0, c_zeros_mantissa};
  assign c_lost      = c_deficit != 18'd0 && c_zeros < {1'b0, c_shift};
  assign c_sum       = {1'b0, c_gap} + {1'b0, c_quotient[AW-1:0]} + {{AW{1'b0}}, c_lost};
  assign c_over      = |c_quotient[25:AW] || c_sum[AW];
  assign c_offset    = c_over ? AW'(NS - 1) : c_sum[AW-1:0];

endmodule
