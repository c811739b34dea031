// Four-state check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module xcheck_tb;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rrst_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic [47:0] enq_data = 48'd0;
  logic        enq_ready;
  logic        gnt_valid;
  logic [31:0] gnt_data;
  logic        gnt_ready = 1'b1;
  logic        hl_valid = 1'b0;
  logic [31:0] hl_data = 32'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;
  integer      errors = 0;
  integer      cycle;

  shp_top dut (.*);

  always #4.715 clk = ~clk;
  always #10 rclk = ~rclk;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors < 20)
        $display("XCHECK FAIL cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  initial begin
    #100;
    rst_n = 1'b1;
    rrst_n = 1'b1;
    for (cycle = 0; cycle < 1400; cycle = cycle + 1) begin
      @(negedge clk);
      check("enq_ready", enq_ready);
      check("gnt_valid", gnt_valid);
      check("ring_out_valid", ring_out_valid);
      check("scan_out", ^scan_out);
    end
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown in 1400 cycles after reset");
    else
      $display("XCHECK FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
