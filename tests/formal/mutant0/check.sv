// Checks on the miter of shp_fsp and its mutant 0, built in mutant0.sby
module fsp_mutant0_check (
  input logic clk
);

  logic        trigger;
  logic        gold_post_valid;
  logic        gold_post_queue;
  logic        gate_post_queue_stored;
  logic [17:0] gold_cyc;
  logic        post_queue_tracked;

  // Miter inputs left open here become free inputs through setundef
  miter u_miter (
    .in_clk                 (clk),
    .trigger                (trigger),
    .gold_post_valid        (gold_post_valid),
    .gold_post_queue        (gold_post_queue),
    .gate_post_queue_stored (gate_post_queue_stored),
    .gold_cyc               (gold_cyc)
  );

  // The mutant's flop toggles while it holds, so it equals the original in
  // even cycles and is its inverse in odd ones, where the readers invert it back
  assign post_queue_tracked = !gold_post_valid || gate_post_queue_stored == (gold_post_queue ^ gold_cyc[0]);

  // A reset in the first cycle meets the start condition for any stored post_queue
  always @* begin
    if ($initstate) begin
      assume (!trigger && post_queue_tracked);
    end
    assert (!trigger);
    assert (post_queue_tracked);
  end

endmodule
