// Reset synchronizer for both edges; bypassed in scan
module shp_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // No reset of its own: the pin is sampled like data, so the internal reset
  // asserts and releases just after a clock edge and is timed as a normal path.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
