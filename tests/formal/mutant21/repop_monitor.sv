// Repeated pops and lane E appends of recently popped flows, watched on the bench
module repop_monitor #(
  parameter int GAP = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       pop_valid,
  input logic [9:0] pop_flow,
  input logic       ins_e_valid,
  input logic [9:0] ins_e_flow
);

  logic [GAP-1:0] popped;
  logic [9:0]     popped_flow [GAP];
  int unsigned    pops;
  int unsigned    repeats;
  int unsigned    appends;
  int unsigned    early_appends;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      popped <= {popped[GAP-2:0], pop_valid};
    end
  end

  always_ff @(posedge clk) begin
    popped_flow[0] <= pop_flow;
    for (int i = 1; i < GAP; i++) begin
      popped_flow[i] <= popped_flow[i - 1];
    end
  end

  // The pop GAP cycles before is popped[GAP-1]
  always_ff @(posedge clk) begin
    if (rst_n && pop_valid) begin
      pops <= pops + 1;
      if (popped[GAP-1] && popped_flow[GAP-1] == pop_flow) begin
        repeats <= repeats + 1;
        $error("REPOP flow %0d popped again %0d cycles after its pop", pop_flow, GAP);
      end
    end
    if (rst_n && ins_e_valid) begin
      appends <= appends + 1;
      for (int i = 0; i < GAP; i++) begin
        if (popped[i] && popped_flow[i] == ins_e_flow) begin
          early_appends <= early_appends + 1;
          $error("REPOP lane E appends flow %0d popped %0d cycles before", ins_e_flow, i + 1);
        end
      end
    end
  end

  initial begin
    pops = 0;
    repeats = 0;
    appends = 0;
    early_appends = 0;
  end

  final begin
    $display("REPOP gap %0d: %0d pops, %0d repeated, %0d lane E appends, %0d of recently popped flows",
      GAP, pops, repeats, appends, early_appends);
  end

endmodule

bind shp_wheel repop_monitor #(.GAP(`REPOP_GAP)) u_repop_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .pop_valid   (pop_valid),
  .pop_flow    (pop_flow),
  .ins_e_valid (ins_e_valid),
  .ins_e_flow  (ins_e_flow)
);
