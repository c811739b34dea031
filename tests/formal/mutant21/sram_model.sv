// Two-port SRAMs of the wheel as plain memories, read data held between reads
module shp_sram_tp1024x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask
);

  logic [31:0] words [1024];

  // a read of the word written at the same edge returns the old word
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= words[rd_addr];
    end
    if (wr_en) begin
      words[wr_addr] <= (words[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
    end
  end

endmodule

module shp_sram_tp256x32 #(
  parameter int NS = 256,
  localparam int AW = (NS > 256) ? 9 : 8
) (
  input  logic          clk,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [31:0]   rd_data,
  input  logic          wr_en,
  input  logic [AW-1:0] wr_addr,
  input  logic [31:0]   wr_data,
  input  logic [31:0]   wr_mask
);

  logic [31:0] words [2**AW];

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= words[rd_addr];
    end
    if (wr_en) begin
      words[wr_addr] <= (words[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
    end
  end

endmodule
