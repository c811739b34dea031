// Configuration ring node in rclk and the request side of the crossing.
// Bytes of other nodes' frames pass in one cycle, with the hop count of a request less one.
// A request with hop count 0 is stored in a 12-byte buffer, handed to the core by a
// four-phase req/ack handshake, and sent back as a response once the input is idle.
// A frame for the node that is longer or shorter than 12 bytes is discarded.
module shp_ring (
  input  logic        rclk,
  input  logic        rrst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        req,
  output logic        req_read,
  output logic [7:0]  req_space,
  output logic [15:0] req_addr,
  output logic [63:0] req_data,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [63:0] ack_rdata
);

  typedef enum logic [2:0] {
    FREE,
    RECEIVE,
    LOADED,
    HELD,
    WAIT,
    SEND
  } node_state_t;

  node_state_t state;
  logic [3:0]  byte_index;
  logic        prev_valid;
  logic        passing;
  logic        ack_seen;
  logic [7:0]  frame [12];

  shp_sync u_ack_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Frame start and routing of byte 0
  logic start;
  logic for_node;
  logic take_frame;
  logic pass_byte;
  logic copy;

  assign start      = ring_in_valid & ~prev_valid;
  assign for_node   = ~ring_in_data[6] & (ring_in_data[3:0] == 4'd0);
  assign take_frame = start & for_node & (state == FREE) & ~ack_seen;
  assign pass_byte  = ring_in_valid & (start ? ~for_node : passing);
  assign copy       = (state == HELD) & ack_seen;

  // A frame needs an idle cycle before it, and none has been seen when the
  // reset ends, so the tail of a frame cut by the reset is never taken as a header
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      prev_valid <= 1'b1;
      passing    <= 1'b0;
    end else begin
      prev_valid <= ring_in_valid;
      if (start) begin
        passing <= ~for_node & (state != SEND);
      end
    end
  end

  // Node state
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      state      <= FREE;
      byte_index <= '0;
      req        <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (take_frame) begin
            state      <= RECEIVE;
            byte_index <= 4'd1;
          end
        end
        RECEIVE: begin
          if (!ring_in_valid) begin
            state <= FREE;
          end else if (byte_index == 4'd11) begin
            state <= LOADED;
          end else begin
            byte_index <= byte_index + 4'd1;
          end
        end
        LOADED: begin
          if (ring_in_valid) begin
            state <= FREE;
          end else begin
            state <= HELD;
            req   <= 1'b1;
          end
        end
        HELD: begin
          if (ack_seen) begin
            req        <= 1'b0;
            byte_index <= '0;
            if (ring_in_valid) begin
              state <= WAIT;
            end else begin
              state <= SEND;
            end
          end
        end
        WAIT: begin
          if (!ring_in_valid) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (byte_index == 4'd11) begin
            state <= FREE;
          end else begin
            byte_index <= byte_index + 4'd1;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  // Frame buffer, no reset: bytes arrive in FREE and RECEIVE; the copy
  // turns the request into its response, with zero data after an error
  always_ff @(posedge rclk) begin
    if (take_frame) begin
      frame[0] <= ring_in_data;
    end
    if (state == RECEIVE && ring_in_valid) begin
      frame[byte_index] <= ring_in_data;
    end
    if (copy) begin
      frame[0] <= {frame[0][7], 1'b1, ack_error, 5'd0};
      if (frame[0][7] || ack_error) begin
        for (int i = 0; i < 8; i++) begin
          frame[4 + i] <= ack_rdata[63 - 8 * i -: 8];
        end
      end
    end
  end

  assign req_read  = frame[0][7];
  assign req_space = frame[1];
  assign req_addr  = {frame[2], frame[3]};
  assign req_data  = {frame[4], frame[5], frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]};

  // Output register; a response byte wins, and a frame that starts while one is
  // sent is dropped whole through passing
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= frame[byte_index];
    end else if (pass_byte) begin
      ring_out_valid <= 1'b1;
      if (start && !ring_in_data[6]) begin
        ring_out_data <= {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
