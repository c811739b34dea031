// Coupled AQM marking at dequeue. Stage A estimates the low-latency queue delay
// from its bytes and the sustained reciprocal and squares the base probability;
// stage B adds the low-latency ramp and compares the probability of the served
// queue with the random number.
module shp_aqm (
  input  logic        clk,
  input  logic        test_en,

  input  logic        a_load,
  input  logic        a_queue,
  input  logic [21:0] a_bytes_low,
  input  logic [10:0] a_inverse,
  input  logic [15:0] a_base,
  input  logic [31:0] a_config,
  input  logic [15:0] a_random,

  output logic        b_mark
);

  // stage A
  logic [29:0] a_product;
  logic [44:0] a_scaled;
  logic [23:0] a_units;
  logic [15:0] a_delay;
  logic [31:0] a_square;
  logic [18:0] a_shifted;
  logic [16:0] a_coupled;

  assign a_product = a_bytes_low * {1'b1, a_inverse[6:0]};
  assign a_scaled  = {15'd0, a_product} << a_inverse[10:7];
  assign a_units   = a_scaled[44:21];
  assign a_delay   = (|a_units[23:16]) ? 16'hffff : a_units[15:0];
  assign a_square  = a_base * a_base;
  assign a_shifted = {3'b000, a_base} << a_config[17:16];
  assign a_coupled = (a_shifted > 19'h10000) ? 17'h10000 : a_shifted[16:0];

  logic        gclk;
  logic        b_queue;
  logic [15:0] b_delay;
  logic [15:0] b_classic;
  logic [16:0] b_coupled;
  logic [7:0]  b_ramp_min;
  logic [3:0]  b_ramp_shift;
  logic [15:0] b_random;

  shp_icg u_icg (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    b_queue      <= a_queue;
    b_delay      <= a_delay;
    b_classic    <= a_square[31:16];
    b_coupled    <= a_coupled;
    b_ramp_min   <= a_config[25:18];
    b_ramp_shift <= a_config[29:26];
    b_random     <= a_random;
  end

  // stage B: ramp and mark
  logic [15:0] b_excess;
  logic [30:0] b_ramp_wide;
  logic [16:0] b_ramp;
  logic [17:0] b_low_sum;
  logic [16:0] b_low;

  assign b_excess    = b_delay - {8'd0, b_ramp_min};
  assign b_ramp_wide = {15'd0, b_excess} << b_ramp_shift;
  assign b_ramp      = (b_delay <= {8'd0, b_ramp_min}) ? 17'd0 : (|b_ramp_wide[30:16]) ? 17'h10000 : b_ramp_wide[16:0];
  assign b_low_sum   = {1'b0, b_coupled} + {1'b0, b_ramp};
  assign b_low       = (b_low_sum > 18'h10000) ? 17'h10000 : b_low_sum[16:0];
  assign b_mark      = b_queue ? ({1'b0, b_random} < b_low) : (b_random < b_classic);

endmodule
