// Head-length return intake: input register and a 16-entry return FIFO
module shp_hl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        accept,

  output logic        ret_valid,
  output logic [9:0]  ret_flow,
  output logic        ret_queue,
  output logic [13:0] ret_len,
  output logic        ret_ecn_capable,
  output logic        ret_empty,
  input  logic        ret_pop,

  output logic        ret_overflow
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 27;

  // Input register
  logic             in_valid;
  logic [WIDTH-1:0] in_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hl_valid & accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_entry <= '0;
    end else if (hl_valid & accept) begin
      in_entry <= {hl_data[27], |hl_data[26:25], hl_data[24:11], hl_data[10], hl_data[9:0]};
    end
  end

  // Return FIFO
  logic [WIDTH-1:0] entries [DEPTH];
  logic [3:0]       wr_ptr;
  logic [3:0]       rd_ptr;
  logic [4:0]       count;
  logic             full;
  logic             push;
  logic             pop;

  assign full = (count == 5'(DEPTH));
  assign push = in_valid & ~full;
  assign pop  = ret_pop & ret_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[wr_ptr] <= in_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // A return that finds the FIFO full in this cycle is dropped, even if the
  // oldest entry leaves at the same edge
  assign ret_overflow = in_valid & full;

  // Oldest entry
  assign ret_valid       = (count != 5'd0);
  assign ret_flow        = entries[rd_ptr][9:0];
  assign ret_queue       = entries[rd_ptr][10];
  assign ret_len         = entries[rd_ptr][24:11];
  assign ret_ecn_capable = entries[rd_ptr][25];
  assign ret_empty       = entries[rd_ptr][26];

endmodule
