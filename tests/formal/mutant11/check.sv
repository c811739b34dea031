// Checks on the miter of shp_wheel and its mutant 11, built in mutant11.sby
module wheel_mutant11_check (
  input logic clk
);

  logic trigger;
  logic test_en;

  // Miter inputs left open here become free inputs through setundef
  miter u_miter (
    .in_clk     (clk),
    .in_test_en (test_en),
    .trigger    (trigger)
  );

  // Scan mode forces every gate open, and then the inverted gate of slot 110
  // shows the flow of the current cycle to the find, so the proof holds in
  // functional mode only
  always @* begin
`ifndef SCAN
    assume (!test_en);
`endif
    assert (!trigger);
  end

endmodule
