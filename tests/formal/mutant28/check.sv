// Checks on the miter of shp_wheel and its mutant 28, built in mutant28.sby
module wheel_mutant28_check (
  input logic clk
);

  logic       trigger;
  logic       gold_lu2_en;
  logic [9:0] gold_lu2_addr;
  logic [9:0] gold_lu2_data;
  logic       gate_lu2_en;
  logic [9:0] gate_lu2_addr;
  logic [9:0] gate_lu2_data;
  logic       lu2_tracked;

  // Miter inputs left open here become free inputs through setundef
  miter u_miter (
    .in_clk        (clk),
    .trigger       (trigger),
    .gold_lu2_en   (gold_lu2_en),
    .gold_lu2_addr (gold_lu2_addr),
    .gold_lu2_data (gold_lu2_data),
    .gate_lu2_en   (gate_lu2_en),
    .gate_lu2_addr (gate_lu2_addr),
    .gate_lu2_data (gate_lu2_data)
  );

  // The mutant's data field shows its old value while the reset is asserted,
  // where the original shows 0. Every reader of lu2_q also needs its enable.
  assign lu2_tracked = gold_lu2_en == gate_lu2_en &&
                       (!gold_lu2_en || (gold_lu2_addr == gate_lu2_addr && gold_lu2_data == gate_lu2_data));

  // A reset in the first cycle meets the start condition for any stored lu2_q
  always @* begin
    if ($initstate) begin
      assume (lu2_tracked);
    end
    assert (!trigger);
    assert (lu2_tracked);
  end

endmodule
