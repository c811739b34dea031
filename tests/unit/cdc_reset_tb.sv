// Core reset around the answer of a ring access, with a late reset net and a swept rclk phase
`timescale 1ns/1ps
module cdc_reset_tb;

  localparam realtime RESET_DELAY = 1.0ns;
  localparam int      CLEAR_CYCLES = 1024;
  localparam int      PHASES = 40;
  localparam int      FIRST_OFFSET = -3;
  localparam int      LAST_OFFSET = 3;
  localparam int      HOLD_CYCLES = 64;

  localparam logic [15:0] READ_FLOW = 16'd5;
  localparam logic [15:0] WRITE_FLOW = 16'd9;
  localparam logic [63:0] SHAPER_WORD = 64'h2222_2222_2222_2222;
  localparam logic [31:0] AQM_WORD = 32'h3333_3333;
  localparam logic [63:0] POISON = 64'hdead_beef_dead_beef;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic        rst_n_pin = 1'b0;
  logic        rrst_n_pin = 1'b0;
  logic        rst_n_core;
  logic        rst_n_late;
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

  logic        run;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [1:0]  cfg_req_space;
  logic [9:0]  cfg_req_addr;
  logic [63:0] cfg_req_wdata;
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  // Clocks
  always #4.715 clk = ~clk;

  // rclk stops low between trials and restarts at a chosen time
  logic rclk_pause = 1'b0;
  logic rclk_stopped = 1'b0;
  event rclk_go;

  initial begin
    forever begin
      rclk = 1'b1;
      #10;
      rclk = 1'b0;
      #10;
      if (rclk_pause) begin
        rclk_stopped = 1'b1;
        @(rclk_go);
        rclk_stopped = 1'b0;
      end
    end
  end

  // Resets; the synchronized core reset reaches the cdc and lane E late
  shp_rst_sync u_rst_sync (.clk (clk), .rst_n_in (rst_n_pin), .scan_mode (1'b0), .rst_n_out (rst_n_core));
  shp_rst_sync u_rrst_sync (.clk (rclk), .rst_n_in (rrst_n_pin), .scan_mode (1'b0), .rst_n_out (rrst_n));

  assign #(RESET_DELAY) rst_n_late = rst_n_core;

  shp_ring u_ring (.*);

  shp_cfg_cdc u_cdc (
    .clk (clk), .rst_n (rst_n_late), .run (run),
    .req (req), .req_read (req_read), .req_space (req_space), .req_addr (req_addr), .req_data (req_data),
    .ack (ack), .ack_error (ack_error), .ack_rdata (ack_rdata),
    .reg_valid (reg_valid), .reg_write (reg_write), .reg_index (reg_index), .reg_wdata (reg_wdata),
    .reg_known (1'b0), .reg_rdata (32'd0),
    .cfg_req_valid (cfg_req_valid), .cfg_req_write (cfg_req_write), .cfg_req_space (cfg_req_space),
    .cfg_req_addr (cfg_req_addr), .cfg_req_wdata (cfg_req_wdata), .cfg_done (cfg_done), .cfg_rdata (cfg_rdata)
  );

  // clk edge count, numbered from 1; at a falling edge it holds the number of the last rising edge
  int clk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // Lane E stand-in. The access is issued lane_wait_cycles edges after the lane first sees it, the
  // memory is written at the edge after the issue, cfg_done is sampled at the edge after that,
  // and read data stands in the following cycle only. As in the fsp, the pipeline has no reset.
  logic [63:0] shaper_word [1024];
  logic [31:0] aqm_word [1024];
  int          core_cycle;
  int          lane_wait;
  int          lane_wait_cycles = 4;
  logic        lane_busy;
  logic        pick;
  logic        e1_valid = 1'b0;
  logic        e1_write;
  logic        e1_aqm;
  logic [9:0]  e1_flow;
  logic [63:0] e1_wdata;
  logic        e2_valid = 1'b0;
  logic        e2_write;
  logic        e2_aqm;
  logic [9:0]  e2_flow;

  assign pick = run && cfg_req_valid && !lane_busy && lane_wait == lane_wait_cycles;
  assign cfg_done = e2_valid;

  always_ff @(posedge clk or negedge rst_n_late) begin
    if (!rst_n_late) begin
      core_cycle <= 0;
      run        <= 1'b0;
      lane_wait  <= 0;
      lane_busy  <= 1'b0;
    end else begin
      core_cycle <= core_cycle + 1;
      run        <= core_cycle + 1 >= CLEAR_CYCLES;
      lane_wait  <= (run && cfg_req_valid && !lane_busy && !pick) ? lane_wait + 1 : 0;
      if (pick) begin
        lane_busy <= 1'b1;
      end else if (cfg_done) begin
        lane_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    e1_valid <= pick;
    e1_write <= cfg_req_write;
    e1_aqm   <= cfg_req_space == 2'd2;
    e1_flow  <= cfg_req_addr;
    e1_wdata <= cfg_req_wdata;
    e2_valid <= e1_valid;
    e2_write <= e1_write;
    e2_aqm   <= e1_aqm;
    e2_flow  <= e1_flow;
    if (e1_valid && e1_write) begin
      if (e1_aqm) aqm_word[e1_flow] <= e1_wdata[31:0];
      else shaper_word[e1_flow] <= e1_wdata;
    end
    if (e2_valid && !e2_write) begin
      cfg_rdata <= e2_aqm ? {32'd0, aqm_word[e2_flow]} : shaper_word[e2_flow];
    end else begin
      cfg_rdata <= POISON;
    end
  end

  // Trial monitors
  int      answer_edge;
  realtime answer_time;
  int      reset_edge;
  realtime reset_time;
  realtime release_time;
  realtime ack_reached;
  logic    previous_reset = 1'b0;

  always @(negedge clk) begin
    if (cfg_done && answer_edge == 0) begin
      answer_edge = clk_edges + 1;
      answer_time = $realtime + 4.715;
    end
    if (!rst_n_core && previous_reset) begin
      reset_edge = clk_edges;
      reset_time = $realtime - 4.715;
    end
    if (rst_n_core && !previous_reset) release_time = $realtime - 4.715;
    previous_reset = rst_n_core;
  end

  // First rclk edge at which the ring side samples ack high
  always @(posedge rclk) begin
    if (ack && ack_reached == 0) ack_reached = $realtime;
  end

  // Responses: bytes leave at a rising edge and are read at the falling edge
  typedef logic [7:0] frame_t [12];

  frame_t  responses [$];
  realtime response_start [$];
  frame_t  current;
  int      current_length = 0;
  int      errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("FAIL %s", text);
  endtask

  always @(negedge rclk) begin
    if (ring_out_valid) begin
      if (current_length < 12) current[current_length] = ring_out_data;
      if (current_length == 0) response_start.push_back($realtime - 10);
      current_length++;
    end else if (current_length != 0) begin
      if (current_length != 12) fail($sformatf("response of %0d bytes", current_length));
      responses.push_back(current);
      current_length = 0;
    end
  end

  // Ring stimulus, applied at the falling edge
  task automatic drive(input logic valid, input logic [7:0] data);
    @(negedge rclk);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 8'd0;
  endtask

  function automatic frame_t request(input logic read, input logic [7:0] space, input logic [15:0] addr,
                                     input logic [63:0] data);
    frame_t f;
    f[0] = {read, 7'd0};
    f[1] = space;
    f[2] = addr[15:8];
    f[3] = addr[7:0];
    for (int i = 0; i < 8; i++) f[4 + i] = data[63 - 8 * i -: 8];
    return f;
  endfunction

  function automatic logic [63:0] frame_data(input frame_t f);
    logic [63:0] data;
    for (int i = 0; i < 8; i++) data[63 - 8 * i -: 8] = f[4 + i];
    return data;
  endfunction

  function automatic string signed_text(input int value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  // First rclk rising edge at phase ns after a clk rising edge. The extra 2 ps keep every
  // rclk edge off the 5 ps grid of the clk edges, so no two edges ever tie.
  task automatic rephase(input realtime phase);
    rclk_pause = 1'b1;
    wait (rclk_stopped);
    rclk_pause = 1'b0;
    @(posedge clk);
    #(phase + 0.002ns);
    ->rclk_go;
  endtask

  // Results
  string failed_phases [string];
  int    trials = 0;
  int    data_answers = 0;
  int    error_answers = 0;
  int    held_answers = 0;
  int    offset_data [int];
  int    offset_error [int];

  // One access at one rclk phase. With a reset, the core reset asserts internally at the
  // edge offset from the answer edge, that is, the edge at which the cdc samples cfg_done.
  task automatic trial(input string name, input logic read, input logic [7:0] space, input int wait_cycles,
                       input int phase_index, input logic with_reset, input int offset);
    realtime     phase = phase_index * 0.5ns;
    logic [63:0] written = {16'(phase_index), 16'(offset + 100), 32'h5a5a_0000 | 32'(trials)};
    logic [63:0] previous = shaper_word[WRITE_FLOW];
    logic [63:0] expected;
    frame_t      f = request(read, space, read ? READ_FLOW : WRITE_FLOW, read ? 64'h0f0f_0f0f_0f0f_0f0f : written);
    string       setting = $sformatf("%s, lane wait %0d", name, wait_cycles);
    string       where = with_reset ? $sformatf("%s, reset at answer %s, phase %.1f ns", setting, signed_text(offset), phase)
                                    : $sformatf("%s, no reset, phase %.1f ns", setting, phase);
    int          planned;
    int          wrong = errors;

    wait (run && !req && !ack);
    repeat (4) drive(1'b0, 8'd0);
    rephase(phase);
    lane_wait_cycles = wait_cycles;
    responses.delete();
    response_start.delete();
    answer_edge  = 0;
    reset_edge   = 0;
    reset_time   = 0;
    release_time = 0;
    ack_reached  = 0;
    trials++;

    fork
      begin
        repeat (2) drive(1'b0, 8'd0);
        for (int i = 0; i < 12; i++) drive(1'b1, f[i]);
        drive(1'b0, 8'd0);
      end
      begin
        do @(negedge clk); while (!(run && cfg_req_valid && !lane_busy));
        planned = clk_edges + 1 + wait_cycles + 2;
        if (with_reset) begin
          while (clk_edges < planned + offset - 2) @(negedge clk);
          rst_n_pin = 1'b0;
          repeat (HOLD_CYCLES) @(negedge clk);
          rst_n_pin = 1'b1;
        end
      end
    join

    // Response, then a margin for a second one
    fork
      begin
        do @(negedge rclk); while (responses.size() == 0 || current_length != 0);
      end
      #(4us);
    join_any
    disable fork;
    repeat (40) @(negedge rclk);

    // Bench timing
    if (!with_reset || offset >= -2) begin
      if (answer_edge != planned) fail($sformatf("%s: answer at edge %0d, planned %0d", where, answer_edge, planned));
    end
    if (with_reset && reset_edge != planned + offset) begin
      fail($sformatf("%s: reset asserted at edge %0d, planned %0d", where, reset_edge, planned + offset));
    end

    // Exactly one response, the stored word or an error with zero data
    if (responses.size() != 1) begin
      fail($sformatf("%s: %0d responses", where, responses.size()));
    end else begin
      frame_t      r = responses[0];
      logic        error = r[0][5];
      logic [63:0] data = frame_data(r);
      logic        held = with_reset && response_start[0] < release_time;

      expected = !read ? written : (space == 8'd2) ? {32'd0, AQM_WORD} : SHAPER_WORD;
      if (r[0][7] !== read || r[0][6] !== 1'b1 || r[0][4:0] !== 5'd0 || r[1] !== f[1] || r[2] !== f[2] || r[3] !== f[3]) begin
        fail($sformatf("%s: response header %h %h %h %h", where, r[0], r[1], r[2], r[3]));
      end
      if (error) begin
        error_answers++;
        if (with_reset) offset_error[offset]++;
        if (data !== 64'd0) fail($sformatf("%s: error response with data %h", where, data));
        if (!with_reset) fail($sformatf("%s: error response without a reset", where));
        if (held) fail($sformatf("%s: error response at %.3f ns, before the core release at %.3f ns",
                                 where, response_start[0], release_time));
        if (ack_reached != 0 && ack_reached < reset_time) begin
          fail($sformatf("%s: error response, but ack reached the ring side at %.3f ns, before the reset at %.3f ns",
                         where, ack_reached, reset_time));
        end
      end else begin
        data_answers++;
        if (with_reset) offset_data[offset]++;
        if (held) held_answers++;
        if (data !== expected) begin
          fail($sformatf("%s: response %h without the error bit and data %h, expected %h (ack sampled %.3f ns after the answer edge)",
                         where, r[0], data, expected, ack_reached - answer_time));
        end
        if (!read && shaper_word[WRITE_FLOW] !== written) begin
          fail($sformatf("%s: write answered without error, word %h", where, shaper_word[WRITE_FLOW]));
        end
      end
    end

    // Done in full or not at all, and at no other address
    if (shaper_word[WRITE_FLOW] !== written && shaper_word[WRITE_FLOW] !== previous) begin
      fail($sformatf("%s: written word %h", where, shaper_word[WRITE_FLOW]));
    end
    if (shaper_word[READ_FLOW] !== SHAPER_WORD || aqm_word[READ_FLOW] !== AQM_WORD) begin
      fail($sformatf("%s: stored words changed", where));
    end

    if (with_reset && errors != wrong) begin
      string key = $sformatf("%s, reset at answer %s", setting, signed_text(offset));
      if (!failed_phases.exists(key)) failed_phases[key] = "";
      failed_phases[key] = {failed_phases[key], $sformatf(" %.1f", phase)};
    end
  endtask

  // A lost response leaves the node holding its frame, and the next trial would wait for ever
  initial begin
    #(200ms);
    $display("UNIT FAIL cdc_reset_tb: timeout after %0d trials", trials);
    $finish;
  end

  initial begin
    for (int i = 0; i < 1024; i++) begin
      shaper_word[i] = {$urandom, $urandom};
      aqm_word[i] = $urandom;
    end
    shaper_word[READ_FLOW] = SHAPER_WORD;
    aqm_word[READ_FLOW] = AQM_WORD;

    repeat (8) @(negedge rclk);
    rst_n_pin = 1'b1;
    rrst_n_pin = 1'b1;

    // The request crossing ties the answer edge to the rclk phase, so the phase sweep alone
    // places the rclk edges in a band of one clk period around the answer. Each extra lane
    // cycle moves the band by a clk period, and three of them cover the whole rclk period.
    for (int wait_cycles = 4; wait_cycles <= 6; wait_cycles++) begin
      for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
        trial("space 1 read", 1'b1, 8'd1, wait_cycles, phase_index, 1'b0, 0);
        trial("space 2 read", 1'b1, 8'd2, wait_cycles, phase_index, 1'b0, 0);
        trial("space 1 write", 1'b0, 8'd1, wait_cycles, phase_index, 1'b0, 0);
      end

      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
          trial("space 1 read", 1'b1, 8'd1, wait_cycles, phase_index, 1'b1, offset);
          trial("space 2 read", 1'b1, 8'd2, wait_cycles, phase_index, 1'b1, offset);
          trial("space 1 write", 1'b0, 8'd1, wait_cycles, phase_index, 1'b1, offset);
        end
      end
    end

    $display("%0d trials: %0d answered with data (%0d of them while the core was held), %0d with an error",
             trials, data_answers, held_answers, error_answers);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      $display("reset at answer %s: %0d answered with data, %0d with an error", signed_text(offset),
               offset_data.exists(offset) ? offset_data[offset] : 0, offset_error.exists(offset) ? offset_error[offset] : 0);
    end
    foreach (failed_phases[key]) $display("failing phases, %s:%s", key, failed_phases[key]);
    if (errors == 0) $display("UNIT PASS cdc_reset_tb");
    else $display("UNIT FAIL cdc_reset_tb: %0d errors", errors);
    $finish;
  end

endmodule
