// Flushes a stream through every scan chain of the netlist, one clock at a time
`timescale 1ns / 1ps

module scan_flush_tb;
  `include "scan_chains.svh"

  localparam int MARKER_BITS = 32;
  localparam logic [MARKER_BITS-1:0] MARKER = 32'hF00D_5AC3;

  function automatic int longest();
    int result = 0;
    for (int i = 0; i < CHAINS; i++)
      if (LENGTH[i] > result)
        result = LENGTH[i];
    return result;
  endfunction

  // Marker, then a pattern longer than the longest chain, then enough to push it out
  localparam int SHIFTS = MARKER_BITS + 2 * longest() + 64;

  logic clk = 0;
  logic rclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire enq_ready;
  wire gnt_valid;
  wire [31:0] gnt_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  // Shift mode, resets released, functional inputs idle
  shp_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .rclk(rclk),
    .rrst_n(1'b1),
    .enq_valid(1'b0),
    .enq_data(48'd0),
    .enq_ready(enq_ready),
    .gnt_valid(gnt_valid),
    .gnt_data(gnt_data),
    .gnt_ready(1'b0),
    .hl_valid(1'b0),
    .hl_data(32'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit stream [CHAINS][SHIFTS];
  bit seen [CHAINS][SHIFTS];

  // Per-chain xorshift pattern behind the common marker
  initial begin
    logic [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 ^ (i * 32'h0101_0101 + 1);
      for (int k = 0; k < SHIFTS; k++) begin
        if (k < MARKER_BITS) begin
          stream[i][k] = MARKER[MARKER_BITS-1-k];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[i][k] = state[0];
        end
      end
    end
  end

  // Each shift samples the chain outputs, then drives the next bit and pulses the
  // clock, so seen[k] is the state after k shifts and equals stream[k - LENGTH].
  task automatic shift(input bit ring);
    for (int k = 0; k < SHIFTS; k++) begin
      for (int i = 0; i < CHAINS; i++)
        if (ON_RCLK[i] == ring) begin
          seen[i][k] = scan_out[i];
          scan_in[i] = stream[i][k];
        end
      #10;
      if (ring)
        rclk = 1;
      else
        clk = 1;
      #20;
      if (ring)
        rclk = 0;
      else
        clk = 0;
      #10;
    end
  endtask

  // First shift count at which the marker leaves the chain
  function automatic int marker_at(int chain);
    bit match;
    for (int k = 0; k + MARKER_BITS <= SHIFTS; k++) begin
      match = 1;
      for (int j = 0; j < MARKER_BITS; j++)
        if (seen[chain][k + j] != MARKER[MARKER_BITS-1-j])
          match = 0;
      if (match)
        return k;
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int compared;
    int mismatches;
    int marker;
    #40;

    // One clock shifts while the other is held, so a flop on the wrong clock shows
    shift(0);
    shift(1);

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      compared = 0;
      mismatches = 0;
      marker = marker_at(i);
      for (int k = LENGTH[i]; k < SHIFTS; k++) begin
        compared++;
        if (seen[i][k] != stream[i][k - LENGTH[i]])
          mismatches++;
      end
      if (mismatches != 0 || marker != LENGTH[i])
        failed++;
      $display("chain %0d clock %0s length %0d marker %0s compared %0d mismatches %0d",
               i, ON_RCLK[i] ? "rclk" : "clk", LENGTH[i], marker < 0 ? "none" : $sformatf("%0d", marker),
               compared, mismatches);
    end

    if (failed == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end
endmodule
