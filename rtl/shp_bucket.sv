// One token bucket. Stage A refills the tokens for the time elapsed since the
// last refill, stage B clamps them to the depth, tells eligibility and debits a
// grant, and stage C turns the remaining deficit into wheel slots. Decisions use
// stages A and B in odd and even cycles and visits in even and odd ones, so the
// two never meet; a visit leaves the word as it is unless 4,096 time units passed.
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

  // The deficit max(0, -t'') is formed from candidates that do not wait for
  // the grant: max(0, len - t') after a grant and max(0, -t') otherwise. It
  // never exceeds 16,383, because tokens are only debited from 0 or more by at
  // most 16,383, so 14 bits carry it; a wider value can only come from a
  // corrupted word and is sent to the far end of the wheel.
  logic signed [24:0] b_short_sum;
  logic signed [24:0] b_short_depth;
  logic signed [24:0] b_short_granted;
  logic signed [24:0] b_short_idle;
  logic signed [24:0] b_need;
  logic [13:0]        b_deficit;
  logic               b_deficit_over;

  assign b_short_sum     = $signed({11'd0, b_len}) - 25'(b_tokens) - $signed({2'b00, b_added});
  assign b_short_depth   = -25'(b_depth_less);
  assign b_short_granted = b_full ? b_short_depth : b_short_sum;
  assign b_short_idle    = -b_sum;
  assign b_need          = b_grant ? b_short_granted : b_short_idle;
  assign b_deficit_over  = !b_need[24] && |b_need[23:14];
  assign b_deficit       = b_need[24] ? 14'd0 : b_need[13:0];

  // deficit x (128 + m) as a carry-save pair: eight rows, four levels of 3:2
  // compressors; the carry-propagate addition is left to stage C
  localparam int PW = 22;

  logic [PW-1:0] b_row [8];
  logic [PW-1:0] b_l1 [6];
  logic [PW-1:0] b_l2 [4];
  logic [PW-1:0] b_l3 [3];
  logic [PW-1:0] b_save_sum;
  logic [PW-1:0] b_save_carry;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      b_row[i] = b_inverse[i] ? PW'({8'd0, b_deficit}) << i : '0;
    end
    b_row[7] = PW'({8'd0, b_deficit}) << 7;
    b_l1[0] = b_row[0] ^ b_row[1] ^ b_row[2];
    b_l1[1] = ((b_row[0] & b_row[1]) | (b_row[0] & b_row[2]) | (b_row[1] & b_row[2])) << 1;
    b_l1[2] = b_row[3] ^ b_row[4] ^ b_row[5];
    b_l1[3] = ((b_row[3] & b_row[4]) | (b_row[3] & b_row[5]) | (b_row[4] & b_row[5])) << 1;
    b_l1[4] = b_row[6];
    b_l1[5] = b_row[7];
    b_l2[0] = b_l1[0] ^ b_l1[1] ^ b_l1[2];
    b_l2[1] = ((b_l1[0] & b_l1[1]) | (b_l1[0] & b_l1[2]) | (b_l1[1] & b_l1[2])) << 1;
    b_l2[2] = b_l1[3] ^ b_l1[4] ^ b_l1[5];
    b_l2[3] = ((b_l1[3] & b_l1[4]) | (b_l1[3] & b_l1[5]) | (b_l1[4] & b_l1[5])) << 1;
    b_l3[0] = b_l2[0] ^ b_l2[1] ^ b_l2[2];
    b_l3[1] = ((b_l2[0] & b_l2[1]) | (b_l2[0] & b_l2[2]) | (b_l2[1] & b_l2[2])) << 1;
    b_l3[2] = b_l2[3];
    b_save_sum   = b_l3[0] ^ b_l3[1] ^ b_l3[2];
    b_save_carry = ((b_l3[0] & b_l3[1]) | (b_l3[0] & b_l3[2]) | (b_l3[1] & b_l3[2])) << 1;
  end

  logic          b_gclk;
  logic [13:0]   c_deficit;
  logic          c_deficit_over;
  logic [PW-1:0] c_save_sum;
  logic [PW-1:0] c_save_carry;
  logic [10:0]   c_inverse;

  shp_icg u_icg_b (
    .clk     (clk),
    .en      (b_load),
    .test_en (test_en),
    .gclk    (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    c_deficit      <= b_deficit;
    c_deficit_over <= b_deficit_over;
    c_save_sum     <= b_save_sum;
    c_save_carry   <= b_save_carry;
    c_inverse      <= b_inverse;
  end

  // stage C: ceil(deficit x inverse / 2^(13 + k)) as one right shift by
  // 13 + k - e, which stays at 2 or more for k from 4 and e up to 15. The
  // product loses nonzero bits exactly when its trailing zeros, those of the
  // deficit plus those of 128 + m, are fewer than the shift, which is known
  // long before the product; the round-up then enters as the carry of the gap
  // addition.
  logic [PW-1:0] c_product;
  logic [4:0]    c_shift;
  logic [PW-1:0] c_quotient;
  logic [3:0]    c_zeros_deficit;
  logic [2:0]    c_zeros_mantissa;
  logic [4:0]    c_zeros;
  logic          c_lost;
  logic [AW:0]   c_sum;
  logic          c_over;

  always_comb begin
    c_zeros_deficit = 4'd14;
    for (int i = 13; i >= 0; i--) begin
      if (c_deficit[i]) begin
        c_zeros_deficit = 4'(i);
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

  assign c_product  = c_save_sum + c_save_carry;
  assign c_shift    = 5'd13 + {1'b0, c_slot_shift} - {1'b0, c_inverse[10:7]};
  assign c_quotient = c_product >> c_shift;
  assign c_zeros    = {1'b0, c_zeros_deficit} + {2'd0, c_zeros_mantissa};
  assign c_lost     = c_deficit != 14'd0 && c_zeros < c_shift;
  assign c_sum      = {1'b0, c_gap} + {1'b0, c_quotient[AW-1:0]} + {{AW{1'b0}}, c_lost};
  assign c_over     = c_deficit_over || |c_quotient[PW-1:AW] || c_sum[AW];
  assign c_offset   = c_over ? AW'(NS - 1) : c_sum[AW-1:0];

endmodule
