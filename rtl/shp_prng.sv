// Marking random source: 32-bit Galois LFSR, x^32 + x^22 + x^2 + x + 1
module shp_prng (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] state
);

  localparam logic [31:0] TAPS = 32'h8020_0003;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 32'd1;
    end else if (state[0]) begin
      state <= (state >> 1) ^ TAPS;
    end else begin
      state <= state >> 1;
    end
  end

endmodule
