// Ring node, crossing and global registers, with a stand-in for lane E of the core.
// Every rclk cycle of ring_out is compared with the bytes expected at that edge: passing
// bytes one cycle after they arrive, responses from the edge given by the response rule.
`timescale 1ns/1ps
module ring_tb;

  localparam int RUN_AT = 200;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic        rst_n_pin = 1'b0;
  logic        rrst_n_pin = 1'b0;
  logic        rst_n;
  logic        rrst_n;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        req;
  logic        req_read;
  logic [7:0]  req_space;
  logic [15:0] req_addr;
  logic [63:0] req_data;
  logic        ack;
  logic        ack_error;
  logic [63:0] ack_rdata;

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_index;
  logic [31:0] reg_wdata;
  logic        reg_known;
  logic [31:0] reg_rdata;
  logic [3:0]  slot_shift;
  logic        ret_overflow = 1'b0;
  logic        ret_unmatched = 1'b0;
  logic        enq_drop = 1'b0;
  logic        gnt_taken = 1'b0;

  logic        run;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [1:0]  cfg_req_space;
  logic [9:0]  cfg_req_addr;
  logic [63:0] cfg_req_wdata;
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  always #4.715 clk = ~clk;
  always #10 rclk = ~rclk;

  shp_rst_sync u_rst_sync (.clk (clk), .rst_n_in (rst_n_pin), .scan_mode (1'b0), .rst_n_out (rst_n));
  shp_rst_sync u_rrst_sync (.clk (rclk), .rst_n_in (rrst_n_pin), .scan_mode (1'b0), .rst_n_out (rrst_n));

  shp_ring u_ring (.*);

  shp_cfg_cdc u_cdc (.*);

  shp_regs u_regs (
    .clk (clk), .rst_n (rst_n),
    .acc_valid (reg_valid), .acc_write (reg_write), .acc_index (reg_index), .acc_wdata (reg_wdata),
    .acc_known (reg_known), .acc_rdata (reg_rdata),
    .ret_overflow (ret_overflow), .ret_unmatched (ret_unmatched), .enq_drop (enq_drop), .gnt_taken (gnt_taken),
    .slot_shift (slot_shift)
  );

  // Lane E stand-in: takes a pending access in the odd cycle of a random period p, answers at
  // 2p+3 and shows read data in cycle 2p+4
  logic [63:0] shaper_mem [1024];
  logic [31:0] aqm_mem [1024];
  int          core_cyc;
  int          done_at;
  logic        in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cyc  <= 0;
      run       <= 1'b0;
      in_flight <= 1'b0;
      cfg_done  <= 1'b0;
    end else begin
      core_cyc <= core_cyc + 1;
      run      <= (core_cyc + 1 >= RUN_AT);
      cfg_done <= in_flight && (core_cyc + 1 == done_at);
      if (cfg_done) begin
        in_flight <= 1'b0;
      end
      if (!in_flight && cfg_req_valid && core_cyc % 2 == 1 && $urandom_range(0, 2) == 0) begin
        in_flight <= 1'b1;
        done_at   <= core_cyc + 2;
      end
      // Read data stands in the cycle after the answer only, as from the capture registers
      cfg_rdata <= 64'hdead_beef_dead_beef;
      if (in_flight && core_cyc + 1 == done_at) begin
        if (cfg_req_write) begin
          if (cfg_req_space == 2'd1) shaper_mem[cfg_req_addr] <= cfg_req_wdata;
          else aqm_mem[cfg_req_addr] <= cfg_req_wdata[31:0];
        end
      end
      if (cfg_done && !cfg_req_write) begin
        cfg_rdata <= (cfg_req_space == 2'd1) ? shaper_mem[cfg_req_addr] : {32'hffff_ffff, aqm_mem[cfg_req_addr]};
      end
    end
  end

  // Ring logs, indexed by rclk edge
  int          edge_count = 0;
  logic        in_valid_log [int];
  logic [8:0]  out_log [int];
  logic [7:0]  expected [int];
  int          pass_length [int];
  int          copy_edges [$];
  logic [7:0]  responses [$][12];
  int          step_start;
  int          errors = 0;
  int          checked_responses = 0;
  int          good_answers = 0;

  always @(posedge rclk) edge_count++;

  // Output of edge edge_count-1, and the copy that happens at edge edge_count
  always @(negedge rclk) begin
    out_log[edge_count - 1] = {ring_out_valid, ring_out_data};
    if (!ring_out_valid && ring_out_data != 8'd0) begin
      errors++;
      $display("FAIL edge %0d: ring_out_data %h while ring_out_valid is low", edge_count - 1, ring_out_data);
    end
    if (u_ring.copy) copy_edges.push_back(edge_count);
  end

  task automatic fail(input string text);
    errors++;
    if (errors < 30) $display("FAIL %s", text);
  endtask

  // One byte per rclk cycle, applied at the falling edge for the next rising edge
  task automatic drive(input logic valid, input logic [7:0] data);
    @(negedge rclk);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 8'd0;
    in_valid_log[edge_count] = valid;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 8'd0);
  endtask

  typedef logic [7:0] frame_t [12];

  function automatic frame_t request(input logic read, input logic [7:0] space, input logic [15:0] addr,
                                     input logic [63:0] data, input logic [3:0] hop = 4'd0);
    frame_t f;
    f[0] = {read, 3'b000, hop};
    f[1] = space;
    f[2] = addr[15:8];
    f[3] = addr[7:0];
    for (int i = 0; i < 8; i++) f[4 + i] = data[63 - 8 * i -: 8];
    return f;
  endfunction

  function automatic frame_t response(input frame_t f, input logic error, input logic [63:0] rdata);
    frame_t r = f;
    r[0] = {f[0][7], 1'b1, error, 5'd0};
    if (f[0][7] || error) begin
      for (int i = 0; i < 8; i++) r[4 + i] = error ? 8'd0 : rdata[63 - 8 * i -: 8];
    end
    return r;
  endfunction

  // Sends a frame of len bytes; a passing frame is expected on the output one edge later
  task automatic send(input frame_t f, input int len = 12, input logic passes = 1'b0);
    for (int i = 0; i < len; i++) begin
      logic [7:0] b = (i < 12) ? f[i] : 8'h5a;
      drive(1'b1, b);
      if (passes && i == 0) pass_length[edge_count] = len;
      if (passes) begin
        if (i == 0 && !b[6]) expected[edge_count] = {b[7:4], b[3:0] - 4'd1};
        else expected[edge_count] = b;
      end
    end
    drive(1'b0, 8'd0);
  endtask

  task automatic begin_step();
    step_start = edge_count;
    copy_edges.delete();
    responses.delete();
  endtask

  // Places every response from its copy edge, then compares each edge of the step
  task automatic end_step(input string name);
    int last = edge_count - 2;
    if (copy_edges.size() != responses.size()) begin
      fail($sformatf("%s: %0d copies, %0d responses expected", name, copy_edges.size(), responses.size()));
    end
    foreach (copy_edges[k]) begin
      int r = copy_edges[k];
      if (k >= responses.size()) break;
      while (in_valid_log.exists(r) && in_valid_log[r]) r++;
      for (int start = r + 1; start <= r + 12; start++) begin
        if (pass_length.exists(start)) begin
          for (int i = 0; i < pass_length[start]; i++) expected.delete(start + i);
        end
      end
      for (int i = 0; i < 12; i++) expected[r + 1 + i] = responses[k][i];
      checked_responses++;
    end
    for (int e = step_start; e <= last; e++) begin
      logic [8:0] want = expected.exists(e) ? {1'b1, expected[e]} : 9'd0;
      if (!out_log.exists(e) || out_log[e] !== want) begin
        fail($sformatf("%s: edge %0d out %h, expected %h", name, e, out_log.exists(e) ? out_log[e] : 9'h1xx, want));
      end
    end
  endtask

  // One access to this node, answered and checked
  task automatic access(input string name, input frame_t f, input logic error, input logic [63:0] rdata);
    begin_step();
    responses.push_back(response(f, error, rdata));
    send(f);
    idle(60);
    end_step(name);
  endtask

  function automatic logic [63:0] word(input logic [31:0] value);
    return {32'd0, value};
  endfunction

  task automatic core_reset(input int cycles);
    rst_n_pin = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n_pin = 1'b1;
  endtask

  initial begin
    for (int i = 0; i < 1024; i++) begin
      shaper_mem[i] = {$urandom, $urandom};
      aqm_mem[i] = $urandom;
    end
    idle(6);
    rst_n_pin = 1'b1;
    rrst_n_pin = 1'b1;
    idle(4);

    // Refused while the core clears
    access("read during clear", request(1'b1, 8'd0, 16'd0, 64'h1111_2222_3333_4444), 1'b1, '0);
    access("write during clear", request(1'b0, 8'd0, 16'd1, 64'h0000_0000_0000_0009), 1'b1, '0);
    wait (run);
    if (slot_shift != 4'd6) fail("slot shift after reset");

    // Global registers
    access("read ID", request(1'b1, 8'd0, 16'd0, 64'h0123_4567_89ab_cdef), 1'b0, word(32'h5348_5031));
    access("write CONTROL", request(1'b0, 8'd0, 16'd1, 64'hffff_ffff_ffff_fff3), 1'b0, '0);
    if (slot_shift != 4'd4) fail("slot shift 3 not clamped to 4");
    access("read CONTROL", request(1'b1, 8'd0, 16'd1, '0), 1'b0, word(32'd3));
    access("write CONTROL 12", request(1'b0, 8'd0, 16'd1, 64'd12), 1'b0, '0);
    if (slot_shift != 4'd11) fail("slot shift 12 not clamped to 11");
    access("write CONTROL 7", request(1'b0, 8'd0, 16'd1, 64'd7), 1'b0, '0);
    if (slot_shift != 4'd7) fail("slot shift 7");
    access("write ID", request(1'b0, 8'd0, 16'd0, 64'd5), 1'b0, '0);
    access("read ID again", request(1'b1, 8'd0, 16'd0, '0), 1'b0, word(32'h5348_5031));
    begin
      automatic frame_t f = request(1'b1, 8'd0, 16'd0, '0);
      f[0][4] = 1'b1;
      access("header bit 4", f, 1'b0, word(32'h5348_5031));
    end
    access("register 5", request(1'b1, 8'd0, 16'd5, '0), 1'b1, '0);
    access("register 256", request(1'b0, 8'd0, 16'h0100, '0), 1'b1, '0);

    // Counters; both drop causes in one cycle count twice
    @(negedge clk);
    ret_overflow = 1'b1;
    ret_unmatched = 1'b1;
    enq_drop = 1'b1;
    gnt_taken = 1'b1;
    @(negedge clk);
    ret_overflow = 1'b0;
    enq_drop = 1'b0;
    @(negedge clk);
    ret_unmatched = 1'b0;
    gnt_taken = 1'b0;
    access("read RETURN_DROPS", request(1'b1, 8'd0, 16'd2, '0), 1'b0, word(32'd3));
    access("read ENQ_DROPS", request(1'b1, 8'd0, 16'd3, '0), 1'b0, word(32'd1));
    access("read GRANTS", request(1'b1, 8'd0, 16'd4, '0), 1'b0, word(32'd2));

    // Configuration spaces
    access("bad space 3", request(1'b1, 8'd3, 16'd0, '0), 1'b1, '0);
    access("bad space 129", request(1'b0, 8'd129, 16'd0, 64'd1), 1'b1, '0);
    access("flow 1024", request(1'b0, 8'd1, 16'd1024, 64'd1), 1'b1, '0);
    access("write flow 700", request(1'b0, 8'd1, 16'd700, 64'hfedc_ba98_7654_3210), 1'b0, '0);
    if (shaper_mem[700] != 64'hfedc_ba98_7654_3210) fail("shaper word of flow 700 not written");
    access("read flow 700", request(1'b1, 8'd1, 16'd700, '0), 1'b0, 64'hfedc_ba98_7654_3210);
    access("write AQM flow 5", request(1'b0, 8'd2, 16'd5, 64'h1234_5678_9abc_def0), 1'b0, '0);
    if (aqm_mem[5] != 32'h9abc_def0) fail("AQM word of flow 5 not written");
    access("read AQM flow 5", request(1'b1, 8'd2, 16'd5, '1), 1'b0, word(32'h9abc_def0));
    access("read flow 1023", request(1'b1, 8'd1, 16'd1023, '0), 1'b0, shaper_mem[1023]);

    // Passing frames: hop count less one, responses unchanged, header bit 4 kept
    begin_step();
    send(request(1'b1, 8'd1, 16'd3, 64'h55, 4'd3), 12, 1'b1);
    idle(2);
    send(response(request(1'b1, 8'd1, 16'd3, 64'h55), 1'b0, 64'h77), 12, 1'b1);
    idle(1);
    send('{8'h1f, 8'd0, 8'd0, 8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7, 8'd8}, 12, 1'b1);
    send('{8'h02, 8'd9, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0}, 2, 1'b1);
    idle(20);
    end_step("passing frames");

    // While the node holds a frame: a passing frame passes, a frame for the node is
    // dropped, and the response waits for an idle input
    begin_step();
    responses.push_back(response(request(1'b1, 8'd1, 16'd9, '0), 1'b0, shaper_mem[9]));
    send(request(1'b1, 8'd1, 16'd9, '0));
    send(request(1'b0, 8'd1, 16'd10, 64'd99));
    for (int n = 0; n < 6; n++) begin
      send(request(1'b0, 8'd2, 16'd11, 64'd1, 4'd1), 12, 1'b1);
    end
    idle(60);
    end_step("frames while holding");
    if (aqm_mem[10] == 32'd99 || shaper_mem[10] == 64'd99) fail("dropped frame was done");

    // A frame that arrives while the response is sent is dropped, even a passing one
    begin_step();
    responses.push_back(response(request(1'b1, 8'd0, 16'd0, '0), 1'b0, word(32'h5348_5031)));
    send(request(1'b1, 8'd0, 16'd0, '0));
    begin
      automatic int copies = copy_edges.size();
      while (copy_edges.size() == copies) idle(1);
    end
    idle(3);
    send(request(1'b1, 8'd0, 16'd0, '0, 4'd2), 12, 1'b1);
    idle(60);
    end_step("passing frame while sending");

    begin_step();
    responses.push_back(response(request(1'b1, 8'd0, 16'd0, '0), 1'b0, word(32'h5348_5031)));
    send(request(1'b1, 8'd0, 16'd0, '0));
    begin
      automatic int copies = copy_edges.size();
      while (copy_edges.size() == copies) idle(1);
    end
    idle(10);
    send(request(1'b1, 8'd0, 16'd1, '0));
    idle(60);
    end_step("frame for the node while sending");

    // Frames for the node of 11 and 13 bytes are discarded
    begin_step();
    send(request(1'b0, 8'd1, 16'd12, 64'd1), 11);
    idle(60);
    send(request(1'b0, 8'd1, 16'd13, 64'd1), 13);
    idle(60);
    end_step("short and long frames");
    if (shaper_mem[12] == 64'd1 || shaper_mem[13] == 64'd1) fail("short or long frame was done");

    // Ring reset at every offset of a write, then a read of the same word
    for (int offset = 0; offset < 40; offset++) begin
      automatic logic [63:0] previous = shaper_mem[100 + offset];
      automatic logic [63:0] value = {$urandom, $urandom};
      automatic int reset_edge;
      begin_step();
      fork
        send(request(1'b0, 8'd1, 16'(100 + offset), value));
        begin
          repeat (offset) @(negedge rclk);
          rrst_n_pin = 1'b0;
          reset_edge = edge_count;
        end
      join
      wait (!rrst_n_pin);
      repeat (64) @(negedge rclk);
      rrst_n_pin = 1'b1;
      ring_in_valid = 1'b0;
      idle(20);
      for (int e = reset_edge + 2; e < edge_count - 1; e++) begin
        if (out_log[e][8]) fail($sformatf("ring reset at offset %0d: output at edge %0d", offset, e));
      end
      if (shaper_mem[100 + offset] !== previous && shaper_mem[100 + offset] !== value) begin
        fail($sformatf("ring reset at offset %0d: word changed to %h", offset, shaper_mem[100 + offset]));
      end
      access("read after ring reset", request(1'b1, 8'd1, 16'(100 + offset), '0), 1'b0, shaper_mem[100 + offset]);
    end

    // The tail of a frame cut by the end of a ring reset is ignored, not taken as a header
    begin_step();
    @(negedge rclk);
    rrst_n_pin = 1'b0;
    idle(64);
    fork
      send('{8'h02, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21});
      begin
        repeat (3) @(negedge rclk);
        rrst_n_pin = 1'b1;
      end
    join
    idle(20);
    end_step("frame across the end of a ring reset");

    // Core reset at every offset of a read or write: the answer is the data or an
    // error, and the next access works once the core runs again
    for (int offset = 0; offset < 90; offset++) begin
      automatic logic        read = offset[0];
      automatic logic [63:0] previous = shaper_mem[200 + offset];
      automatic logic [63:0] value = {$urandom, $urandom};
      automatic frame_t f = request(read, 8'd1, 16'(200 + offset), read ? 64'd0 : value);
      automatic frame_t good = response(f, 1'b0, previous);
      automatic frame_t refused = response(f, 1'b1, '0);
      automatic int first;
      begin_step();
      fork
        send(f);
        begin
          repeat (offset) @(negedge clk);
          core_reset(64);
        end
      join
      wait (run);
      idle(40);
      first = -1;
      for (int e = step_start; e < edge_count - 1; e++) begin
        if (first < 0 && out_log[e][8]) first = e;
      end
      if (first < 0) begin
        fail($sformatf("core reset at offset %0d: no response", offset));
      end else begin
        automatic logic is_good = 1'b1;
        automatic logic is_refused = 1'b1;
        for (int i = 0; i < 12; i++) begin
          if (out_log[first + i] !== {1'b1, good[i]}) is_good = 1'b0;
          if (out_log[first + i] !== {1'b1, refused[i]}) is_refused = 1'b0;
        end
        if (!is_good && !is_refused) begin
          fail($sformatf("core reset at offset %0d: bad response", offset));
          for (int i = 0; i < 12; i++) $display("  byte %0d: %h good %h refused %h", i, out_log[first + i], good[i], refused[i]);
        end
        if (is_good) good_answers++;
        checked_responses++;
      end
      if (shaper_mem[200 + offset] !== previous && shaper_mem[200 + offset] !== value) begin
        fail($sformatf("core reset at offset %0d: word changed to %h", offset, shaper_mem[200 + offset]));
      end
      access("read after core reset", request(1'b1, 8'd1, 16'(200 + offset), '0), 1'b0, shaper_mem[200 + offset]);
    end

    // Random accesses
    for (int n = 0; n < 200; n++) begin
      automatic logic [9:0]  flow = 10'($urandom);
      automatic logic [63:0] value = {$urandom, $urandom};
      automatic logic        space = 1'($urandom);
      if (space) begin
        access("random write", request(1'b0, 8'd1, 16'(flow), value), 1'b0, '0);
        access("random read", request(1'b1, 8'd1, 16'(flow), '0), 1'b0, value);
      end else begin
        access("random write", request(1'b0, 8'd2, 16'(flow), value), 1'b0, '0);
        access("random read", request(1'b1, 8'd2, 16'(flow), '0), 1'b0, word(value[31:0]));
      end
    end

    $display("ring_tb: %0d responses checked, %0d answered in full across a core reset, %0d rclk cycles",
             checked_responses, good_answers, edge_count);
    if (errors == 0 && good_answers > 0) $display("UNIT PASS ring_tb");
    else $display("UNIT FAIL ring_tb: %0d errors", errors);
    $finish;
  end

endmodule
