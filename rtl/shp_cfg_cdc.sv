// Core side of the ring crossing: takes a synchronized request, does or forwards the
// access, and answers with ack. The request fields are copied once at the start and the
// answer is loaded once at the end, both into registers without reset, so neither side
// ever samples a changing bus. Only the handshake flops are reset. ack rises at the edge
// that loads the last of the answer, so a reset on any edge leaves no ack without it.
module shp_cfg_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        req,
  input  logic        req_read,
  input  logic [7:0]  req_space,
  input  logic [15:0] req_addr,
  input  logic [63:0] req_data,
  output logic        ack,
  output logic        ack_error,
  output logic [63:0] ack_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_index,
  output logic [31:0] reg_wdata,
  input  logic        reg_known,
  input  logic [31:0] reg_rdata,

  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [1:0]  cfg_req_space,
  output logic [9:0]  cfg_req_addr,
  output logic [63:0] cfg_req_wdata,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata
);

  logic req_seen;
  logic busy;
  logic busy_before;
  logic capture;

  shp_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  logic cfg_data_next;

  assign capture = req_seen & ~busy & ~ack & ~cfg_data_next;

  // Held request, no reset
  logic        held_read;
  logic [7:0]  held_space;
  logic [15:0] held_addr;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    if (capture) begin
      held_read  <= req_read;
      held_space <= req_space;
      held_addr  <= req_addr;
      held_data  <= req_data;
    end
  end

  // Access checks
  logic space_regs;
  logic space_cfg;
  logic refused;
  logic answer;

  assign space_regs = (held_space == 8'd0);
  assign space_cfg  = (held_space == 8'd1) | (held_space == 8'd2);
  assign refused    = ~run
                    | ~(space_regs | space_cfg)
                    | (space_regs & ~reg_known)
                    | (space_cfg & (held_addr[15:10] != 6'd0));
  assign answer     = busy & (refused | space_regs | cfg_done);

  assign reg_valid = busy & space_regs & ~refused;
  assign reg_write = ~held_read;
  assign reg_index = held_addr;
  assign reg_wdata = held_data[31:0];

  // Lane E of period p looks at this in cycle 2p+1, and the access must count as
  // pending only when it was captured at edge 2p-1 or earlier
  assign cfg_req_valid = busy & busy_before & space_cfg & ~refused;
  assign cfg_req_write = ~held_read;
  assign cfg_req_space = held_space[1:0];
  assign cfg_req_addr  = held_addr[9:0];
  assign cfg_req_wdata = held_data;

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      busy_before <= 1'b0;
      ack         <= 1'b0;
    end else begin
      busy_before <= busy;
      if (capture) begin
        busy <= 1'b1;
      end else if (answer) begin
        busy <= 1'b0;
      end
      if ((answer && !(space_cfg && !refused)) || cfg_data_next) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Answer, no reset; a refused read returns 0 and space 2 has no upper word.
  // Configuration read data comes from the capture registers beside the macros one
  // edge after the answer, and ack waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data_next <= 1'b0;
    end else begin
      cfg_data_next <= answer & space_cfg & ~refused;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ack_error <= refused;
    end
    if (cfg_data_next) begin
      ack_rdata <= held_space[1] ? {32'd0, cfg_rdata[31:0]} : cfg_rdata;
    end else if (answer) begin
      ack_rdata <= (refused || !space_regs) ? 64'd0 : {32'd0, reg_rdata};
    end
  end

endmodule
