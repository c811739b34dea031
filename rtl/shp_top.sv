module shp_top #(
  parameter int NS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  input  logic        enq_valid,
  input  logic [47:0] enq_data,
  output logic        enq_ready,

  output logic        gnt_valid,
  output logic [31:0] gnt_data,
  input  logic        gnt_ready,

  input  logic        hl_valid,
  input  logic [31:0] hl_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
