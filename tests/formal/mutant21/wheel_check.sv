// Pops of shp_wheel as shp_fsp sees them, for the assumptions of check.sv
module wheel_pop_check (
  input logic clk
);

  logic       rst_n;
  logic       test_en;
  logic       run;
  logic       tick;
  logic       search_en;
  logic       ins_d_valid;
  logic [9:0] ins_d_flow;
  logic       ins_e_valid;
  logic [9:0] ins_e_flow;
  logic       pop_valid;
  logic [9:0] pop_flow;
  logic       pin_pop_valid;
  logic [9:0] pin_pop_flow;

  // Inputs left open here become free inputs through setundef. NS and
  // REINSERT_TAIL are set when shp_wheel is read.
  shp_wheel u_wheel (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .run           (run),
    .tick          (tick),
    .search_en     (search_en),
    .pop_valid     (pop_valid),
    .pop_flow      (pop_flow),
    .pin_pop_valid (pin_pop_valid),
    .pin_pop_flow  (pin_pop_flow),
    .ins_d_valid   (ins_d_valid),
    .ins_d_flow    (ins_d_flow),
    .ins_e_valid   (ins_e_valid),
    .ins_e_flow    (ins_e_flow)
  );

  // search and pops of the last five cycles
  logic       searched;
  logic [4:0] popped;
  logic [9:0] popped_flow [5];

  always @(posedge clk) begin
    searched       <= search_en;
    popped         <= {popped[3:0], pop_valid};
    popped_flow[0] <= pop_flow;
    for (int i = 1; i < 5; i++) begin
      popped_flow[i] <= popped_flow[i - 1];
    end
  end

  logic repop;

  assign repop = pop_valid && popped[3] && pop_flow == popped_flow[3];

`ifdef LISTS
  // Flows on the wheel, and the phase of shp_fsp: searches in even cycles,
  // appends of lane E in odd ones
  logic present [1024];
  logic odd;
  logic ran;
  logic recent_e;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      present[i] = 1'b0;
    end
  end

  // a pop clears its flow after an insertion of it in the same cycle
  always @(posedge clk) begin
    odd <= rst_n && !odd;
    ran <= run;
    if (ins_d_valid) begin
      present[ins_d_flow] <= 1'b1;
    end
    if (ins_e_valid) begin
      present[ins_e_flow] <= 1'b1;
    end
    if (pop_valid) begin
      present[pop_flow] <= 1'b0;
    end
  end

  always @* begin
    recent_e = pop_valid && pop_flow == ins_e_flow;
    for (int i = 0; i < 4; i++) begin
      recent_e = recent_e || (popped[i] && popped_flow[i] == ins_e_flow);
    end
  end

  // A decision inserts the flow popped five cycles before, as reinsert.sby
  // proves. Lane E appends only a flow that is idle, so neither on the wheel
  // nor popped in the last four cycles, which is assumed here.
  always @* begin
    if ($initstate) begin
      assume (!rst_n && popped == 5'd0 && !ins_d_valid && !ins_e_valid);
    end else begin
      assume (rst_n && (!ran || run));
      assume (!search_en || (run && !odd));
      assume (!ins_d_valid || (run && popped[4] && ins_d_flow == popped_flow[4]));
      assume (!ins_e_valid || (run && odd && !present[ins_e_flow] && !recent_e));
      assume (!tick || run);
    end
    assume (!test_en);
`ifdef MODELLED
    assert (!pop_valid || present[pop_flow]);
`endif
    assert (!repop);
  end
`else
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
    assume (!test_en);
    if (!$initstate) begin
      assert (!pin_pop_valid || searched);
    end
    assert (!pop_valid || (rst_n && pin_pop_valid && pin_pop_flow == pop_flow));
  end
`endif

endmodule
