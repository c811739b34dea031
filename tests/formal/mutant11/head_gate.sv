// Slot 110's head register behind its inverted gate, against the bypass model
module head_gate_check (
  input logic       clk,
  input logic       gate,
  input logic       scan,
  input logic [9:0] flow
);

  // gate cell on the inverted clock, as in the mutant
  logic       gclk;
  logic [9:0] head;

  sg13g2_slgcp_1 u_cell (
    .CLK  (!clk),
    .GATE (gate),
    .SCE  (scan),
    .GCLK (gclk)
  );

  always @(posedge gclk) begin
    head <= flow;
  end

  // single-clock model of mutant11.sby
  logic [9:0] head_model;
  logic [9:0] head_bypass;

  always @(posedge clk) begin
    if (gate || scan) begin
      head_model <= flow;
    end
  end

  assign head_bypass = (gate || scan) ? flow : head_model;

  // The inputs come from flops on the rising edge, so they change only there.
  // Registers on the rising edge sample what the low phase shows.
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(gate) && $stable(scan) && $stable(flow));
    end
    if ($initstate) begin
      assume (clk && head == head_model);
    end
    if (clk) begin
      assert (head == head_model);
    end else begin
      assert (head == head_bypass);
    end
  end

endmodule
