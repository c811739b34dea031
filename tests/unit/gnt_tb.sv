// Grant FIFO and grant table against a queue model, with random traffic and core resets
`timescale 1ns/1ps
module gnt_tb;

  logic        clk = 1'b0;
  logic        rst_n_pin = 1'b0;
  logic        rst_n;
  logic        gnt_valid;
  logic [31:0] gnt_data;
  logic        gnt_ready = 1'b0;
  logic        gnt_taken;
  logic        gnt_push = 1'b0;
  logic [31:0] gnt_word = '0;
  logic [4:0]  table_free;
  logic [2:0]  fifo_free;
  logic [9:0]  d_lookup_flow = '0;
  logic [1:0]  d_awaited;
  logic        r_lookup_valid = 1'b0;
  logic [9:0]  r_lookup_flow = '0;
  logic        r_lookup_queue = 1'b0;
  logic        r_match;

  shp_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  shp_gnt dut (.*);

  always #4.715 clk = ~clk;

  // Model
  logic [31:0] queue [$];
  logic [31:0] shown;
  logic        port_valid;
  logic        entry_valid [16];
  logic [9:0]  entry_flow [16];
  logic        entry_queue [16];
  int          release_index;
  logic        sync_meta;
  logic        sync_out;
  int          errors = 0;
  int          grants_taken = 0;
  int          matched = 0;
  int          cycle = 0;
  int          full_cycles = 0;
  int          table_full_cycles = 0;
  int          resets = 0;

  function automatic int free_entries();
    int n = 0;
    for (int i = 0; i < 16; i++) begin
      if (!entry_valid[i]) n++;
    end
    return n;
  endfunction

  function automatic logic hit(input logic [9:0] flow, input logic q);
    for (int i = 0; i < 16; i++) begin
      if (entry_valid[i] && entry_flow[i] == flow && entry_queue[i] == q) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic model_reset();
    queue.delete();
    shown = '0;
    port_valid = 1'b0;
    release_index = -1;
    for (int i = 0; i < 16; i++) begin
      entry_valid[i] = 1'b0;
    end
  endtask

  task automatic expect_eq(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) $display("FAIL cycle %0d: %s is %h, expected %h", cycle, name, got, want);
    end
  endtask

  // State update at each rising edge, from the inputs driven at the falling edge
  always @(posedge clk) begin
    int first_hit;
    int first_free;

    // Decisions on the state before the edge
    first_free = -1;
    first_hit = -1;
    for (int i = 15; i >= 0; i--) begin
      if (!entry_valid[i]) first_free = i;
      if (entry_valid[i] && entry_flow[i] == r_lookup_flow && entry_queue[i] == r_lookup_queue) first_hit = i;
    end

    if (port_valid && gnt_ready) begin
      void'(queue.pop_front());
      grants_taken++;
    end
    if (gnt_push) queue.push_back(gnt_word);
    if (queue.size() != 0) shown = queue[0];

    if (release_index >= 0) entry_valid[release_index] = 1'b0;
    release_index = r_lookup_valid ? first_hit : -1;
    if (gnt_push) begin
      entry_valid[first_free] = 1'b1;
      entry_flow[first_free]  = gnt_word[9:0];
      entry_queue[first_free] = gnt_word[10];
    end

    sync_out  = sync_meta;
    sync_meta = rst_n_pin;
    if (!sync_out) model_reset();
    port_valid = rst_n_pin && (queue.size() != 0);
  end

  always @(negedge rst_n_pin) port_valid = 1'b0;

  initial begin
    model_reset();
    sync_meta = 1'b0;
    sync_out = 1'b0;
    repeat (4) @(negedge clk);
    rst_n_pin = 1'b1;

    for (cycle = 0; cycle < 40000; cycle++) begin
      @(negedge clk);

      // Outputs of the cycle after the edge
      expect_eq("gnt_valid", 32'(gnt_valid), 32'(port_valid));
      expect_eq("gnt_data", gnt_data, shown);
      expect_eq("fifo_free", 32'(fifo_free), 32'(4 - queue.size()));
      expect_eq("table_free", 32'(table_free), 32'(free_entries()));
      if (queue.size() == 4) full_cycles++;
      if (free_entries() == 0) table_full_cycles++;

      // Inputs for the next edge; pushes follow the credit rule of one grant per free place
      gnt_ready = ($urandom_range(0, 3) != 0) && !(cycle % 5000 > 2000 && cycle % 5000 < 2400);
      gnt_push = rst_n && (queue.size() < 4) && (free_entries() > 0) && ($urandom_range(0, 2) != 0);
      gnt_word = {5'd0, 2'($urandom), 14'($urandom), 1'($urandom), 10'($urandom_range(0, 7))};
      d_lookup_flow = 10'($urandom_range(0, 7));
      r_lookup_valid = (cycle % 2 == 0) && ($urandom_range(0, 1) != 0);
      r_lookup_flow = 10'($urandom_range(0, 7));
      r_lookup_queue = 1'($urandom);
      begin
        int pick = $urandom_range(0, 15);
        if (entry_valid[pick] && $urandom_range(0, 3) != 0) begin
          r_lookup_flow = entry_flow[pick];
          r_lookup_queue = entry_queue[pick];
        end
      end

      // Lookups are combinational in the cycle
      #1;
      expect_eq("d_awaited", 32'(d_awaited), 32'({hit(d_lookup_flow, 1'b1), hit(d_lookup_flow, 1'b0)}));
      expect_eq("r_match", 32'(r_match), 32'(r_lookup_valid & hit(r_lookup_flow, r_lookup_queue)));
      if (r_match) matched++;

      // Core reset now and then, at a random offset
      if (cycle % 7919 == 7000) begin
        #2;
        rst_n_pin = 1'b0;
        resets++;
        resets++;
        #0.5;
        expect_eq("gnt_valid at reset", 32'(gnt_valid), 32'd0);
      end
      if (cycle % 7919 == 7070) rst_n_pin = 1'b1;
    end

    $display("gnt_tb: %0d grants taken, %0d returns matched, %0d cycles FIFO full, %0d cycles table full, %0d resets",
             grants_taken, matched, full_cycles, table_full_cycles, resets);
    if (errors == 0 && grants_taken > 1000 && matched > 1000 && full_cycles > 100 && table_full_cycles > 100 && resets > 2)
      $display("UNIT PASS gnt_tb");
    else $display("UNIT FAIL gnt_tb: %0d errors", errors);
    $finish;
  end

endmodule
