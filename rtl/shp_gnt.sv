// Grant FIFO with its output register, and the table of grants awaiting their return.
// The FIFO holds four grants, the oldest always in the port register, so a grant pushed
// into an empty FIFO is offered in the next cycle. A pushed grant takes the lowest free
// table entry at the same edge; lane R's match frees its entry one edge after the lookup.
module shp_gnt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  output logic        gnt_valid,
  output logic [31:0] gnt_data,
  input  logic        gnt_ready,
  output logic        gnt_taken,

  input  logic        gnt_push,
  input  logic [31:0] gnt_word,
  output logic [4:0]  table_free,
  output logic [2:0]  fifo_free,

  input  logic [9:0]  d_lookup_flow,
  output logic [1:0]  d_awaited,

  input  logic        r_lookup_valid,
  input  logic [9:0]  r_lookup_flow,
  input  logic        r_lookup_queue,
  output logic        r_match
);

  localparam int ENTRIES = 16;
  localparam int SKID = 3;

  // Output register and skid entries
  logic [31:0] skid [SKID];
  logic [1:0]  skid_rd;
  logic [1:0]  skid_wr;
  logic [1:0]  skid_count;
  logic        out_valid;
  logic        out_valid_next;
  logic        out_load;
  logic        skid_pop;
  logic        skid_push;

  assign gnt_taken = gnt_valid & gnt_ready;
  assign out_load  = ~out_valid | gnt_taken;
  assign skid_pop  = out_load & (skid_count != 2'd0);
  assign skid_push = gnt_push & ~(out_load & (skid_count == 2'd0));
  assign fifo_free = 3'd4 - 3'(out_valid) - 3'(skid_count);

  assign out_valid_next = out_load ? ((skid_count != 2'd0) | gnt_push) : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      gnt_data  <= '0;
    end else begin
      out_valid <= out_valid_next;
      if (skid_pop) begin
        gnt_data <= skid[skid_rd];
      end else if (out_load && gnt_push) begin
        gnt_data <= gnt_word;
      end
    end
  end

  // The port copy of out_valid falls as soon as the reset pin does, so no grant is
  // taken in that cycle. The rest of the FIFO waits for the synchronized reset, which
  // holds out_valid_next low until after the pin has released.
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      gnt_valid <= 1'b0;
    end else begin
      gnt_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_wr] <= gnt_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_rd    <= '0;
      skid_wr    <= '0;
      skid_count <= '0;
    end else begin
      if (skid_pop) begin
        skid_rd <= (skid_rd == 2'(SKID - 1)) ? 2'd0 : skid_rd + 2'd1;
      end
      if (skid_push) begin
        skid_wr <= (skid_wr == 2'(SKID - 1)) ? 2'd0 : skid_wr + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // Grant table
  logic [ENTRIES-1:0] entry_valid;
  logic [9:0]         entry_flow [ENTRIES];
  logic               entry_queue [ENTRIES];
  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] r_hits;
  logic [ENTRIES-1:0] r_first;
  logic [ENTRIES-1:0] release_set;
  logic [ENTRIES-1:0] d_hits_classic;
  logic [ENTRIES-1:0] d_hits_low;

  // Lowest free entry
  assign free_now = ~entry_valid;
  assign alloc    = gnt_push ? (free_now & (~free_now + 16'd1)) : '0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      r_hits[i]         = entry_valid[i] & (entry_flow[i] == r_lookup_flow) & (entry_queue[i] == r_lookup_queue);
      d_hits_classic[i] = entry_valid[i] & (entry_flow[i] == d_lookup_flow) & ~entry_queue[i];
      d_hits_low[i]     = entry_valid[i] & (entry_flow[i] == d_lookup_flow) & entry_queue[i];
    end
  end

  // At most one entry matches, since a queue is granted again only after its return;
  // the lowest is taken in any case
  assign r_first   = r_hits & (~r_hits + 16'd1);
  assign r_match   = r_lookup_valid & (r_hits != '0);
  assign d_awaited = {d_hits_low != '0, d_hits_classic != '0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_set <= '0;
    end else begin
      release_set <= r_lookup_valid ? r_first : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      table_free  <= 5'(ENTRIES);
    end else begin
      entry_valid <= (entry_valid & ~release_set) | alloc;
      table_free  <= table_free + 5'(release_set != '0) - 5'(alloc != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc[i]) begin
        entry_flow[i]  <= gnt_word[9:0];
        entry_queue[i] <= gnt_word[10];
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start at the first reset, because a random start state can break them before it
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_push && reset_seen) begin
      assert (fifo_free != 3'd0)
        else $error("shp_gnt: grant pushed into a full FIFO");
      assert (table_free != 5'd0)
        else $error("shp_gnt: grant pushed into a full table");
    end
  end
`endif

endmodule
