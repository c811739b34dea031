// Background engine: the visit pointer and the PI update of the base probability.
// Stage A multiplies the classic bytes by the sustained reciprocal, stage B
// scales that to delay units and applies the integral and proportional terms.
module shp_pi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        advance,
  output logic [9:0]  pointer,

  input  logic        a_load,
  input  logic [21:0] a_bytes,
  input  logic [10:0] a_inverse,
  input  logic [31:0] a_state,
  input  logic [31:0] a_config,

  output logic [31:0] b_state
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 10'd0;
    end else if (advance) begin
      pointer <= pointer + 10'd1;
    end
  end

  // stage A
  logic        gclk;
  logic [29:0] b_product;
  logic [3:0]  b_exponent;
  logic [15:0] b_base;
  logic [15:0] b_delay_prev;
  logic [3:0]  b_alpha_shift;
  logic [3:0]  b_beta_shift;
  logic [7:0]  b_target;

  shp_icg u_icg (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    b_product     <= a_bytes * {1'b1, a_inverse[6:0]};
    b_exponent    <= a_inverse[10:7];
    b_base        <= a_state[15:0];
    b_delay_prev  <= a_state[31:16];
    b_alpha_shift <= a_config[3:0];
    b_beta_shift  <= a_config[7:4];
    b_target      <= a_config[15:8];
  end

  // stage B
  logic [44:0]        b_scaled;
  logic [23:0]        b_units;
  logic [15:0]        b_delay;
  logic signed [17:0] b_error;
  logic signed [17:0] b_change;
  logic signed [17:0] b_integral;
  logic signed [17:0] b_proportional;
  logic signed [19:0] b_sum;
  logic [15:0]        b_base_next;

  assign b_scaled       = {15'd0, b_product} << b_exponent;
  assign b_units        = b_scaled[44:21];
  assign b_delay        = (|b_units[23:16]) ? 16'hffff : b_units[15:0];
  assign b_error        = $signed({2'b00, b_delay}) - $signed({4'b0000, b_target, 6'd0});
  assign b_change       = $signed({2'b00, b_delay}) - $signed({2'b00, b_delay_prev});
  assign b_integral     = b_error >>> b_alpha_shift;
  assign b_proportional = b_change >>> b_beta_shift;
  assign b_sum          = $signed({4'b0000, b_base}) + 20'(b_integral) + 20'(b_proportional);
  assign b_base_next    = b_sum[19] ? 16'd0 : (|b_sum[18:16]) ? 16'hffff : b_sum[15:0];
  assign b_state        = {b_delay, b_base_next};

endmodule
