// Insertions of shp_fsp into the wheel, for the environment of wheel_check.sv
module fsp_reinsert_check (
  input logic clk
);

  logic       rst_n;
  logic       test_en;
  logic       pop_valid;
  logic [9:0] pop_flow;
  logic       ins_d_valid;
  logic [9:0] ins_d_flow;
  logic       c2_valid;
  logic [9:0] c2_flow;
  logic       c3_valid;
  logic [9:0] c3_flow;
  logic       c4_valid;
  logic [9:0] c4_flow;
  logic       c5_valid;
  logic [9:0] c5_flow;

  // Inputs left open here become free inputs through setundef
  shp_fsp u_fsp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .pop_valid   (pop_valid),
    .pop_flow    (pop_flow),
    .ins_d_valid (ins_d_valid),
    .ins_d_flow  (ins_d_flow),
    .c2_valid    (c2_valid),
    .c2_flow     (c2_flow),
    .c3_valid    (c3_valid),
    .c3_flow     (c3_flow),
    .c4_valid    (c4_valid),
    .c4_flow     (c4_flow),
    .c5_valid    (c5_valid),
    .c5_flow     (c5_flow)
  );

  // pops of the last five cycles
  logic [4:0] popped;
  logic [9:0] popped_flow [5];

  always @(posedge clk) begin
    popped         <= {popped[3:0], pop_valid};
    popped_flow[0] <= pop_flow;
    for (int i = 1; i < 5; i++) begin
      popped_flow[i] <= popped_flow[i - 1];
    end
  end

  // A decision inserts the flow that was popped five cycles before, or nothing
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
    assume (!test_en);
    assert (!c2_valid || (popped[0] && c2_flow == popped_flow[0]));
    assert (!c3_valid || (popped[1] && c3_flow == popped_flow[1]));
    assert (!c4_valid || (popped[2] && c4_flow == popped_flow[2]));
    assert (!c5_valid || (popped[3] && c5_flow == popped_flow[3]));
    assert (!ins_d_valid || (popped[4] && ins_d_flow == popped_flow[4]));
  end

endmodule
