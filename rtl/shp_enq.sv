// Descriptor input register
module shp_enq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] enq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        enq_ready,

  output logic        desc_valid,
  output logic [9:0]  desc_flow,
  output logic        desc_queue,
  output logic [13:0] desc_len,
  output logic        desc_ecn_capable
);

  logic take;

  assign take = enq_valid & enq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= take;
    end
  end

  // Fields load only with a transfer; reserved bits are not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_flow        <= '0;
      desc_queue       <= 1'b0;
      desc_len         <= '0;
      desc_ecn_capable <= 1'b0;
    end else if (take) begin
      desc_flow        <= enq_data[9:0];
      desc_queue       <= enq_data[10];
      desc_len         <= enq_data[24:11];
      desc_ecn_capable <= |enq_data[26:25];
    end
  end

endmodule
