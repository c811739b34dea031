// Single-port 1024x32 SRAM, one read or one masked write per cycle
module shp_sram_sp1024x32 (
  input  logic          clk,
  input  logic          en,
  input  logic          we,
  input  logic [9:0]    addr,
  input  logic [31:0]   wr_data,
  input  logic [31:0]   wr_mask,
  output logic [31:0]   rd_data
);

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
