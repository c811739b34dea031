// Global registers and status counters, space 0 of the ring
module shp_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acc_known,
  output logic [31:0] acc_rdata,

  input  logic        ret_overflow,
  input  logic        ret_unmatched,
  input  logic        enq_drop,
  input  logic        gnt_taken,

  output logic [3:0]  slot_shift
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5031;

  logic [3:0]  control_shift;
  logic [31:0] return_drops;
  logic [31:0] enq_drops;
  logic [31:0] grants;
  logic        grant_taken_q;

  assign acc_known = (acc_index < 16'd5);

  // CONTROL keeps only the slot shift; its other bits read as 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_shift <= 4'd6;
    end else if (acc_valid && acc_write && acc_index == 16'd1) begin
      control_shift <= acc_wdata[3:0];
    end
  end

  // Counters, wrapping; both drop causes can hit in one cycle.
  // GRANTS steps one edge after the transfer: gnt_ready arrives 5.0 ns into the
  // cycle, too late to enable a 32-bit increment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_drops  <= '0;
      enq_drops     <= '0;
      grants        <= '0;
      grant_taken_q <= 1'b0;
    end else begin
      grant_taken_q <= gnt_taken;
      if (ret_overflow || ret_unmatched) begin
        return_drops <= return_drops + 32'(ret_overflow) + 32'(ret_unmatched);
      end
      if (enq_drop) begin
        enq_drops <= enq_drops + 32'd1;
      end
      if (grant_taken_q) begin
        grants <= grants + 32'd1;
      end
    end
  end

  always_comb begin
    case (acc_index)
      16'd0:   acc_rdata = ID_VALUE;
      16'd1:   acc_rdata = {28'd0, control_shift};
      16'd2:   acc_rdata = return_drops;
      16'd3:   acc_rdata = enq_drops;
      16'd4:   acc_rdata = grants;
      default: acc_rdata = '0;
    endcase
  end

  // Effective slot shift
  always_comb begin
    if (control_shift < 4'd4) begin
      slot_shift = 4'd4;
    end else if (control_shift > 4'd11) begin
      slot_shift = 4'd11;
    end else begin
      slot_shift = control_shift;
    end
  end

endmodule
