`timescale 1ns/1ps
// Top-level testbench of the shaper: trace replay and port rules
module shp_tb;

  localparam int          ERROR_LIMIT    = 10;
  localparam longint      RCLK_PS        = 20000;
  localparam int          FLOWS          = 1024;
  localparam int          QUEUES         = 2 * FLOWS;
  localparam int          MAX_PACKETS    = 1023;
  localparam int          MAX_BYTES      = 4194303;
  localparam int          MAX_LENGTH     = 16383;
  localparam int          MAX_AWAITED    = 16;
  localparam int          RETURN_LIMIT   = 32;
  localparam int          FULL_RATE_WAIT = 20;
  localparam int          FIRST_CYCLE    = 1024;
  localparam int          CORE_RESET_MIN = 64;
  localparam int          RING_RESET_MIN = 64;
  localparam int          RESET_SYNC     = 2;
  localparam int          FRAME_BYTES    = 12;
  localparam logic [31:0] BLOCK_ID       = 32'h5348_5031;
  localparam logic [3:0]  CONTROL_RESET  = 4'h6;

  // Design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rclk = 1'b0;
  logic        rrst_n = 1'b1;
  logic        enq_valid = 1'b0;
  logic [47:0] enq_data = '0;
  logic        enq_ready;
  logic        gnt_valid;
  logic [31:0] gnt_data;
  logic        gnt_ready = 1'b0;
  logic        hl_valid = 1'b0;
  logic [31:0] hl_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  shp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .enq_valid      (enq_valid),
    .enq_data       (enq_data),
    .enq_ready      (enq_ready),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data),
    .gnt_ready      (gnt_ready),
    .hl_valid       (hl_valid),
    .hl_data        (hl_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Time and errors
  longint now_ps = 0;
  longint clk_ps = 0;
  longint watchdog_ps = 0;
  int     errors = 0;
  bit     halted = 0;
  int     mismatch_lines = 0;

  task automatic report(input string kind, input string text);
    errors++;
    $display("%s at %0.3f ns: %s", kind, real'(now_ps) / 1000.0, text);
  endtask

  function automatic bit blank(input string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string chomp(input string text);
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r")) last--;
    return text.substr(0, last);
  endfunction

  task automatic next_text(input int fd, output string text, output bit found);
    found = 1'b0;
    text = "";
    while (!found) begin
      string line;
      if ($fgets(line, fd) == 0) break;
      if (blank(line)) continue;
      text = chomp(line);
      found = 1'b1;
    end
  endtask

  // Trace files
  string  case_dir;
  string  test_name;
  int     clk_fd = 0;
  int     rclk_fd = 0;
  longint meta_cycles = -1;
  longint meta_rcycles = -1;
  longint window_start = -1;
  longint window_end = -1;
  longint capture_start = -1;
  longint capture_end = -1;

  task automatic read_meta();
    string path;
    int    fd;
    path = {case_dir, "/", test_name, ".meta"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report("FILE", {"cannot open ", path});
      return;
    end
    while (!$feof(fd)) begin
      string  line;
      string  key;
      longint first;
      longint second;
      int     count;
      if ($fgets(line, fd) == 0) break;
      if (blank(line) || line[0] == "#") continue;
      if ($sscanf(line, "%s", key) != 1) continue;
      if (key == "window") begin
        count = $sscanf(line, "%s %d %d", key, first, second);
        if (count == 3) begin
          window_start = first;
          window_end = second;
        end
      end else if (key == "capture") begin
        count = $sscanf(line, "%s %d %d", key, first, second);
        if (count == 3) begin
          capture_start = first;
          capture_end = second;
        end
      end else if (key == "cycles" || key == "rcycles") begin
        count = $sscanf(line, "%s %d", key, first);
        if (count == 2 && key == "cycles") meta_cycles = first;
        if (count == 2 && key == "rcycles") meta_rcycles = first;
      end
    end
    $fclose(fd);
    if (meta_cycles < 0 || meta_rcycles < 0) report("FILE", {path, " gives no cycles or rcycles"});
    if (test_name == "workload" && (window_start < 0 || window_end <= window_start))
      report("FILE", {path, " gives no workload window"});
    if (capture_start >= 0 && capture_end <= capture_start)
      report("FILE", {path, " gives an empty capture window"});
  endtask

  // Current clk line and its expected outputs
  int          clk_line = -1;
  bit          clk_done = 0;
  int          core_low_lines = 0;
  bit          core_known = 0;
  logic        expect_enq_ready = 0;
  logic        expect_gnt_valid = 0;
  logic [31:0] expect_gnt_data = 0;
  string       clk_text [4];
  string       clk_seen [4];

  // Capture window: from its first line until a core reset has acted, only the rules of the port logic are judged
  bit          capture_blind = 0;
  bit          capture_seen = 0;
  int          capture_lines = 0;
  int          capture_departed = 0;
  int          capture_grants = 0;

  task automatic load_clk_line();
    string       text;
    bit          found;
    int          count;
    logic [63:0] field [9];
    next_text(clk_fd, text, found);
    if (!found) begin
      clk_done = 1'b1;
      return;
    end
    clk_line++;
    count = $sscanf(text, "%h %h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4],
                    field[5], field[6], field[7], field[8]);
    if (count != 9 || field[0] > 1 || field[1] > 1 || field[3] > 1 || field[4] > 1 || field[6] > 1 ||
        field[7] > 1 || field[2][63:48] != 0 || field[5][63:32] != 0 || field[8][63:32] != 0) begin
      report("FILE", $sformatf("clk line %0d is malformed: '%s'", clk_line, text));
      halted = 1'b1;
      clk_done = 1'b1;
      return;
    end
    rst_n            = field[0][0];
    enq_valid        = field[1][0];
    enq_data         = field[2][47:0];
    gnt_ready        = field[3][0];
    hl_valid         = field[4][0];
    hl_data          = field[5][31:0];
    expect_enq_ready = field[6][0];
    expect_gnt_valid = field[7][0];
    expect_gnt_data  = field[8][31:0];
    clk_text[clk_line % 4] = text;
    clk_seen[clk_line % 4] = "";

    // With scan_mode high and scan_en low every clock gate is open, so the grants must leave the functional trace
    if (clk_line == capture_start) begin
      capture_blind = 1'b1;
      capture_seen = 1'b1;
    end
    if (capture_blind && !rst_n) begin
      capture_blind = 1'b0;
      core_known = 1'b0;
      $display("capture: outputs departed from the functional trace on %0d of %0d lines, %0d grants taken",
               capture_departed, capture_lines, capture_grants);
      if (capture_departed == 0)
        report("RULE", $sformatf("capture: the outputs followed the functional trace for %0d lines with scan_mode high",
                                 capture_lines));
    end
    scan_mode = clk_line >= capture_start && clk_line < capture_end;

    // At power-up the registers are judged only from the edge after the synchronized core reset asserts, which is
    // the second edge that samples rst_n low
    if (core_low_lines >= RESET_SYNC) core_known = 1'b1;
    core_low_lines = rst_n ? 0 : core_low_lines + 1;
  endtask

  // The raw rst_n clears enq_ready and gnt_valid at once, and scan_out is low while scan_en is low
  task automatic compare_clk_line();
    string difference = "";
    bit    handshake = core_known || !rst_n;
    clk_seen[clk_line % 4] = $sformatf("%0d %0d %08h %03h", enq_ready, gnt_valid, gnt_data, scan_out);
    if (capture_blind) begin
      capture_lines++;
      if (enq_ready !== expect_enq_ready || gnt_valid !== expect_gnt_valid || gnt_data !== expect_gnt_data)
        capture_departed++;
      if (scan_out !== 9'd0) report("MISMATCH", $sformatf("clk line %0d: scan_out %03h with scan_en low", clk_line, scan_out));
      return;
    end
    if (handshake && enq_ready !== expect_enq_ready)
      difference = {difference, $sformatf(" enq_ready expected %0d got %0d;", expect_enq_ready, enq_ready)};
    if (handshake && gnt_valid !== expect_gnt_valid)
      difference = {difference, $sformatf(" gnt_valid expected %0d got %0d;", expect_gnt_valid, gnt_valid)};
    if (core_known && gnt_data !== expect_gnt_data)
      difference = {difference, $sformatf(" gnt_data expected %08h got %08h;", expect_gnt_data, gnt_data)};
    if (scan_out !== 9'd0)
      difference = {difference, $sformatf(" scan_out expected 000 got %03h;", scan_out)};
    if (difference == "") return;
    mismatch_lines++;
    report("MISMATCH", $sformatf("clk line %0d:%s", clk_line, difference));
    $display("  line    trace fields                                              | enq_ready gnt_valid gnt_data scan_out");
    for (int line = clk_line - 3; line <= clk_line; line++) begin
      if (line >= 0) $display("  %6d  %s | %s", line, clk_text[line % 4], clk_seen[line % 4]);
    end
  endtask

  // Current rclk line
  int         rclk_line = -1;
  bit         rclk_done = 0;
  int         ring_low_lines = 0;
  bit         ring_known = 0;
  logic       expect_ring_valid = 0;
  logic [7:0] expect_ring_data = 0;
  string      rclk_text [4];
  string      rclk_seen [4];

  task automatic load_rclk_line();
    string       text;
    bit          found;
    int          count;
    logic [63:0] field [5];
    next_text(rclk_fd, text, found);
    if (!found) begin
      rclk_done = 1'b1;
      return;
    end
    rclk_line++;
    count = $sscanf(text, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
    if (count != 5 || field[0] > 1 || field[1] > 1 || field[2] > 255 || field[3] > 1 || field[4] > 255) begin
      report("FILE", $sformatf("rclk line %0d is malformed: '%s'", rclk_line, text));
      halted = 1'b1;
      rclk_done = 1'b1;
      return;
    end
    rrst_n            = field[0][0];
    ring_in_valid     = field[1][0];
    ring_in_data      = field[2][7:0];
    expect_ring_valid = field[3][0];
    expect_ring_data  = field[4][7:0];
    rclk_text[rclk_line % 4] = text;
    rclk_seen[rclk_line % 4] = "";

    // The same holds for the ring registers and the ring reset
    if (ring_low_lines >= RESET_SYNC) ring_known = 1'b1;
    ring_low_lines = rrst_n ? 0 : ring_low_lines + 1;
  endtask

  task automatic compare_rclk_line();
    string difference = "";
    rclk_seen[rclk_line % 4] = $sformatf("%0d %02h", ring_out_valid, ring_out_data);
    if (!ring_known) return;
    if (ring_out_valid !== expect_ring_valid)
      difference = {difference, $sformatf(" ring_out_valid expected %0d got %0d;", expect_ring_valid, ring_out_valid)};
    if (ring_out_data !== expect_ring_data)
      difference = {difference, $sformatf(" ring_out_data expected %02h got %02h;", expect_ring_data, ring_out_data)};
    if (difference == "") return;
    mismatch_lines++;
    report("MISMATCH", $sformatf("rclk line %0d:%s", rclk_line, difference));
    $display("  line    trace fields     | ring_out_valid ring_out_data");
    for (int line = rclk_line - 3; line <= rclk_line; line++) begin
      if (line >= 0) $display("  %6d  %s | %s", line, rclk_text[line % 4], rclk_seen[line % 4]);
    end
  endtask

  // Descriptor scoreboard, one list per flow and queue (index flow * 2 + queue)
  typedef struct packed {
    logic [13:0] length;
    logic [1:0]  ecn;
  } packet_t;

  typedef struct {
    int     queue;
    longint line;
  } take_t;

  packet_t packets [QUEUES][$];
  longint  queue_bytes [QUEUES];
  // A queue whose content the bench cannot tell after a descriptor near a bound keeps count limits only
  bit      loose [QUEUES];
  int      count_low [QUEUES];
  int      count_high [QUEUES];
  longint  bytes_low [QUEUES];
  longint  bytes_high [QUEUES];
  bit      broken [QUEUES];
  bit      awaited [QUEUES];
  bit      successor [QUEUES];
  bit      announced [QUEUES];
  packet_t announced_head [QUEUES];
  longint  return_edge [QUEUES];
  take_t   takes [$];
  int      offered_queue = -1;

  // Counters since the last core reset, with a short history by clk edge
  longint grants_taken = 0;
  longint drops_certain = 0;
  longint drops_possible = 0;
  longint returns_seen = 0;
  longint window_grants = 0;
  longint grants_history [64];
  longint drops_history [64];

  // Configuration seen on the ring
  bit          shaper_written [FLOWS];
  bit          aqm_written [FLOWS];
  bit          shaper_known [FLOWS];
  bit          aqm_known [FLOWS];
  logic [63:0] shaper_word [FLOWS];
  logic [31:0] aqm_word [FLOWS];
  bit          control_known = 0;
  logic [3:0]  control_value = 0;

  // Core state seen at the ports: cycle_now is the core cycle that ends at this edge, -1 in reset
  bit          core_seen_low = 0;
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  int          cycle_now = -2;
  int          cycle_after = -2;
  bit          previous_valid = 0;
  logic        previous_gnt_valid = 0;
  logic [31:0] previous_gnt_data = 0;
  logic        previous_taken = 0;

  task automatic clear_core();
    for (int queue = 0; queue < QUEUES; queue++) begin
      packets[queue].delete();
      queue_bytes[queue] = 0;
      loose[queue] = 1'b0;
      count_low[queue] = 0;
      count_high[queue] = 0;
      bytes_low[queue] = 0;
      bytes_high[queue] = 0;
      broken[queue] = 1'b0;
      awaited[queue] = 1'b0;
      successor[queue] = 1'b0;
      announced[queue] = 1'b0;
      return_edge[queue] = -1000;
    end
    takes.delete();
    offered_queue = -1;
    grants_taken = 0;
    drops_certain = 0;
    drops_possible = 0;
    returns_seen = 0;
    for (int slot = 0; slot < 64; slot++) begin
      grants_history[slot] = 0;
      drops_history[slot] = 0;
    end
    control_known = 1'b1;
    control_value = CONTROL_RESET;
    previous_valid = 1'b0;
  endtask

  function automatic string queue_name(input int queue);
    return $sformatf("flow %0d queue %0d", queue / 2, queue % 2);
  endfunction

  // A new grant: its queue, length and spacing from the previous return of that queue
  task automatic check_new_grant(input int at);
    int          queue = {gnt_data[9:0], gnt_data[10]};
    int          length = gnt_data[24:11];
    logic        capable = gnt_data[26];
    packet_t     head;
    if (gnt_data[31:27] != 0)
      report("RULE", $sformatf("gnt_data %08h has reserved bits set", gnt_data));
    if (awaited[queue])
      report("RULE", $sformatf("grant %08h for %s while its previous grant awaits the return", gnt_data, queue_name(queue)));
    else if (at - 1 - return_edge[queue] < 7)
      report("RULE", $sformatf("grant %08h for %s loaded %0d edges after the return of its previous grant (at least 7)",
                               gnt_data, queue_name(queue), at - 1 - return_edge[queue]));
    if (takes.size() + 1 > MAX_AWAITED)
      report("RULE", $sformatf("grant %08h would be grant %0d awaiting its return", gnt_data, takes.size() + 1));
    offered_queue = queue;
    if (loose[queue]) begin
      if (count_high[queue] == 0) begin
        report("RULE", $sformatf("grant %08h names %s, which has no descriptor outstanding", gnt_data, queue_name(queue)));
        return;
      end
      count_high[queue]--;
      if (count_low[queue] > 0) count_low[queue]--;
      bytes_high[queue] -= length;
      bytes_low[queue] = (bytes_low[queue] > length) ? bytes_low[queue] - length : 0;
      if (count_high[queue] == 0 && !broken[queue]) begin
        loose[queue] = 1'b0;
        packets[queue].delete();
        queue_bytes[queue] = 0;
      end
      return;
    end
    if (packets[queue].size() == 0) begin
      report("RULE", $sformatf("grant %08h names %s, which has no descriptor outstanding", gnt_data, queue_name(queue)));
      return;
    end
    head = packets[queue].pop_front();
    queue_bytes[queue] -= head.length;
    if (head.length != length || (head.ecn != 0) != capable)
      report("RULE", $sformatf("grant %08h for %s: oldest outstanding packet has length %0d, ECN-capable %0d",
                               gnt_data, queue_name(queue), head.length, head.ecn != 0));
  endtask

  task automatic take_grant(input int at);
    int queue = {gnt_data[9:0], gnt_data[10]};
    take_t record;
    awaited[queue] = 1'b1;
    successor[queue] = loose[queue] || packets[queue].size() > 0 ||
                       (enq_valid && !enq_ready && {enq_data[9:0], enq_data[10]} == queue);
    record.queue = queue;
    record.line = at;
    takes.push_back(record);
    offered_queue = -1;
    grants_taken++;
    if (at >= window_start && at < window_end) window_grants++;
  endtask

  // Head-length return, checked against the scoreboard as stimulus
  task automatic take_return(input int at);
    int queue = {hl_data[9:0], hl_data[10]};
    if (cycle_now >= FIRST_CYCLE - 2) returns_seen++;
    if (!awaited[queue]) return;
    awaited[queue] = 1'b0;
    return_edge[queue] = at;
    foreach (takes[i]) begin
      if (takes[i].queue == queue) begin
        if (at >= window_start && at < window_end && at - takes[i].line > FULL_RATE_WAIT)
          report("STIMULUS", $sformatf("return for %s %0d cycles after its grant in the workload window (at most %0d)",
                                       queue_name(queue), at - takes[i].line, FULL_RATE_WAIT));
        takes.delete(i);
        break;
      end
    end
    if (loose[queue]) return;
    if (hl_data[27]) begin
      if (successor[queue])
        report("STIMULUS", $sformatf("empty return %08h for %s although a descriptor was outstanding when the grant was taken",
                                     hl_data, queue_name(queue)));
    end else if (packets[queue].size() > 0) begin
      if (packets[queue][0].length != hl_data[24:11] || packets[queue][0].ecn != hl_data[26:25])
        report("STIMULUS", $sformatf("return %08h for %s: the next outstanding packet has length %0d, ECN %0d",
                                     hl_data, queue_name(queue), packets[queue][0].length, packets[queue][0].ecn));
    end else begin
      announced[queue] = 1'b1;
      announced_head[queue].length = hl_data[24:11];
      announced_head[queue].ecn = hl_data[26:25];
    end
  endtask

  // Descriptor taken: the queue bounds as the shaper may see them, with at most one decision unseen
  task automatic take_descriptor(input int at);
    int      flow = enq_data[9:0];
    int      queue = {enq_data[9:0], enq_data[10]};
    int      length = enq_data[24:11];
    packet_t packet;
    bit      unseen;
    int      count_min;
    int      count_max;
    longint  bytes_min;
    longint  bytes_max;
    bit      accept;
    bit      drop;
    if (length == 0)
      report("STIMULUS", $sformatf("descriptor %012h has length 0", enq_data));
    if (!shaper_written[flow] || !aqm_written[flow])
      report("STIMULUS", $sformatf("descriptor %012h for flow %0d before both its configuration words were written",
                                   enq_data, flow));
    if (announced[queue] && !loose[queue] &&
        (announced_head[queue].length != length || announced_head[queue].ecn != enq_data[26:25]))
      report("STIMULUS", $sformatf("descriptor %012h for %s: the buffer manager named length %0d, ECN %0d as the next head",
                                   enq_data, queue_name(queue), announced_head[queue].length, announced_head[queue].ecn));
    announced[queue] = 1'b0;
    unseen = offered_queue != queue && !awaited[queue];
    if (loose[queue]) begin
      count_max = count_high[queue];
      count_min = (unseen && count_low[queue] > 0) ? count_low[queue] - 1 : count_low[queue];
      bytes_max = bytes_high[queue];
      bytes_min = unseen ? ((bytes_low[queue] > MAX_LENGTH) ? bytes_low[queue] - MAX_LENGTH : 0) : bytes_low[queue];
    end else begin
      count_max = packets[queue].size();
      bytes_max = queue_bytes[queue];
      count_min = count_max;
      bytes_min = bytes_max;
      if (unseen && count_max > 0) begin
        count_min = count_max - 1;
        bytes_min = bytes_max - packets[queue][0].length;
      end
    end
    accept = count_max + 1 <= MAX_PACKETS && bytes_max + length <= MAX_BYTES;
    drop = count_min + 1 > MAX_PACKETS || bytes_min + length > MAX_BYTES;
    if (accept) begin
      if (loose[queue]) begin
        count_low[queue]++;
        count_high[queue]++;
        bytes_low[queue] += length;
        bytes_high[queue] += length;
      end else begin
        packet.length = length[13:0];
        packet.ecn = enq_data[26:25];
        packets[queue].push_back(packet);
        queue_bytes[queue] += length;
      end
    end else begin
      // A dropped packet may still sit in the buffer manager, so the queue's content is unknown until a reset
      if (drop) drops_certain++;
      drops_possible++;
      broken[queue] = 1'b1;
      if (!loose[queue]) begin
        loose[queue] = 1'b1;
        count_low[queue] = packets[queue].size();
        count_high[queue] = packets[queue].size();
        bytes_low[queue] = queue_bytes[queue];
        bytes_high[queue] = queue_bytes[queue];
      end
      if (!drop) begin
        count_high[queue]++;
        bytes_high[queue] += length;
      end
    end
  endtask

  // Ring node as seen at its ports
  typedef enum int {NODE_FREE, NODE_RECEIVING, NODE_WAITING, NODE_SENDING} node_state_t;
  typedef enum int {RUN_NONE, RUN_PASS, RUN_OWN, RUN_DROPPED, RUN_UNCHECKED} run_kind_t;

  node_state_t node_state = NODE_FREE;
  run_kind_t   run_kind = RUN_NONE;
  logic [7:0]  held [FRAME_BYTES];
  logic [7:0]  response [FRAME_BYTES];
  int          response_count = 0;
  int          ring_high_edges = 0;
  int          ring_low_edges = 0;
  bit          ring_seen_low = 0;
  bit          ring_blind = 0;
  bit          input_before = 0;
  bit          input_two_before = 0;
  int          run_length = 0;
  bit          pass_expected = 0;
  logic [7:0]  pass_byte = 0;
  int          pass_index = 0;
  int          response_budget = 0;
  int          response_deadline = 0;
  bit          access_in_service = 0;
  bit          access_in_reset = 0;
  longint      grants_floor = 0;
  longint      drops_floor = 0;
  longint      grants_ceiling = 0;
  longint      drops_ceiling = 0;
  longint      returns_ceiling = 0;

  // Clk side of an access in flight: whether the core was running or not at each edge
  task automatic watch_access();
    if (node_state != NODE_WAITING) return;
    if (rst_n && cycle_now >= FIRST_CYCLE) access_in_service = 1'b1;
    else access_in_reset = 1'b1;
  endtask

  task automatic frame_received();
    node_state = NODE_WAITING;
    response_deadline = response_budget;
    access_in_service = clk_done;
    access_in_reset = clk_done;
    grants_floor = (clk_line >= 4) ? grants_history[(clk_line - 4) % 64] : 0;
    drops_floor = (clk_line >= 12) ? drops_history[(clk_line - 12) % 64] : 0;
  endtask

  // An access whose response the bench will not see may or may not have been done
  task automatic forget_access();
    int space = held[1];
    int address = {held[2], held[3]};
    if (node_state != NODE_WAITING && node_state != NODE_SENDING) return;
    if (held[0][7]) return;
    if (space == 1 && address < FLOWS) begin
      shaper_known[address] = 1'b0;
      shaper_written[address] = 1'b1;
    end
    if (space == 2 && address < FLOWS) begin
      aqm_known[address] = 1'b0;
      aqm_written[address] = 1'b1;
    end
    if (space == 0 && address == 1) control_known = 1'b0;
  endtask

  task automatic check_response();
    logic        read = held[0][7];
    int          space = held[1];
    int          address = {held[2], held[3]};
    logic        error = response[0][5];
    bit          invalid;
    logic [63:0] data;
    logic [63:0] sent;
    string       access;
    invalid = space > 2 || (space != 0 && address >= FLOWS) || (space == 0 && address > 4);
    for (int i = 4; i < FRAME_BYTES; i++) begin
      data = {data[55:0], response[i]};
      sent = {sent[55:0], held[i]};
    end
    access = $sformatf("of space %0d address %0d", space, address);
    access = read ? {"read ", access} : {"write ", access};
    if (response[0][7] != read || !response[0][6] || response[0][4] || response[0][3:0] != 0)
      report("RULE", $sformatf("response header %02h to the %s", response[0], access));
    for (int i = 1; i < 4; i++) begin
      if (response[i] != held[i])
        report("RULE", $sformatf("response byte %0d is %02h, the %s had %02h", i, response[i], access, held[i]));
    end
    if (!access_in_reset && error != invalid)
      report("RULE", $sformatf("response to the %s has error bit %0d with the core running", access, error));
    if (!access_in_service && !error)
      report("RULE", $sformatf("response to the %s has no error bit with the core in reset or clearing", access));
    if (!read) begin
      if (data != sent && !(error && data == 0))
        report("RULE", $sformatf("response to the %s carries %016h, the frame sent %016h", access, data, sent));
    end else if (error) begin
      if (data != 0) report("RULE", $sformatf("error response to the %s carries data %016h", access, data));
    end else begin
      if (space != 1 && data[63:32] != 0)
        report("RULE", $sformatf("response to the %s has bytes 4 to 7 = %08h", access, data[63:32]));
      if (space == 1 && shaper_known[address] && data != shaper_word[address])
        report("RULE", $sformatf("%s returned %016h, last written %016h", access, data, shaper_word[address]));
      if (space == 2 && aqm_known[address] && data[31:0] != aqm_word[address])
        report("RULE", $sformatf("%s returned %08h, last written %08h", access, data[31:0], aqm_word[address]));
      if (space == 0 && address == 0 && data[31:0] != BLOCK_ID)
        report("RULE", $sformatf("ID read %08h", data[31:0]));
      if (space == 0 && address == 1 && (data[31:4] != 0 || (control_known && !access_in_reset && data[3:0] != control_value)))
        report("RULE", $sformatf("CONTROL read %08h, slot shift last set to %0d", data[31:0], control_value));
      if (space == 0 && address == 2 && !access_in_reset && data[31:0] > returns_ceiling)
        report("RULE", $sformatf("RETURN_DROPS read %0d, only %0d returns arrived", data[31:0], returns_ceiling));
      if (space == 0 && address == 3 && !access_in_reset && (data[31:0] < drops_floor || data[31:0] > drops_ceiling))
        report("RULE", $sformatf("ENQ_DROPS read %0d, expected %0d to %0d", data[31:0], drops_floor, drops_ceiling));
      if (space == 0 && address == 4 && !access_in_reset && (data[31:0] < grants_floor || data[31:0] > grants_ceiling))
        report("RULE", $sformatf("GRANTS read %0d, expected %0d to %0d", data[31:0], grants_floor, grants_ceiling));
    end

    // Configuration now held by the core
    if (read || invalid) return;
    if (error && !access_in_service) return;
    if (space == 1) begin
      shaper_written[address] = 1'b1;
      shaper_known[address] = !error;
      shaper_word[address] = sent;
    end
    if (space == 2) begin
      aqm_written[address] = 1'b1;
      aqm_known[address] = !error;
      aqm_word[address] = sent[31:0];
    end
    if (space == 0 && address == 1) begin
      control_known = !error && !access_in_reset;
      control_value = sent[3:0];
    end
  endtask

  // Output of the node, loaded at the previous edge
  task automatic check_ring_output();
    if (!ring_out_valid && ring_out_data != 0)
      report("RULE", $sformatf("ring_out_data %02h while ring_out_valid is low", ring_out_data));
    if (ring_blind) return;
    if (pass_expected) begin
      if (ring_out_valid && ring_out_data == pass_byte) return;
      // A frame that starts in the cycle in which the response starts breaks the one-frame rule of the master
      if (pass_index == 0 && ring_out_valid && node_state == NODE_WAITING) begin
        report("STIMULUS", "a frame on ring_in starts in the first cycle of the response");
        forget_access();
        node_state = NODE_FREE;
        ring_blind = 1'b1;
        return;
      end
      report("RULE", $sformatf("passing byte %0d: expected %02h on ring_out, got valid %0d data %02h",
                               pass_index, pass_byte, ring_out_valid, ring_out_data));
      return;
    end
    if (ring_out_valid) begin
      if (node_state == NODE_WAITING) begin
        if (input_two_before)
          report("RULE", "response started although ring_in_valid was high in the cycle before");
        node_state = NODE_SENDING;
        response_count = 0;
        grants_ceiling = grants_taken;
        drops_ceiling = drops_possible;
        returns_ceiling = returns_seen;
      end
      if (node_state != NODE_SENDING) begin
        report("RULE", $sformatf("byte %02h on ring_out belongs to no frame", ring_out_data));
        return;
      end
      response[response_count] = ring_out_data;
      response_count++;
      if (response_count == FRAME_BYTES) begin
        check_response();
        node_state = NODE_FREE;
      end
    end else if (node_state == NODE_SENDING) begin
      report("RULE", $sformatf("response stopped after %0d bytes", response_count));
      node_state = NODE_FREE;
    end
  endtask

  // Input of the node, sampled at this edge
  task automatic take_ring_input();
    logic [7:0] header = ring_in_data;
    pass_expected = 1'b0;
    if (!ring_in_valid) begin
      if (input_before && run_kind == RUN_PASS && run_length != FRAME_BYTES)
        report("STIMULUS", $sformatf("passing frame of %0d bytes", run_length));
      if (input_before && run_kind == RUN_OWN) begin
        if (run_length == FRAME_BYTES) frame_received();
        else node_state = NODE_FREE;
      end
      if (ring_blind && !ring_out_valid) ring_blind = 1'b0;
      run_length = 0;
      run_kind = RUN_NONE;
      return;
    end

    // Byte 0 decides: pass, keep or drop
    if (!input_before) begin
      run_length = 1;
      if (ring_blind) begin
        run_kind = RUN_UNCHECKED;
      end else if (node_state == NODE_SENDING) begin
        run_kind = RUN_DROPPED;
      end else if (header[6] || header[3:0] != 0) begin
        run_kind = RUN_PASS;
        pass_expected = 1'b1;
        pass_index = 0;
        pass_byte = header[6] ? header : {header[7:4], header[3:0] - 4'd1};
      end else if (node_state == NODE_FREE) begin
        run_kind = RUN_OWN;
        node_state = NODE_RECEIVING;
        held[0] = header;
      end else begin
        run_kind = RUN_DROPPED;
      end
      return;
    end

    run_length++;
    case (run_kind)
      RUN_PASS: begin
        if (run_length <= FRAME_BYTES) begin
          pass_expected = 1'b1;
          pass_index = run_length - 1;
          pass_byte = ring_in_data;
        end else begin
          report("STIMULUS", "passing frame longer than 12 bytes");
          run_kind = RUN_UNCHECKED;
          ring_blind = 1'b1;
        end
      end
      RUN_OWN: begin
        if (run_length <= FRAME_BYTES) begin
          held[run_length - 1] = ring_in_data;
        end else begin
          node_state = NODE_FREE;
          run_kind = RUN_DROPPED;
        end
      end
      default: ;
    endcase
  endtask

  // The ring reset passes a two-stage synchronizer both ways, so the node stops two edges after rrst_n falls and
  // runs again from the third edge after it rises
  task automatic rclk_rules();
    bit loaded_in_service = ring_seen_low && ring_high_edges >= 3;
    bit core_held = !rst_n || cycle_after < 0;

    if (!rrst_n) begin
      if (ring_low_edges == 0) begin
        // The node runs on for two edges, so a frame that is complete by then may still reach the core
        if (node_state == NODE_RECEIVING && run_kind == RUN_OWN && run_length >= FRAME_BYTES - 1)
          node_state = NODE_WAITING;
        forget_access();
        node_state = NODE_FREE;
        run_kind = RUN_NONE;
        run_length = 0;
        pass_expected = 1'b0;
        ring_blind = 1'b0;
      end
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_seen_low && ring_low_edges >= 4 && (ring_out_valid || ring_out_data != 0))
        report("RULE", "ring outputs not cleared during a ring reset");
      ring_seen_low = 1'b1;
      return;
    end
    if (ring_low_edges > 0 && ring_low_edges < RING_RESET_MIN)
      report("STIMULUS", $sformatf("ring reset held for %0d rclk cycles", ring_low_edges));
    ring_low_edges = 0;
    ring_high_edges++;
    if (!ring_seen_low) return;

    // Outputs
    if (!loaded_in_service) begin
      if (ring_out_valid || ring_out_data != 0)
        report("RULE", "ring outputs not cleared while the ring reset is released");
    end else begin
      check_ring_output();
    end

    // Response time, counted only while the node could send
    if (node_state == NODE_WAITING && !core_held && !input_before && !pass_expected) begin
      response_deadline--;
      if (response_deadline < 0) begin
        report("RULE", "no response within 80 clk and 8 rclk cycles of the frame");
        forget_access();
        node_state = NODE_FREE;
      end
    end

    // Inputs; after a reset the node waits for an idle cycle
    input_two_before = input_before;
    if (ring_high_edges >= 3) begin
      take_ring_input();
      input_before = ring_in_valid;
    end else begin
      input_before = 1'b1;
      run_kind = RUN_UNCHECKED;
    end
  endtask

  // A grant stays until it is taken, and gnt_data holds while gnt_valid is low
  task automatic grant_port_rules();
    if (!previous_valid) return;
    if (previous_gnt_valid && !previous_taken) begin
      if (!gnt_valid) report("RULE", $sformatf("grant %08h withdrawn without a transfer", previous_gnt_data));
      else if (gnt_data != previous_gnt_data)
        report("RULE", $sformatf("gnt_data changed from %08h to %08h before the transfer", previous_gnt_data, gnt_data));
    end else if (!previous_gnt_valid && !gnt_valid && gnt_data != previous_gnt_data) begin
      report("RULE", $sformatf("gnt_data changed from %08h to %08h while gnt_valid is low", previous_gnt_data, gnt_data));
    end
  endtask

  // Capture cycles: the port logic and the cycle count have no clock gate, so their rules still hold
  task automatic capture_rules();
    bit transfer = gnt_valid && gnt_ready;
    if (enq_ready && (cycle_now % 2 == 1 || (cycle_now / 2) % 8 == 7))
      report("RULE", $sformatf("capture: enq_ready high in core cycle %0d", cycle_now));
    if (gnt_valid && gnt_data[31:27] != 0)
      report("RULE", $sformatf("capture: gnt_data %08h has reserved bits set", gnt_data));
    grant_port_rules();
    if (transfer) capture_grants++;
    previous_valid = 1'b1;
    previous_gnt_valid = gnt_valid;
    previous_gnt_data = gnt_data;
    previous_taken = transfer;
  endtask

  // Port rules at a clk rising edge, on the inputs of this line and the outputs before the edge
  task automatic clk_rules();
    int  at = clk_line;
    bit  checks = core_seen_low;
    bit  in_reset;
    bit  transfer;

    cycle_now = cycle_after;
    in_reset = !rst_n || cycle_now < 0;

    // Core reset length and the cycle count
    if (!rst_n) begin
      if (!core_seen_low || core_low_edges == 0) clear_core();
      core_seen_low = 1'b1;
      core_low_edges++;
      core_high_edges = 0;
      cycle_after = -1;
    end else if (core_seen_low) begin
      if (core_low_edges > 0 && (core_low_edges < CORE_RESET_MIN || core_low_edges * clk_ps < 4 * RCLK_PS))
        report("STIMULUS", $sformatf("core reset held for %0d clk cycles", core_low_edges));
      core_low_edges = 0;
      core_high_edges++;
      if (cycle_now >= 0) cycle_after = cycle_now + 1;
      else if (core_high_edges >= 2) cycle_after = 0;
    end
    if (!checks) return;
    if (capture_blind) begin
      capture_rules();
      return;
    end

    watch_access();

    // Handshake outputs against the cycle count
    if (in_reset) begin
      if (enq_ready) report("RULE", "enq_ready high during a core reset");
      if (gnt_valid) report("RULE", "gnt_valid high during a core reset");
      previous_valid = 1'b0;
      return;
    end
    if (enq_ready && (cycle_now < FIRST_CYCLE || cycle_now % 2 == 1 || (cycle_now / 2) % 8 == 7))
      report("RULE", $sformatf("enq_ready high in core cycle %0d", cycle_now));
    if (!enq_ready && cycle_now == FIRST_CYCLE)
      report("RULE", "enq_ready low in core cycle 1024");
    if (gnt_valid && cycle_now < FIRST_CYCLE)
      report("RULE", $sformatf("gnt_valid high in core cycle %0d, before scheduling starts", cycle_now));

    // Grant port
    if (at >= window_start && at < window_end && !gnt_ready)
      report("STIMULUS", $sformatf("gnt_ready low on clk line %0d of the workload window", at));
    grant_port_rules();
    if (gnt_valid && (!previous_valid || !previous_gnt_valid || previous_taken)) check_new_grant(at);
    transfer = gnt_valid && gnt_ready;
    if (hl_valid) take_return(at);
    if (transfer) take_grant(at);
    previous_valid = 1'b1;
    previous_gnt_valid = gnt_valid;
    previous_gnt_data = gnt_data;
    previous_taken = transfer;

    // Return deadline
    foreach (takes[i]) begin
      if (at - takes[i].line > RETURN_LIMIT) begin
        report("STIMULUS", $sformatf("no return within %0d cycles for %s, granted at clk line %0d",
                                     RETURN_LIMIT, queue_name(takes[i].queue), takes[i].line));
        awaited[takes[i].queue] = 1'b0;
        takes.delete(i);
        break;
      end
    end

    // Enqueue port
    if (enq_valid && enq_ready) take_descriptor(at);
    grants_history[at % 64] = grants_taken;
    drops_history[at % 64] = drops_certain;
  endtask

  // Clocks, replay and checks run from one process, so that every step at one time has a fixed order
  initial begin : replay
    real    period_ns;
    longint clk_rise;
    longint clk_fall;
    longint rclk_rise;
    longint rclk_fall;
    longint next;

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      report("ARGUMENT", "no +period_ns");
      period_ns = 9.43;
    end
    clk_ps = longint'(period_ns * 1000.0);
    if (!$value$plusargs("test=%s", test_name)) report("ARGUMENT", "no +test");
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    $display("test %s, clk period %0d ps, rclk period %0d ps", test_name, clk_ps, RCLK_PS);

    read_meta();
    clk_fd = $fopen({case_dir, "/", test_name, ".clk"}, "r");
    rclk_fd = $fopen({case_dir, "/", test_name, ".rclk"}, "r");
    if (clk_fd == 0) report("FILE", $sformatf("cannot open %s/%s.clk", case_dir, test_name));
    if (rclk_fd == 0) report("FILE", $sformatf("cannot open %s/%s.rclk", case_dir, test_name));
    if (errors > 0) halted = 1'b1;
    watchdog_ps = ((meta_cycles + 16) * clk_ps > (meta_rcycles + 16) * RCLK_PS) ?
                  (meta_cycles + 16) * clk_ps : (meta_rcycles + 16) * RCLK_PS;

    // Watchdog on simulated time
    fork
      begin
        #(watchdog_ps * 1ps);
        $display("ERROR: watchdog at %0d ps, the replay did not finish", watchdog_ps);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    response_budget = int'((80 * clk_ps + RCLK_PS - 1) / RCLK_PS) + 8 + 2;
    for (int flow = 0; flow < FLOWS; flow++) begin
      shaper_written[flow] = 1'b0;
      aqm_written[flow] = 1'b0;
      shaper_known[flow] = 1'b0;
      aqm_known[flow] = 1'b0;
    end
    clear_core();
    control_known = 1'b0;
    node_state = NODE_FREE;
    run_kind = RUN_NONE;

    if (!halted) begin
      load_clk_line();
      load_rclk_line();
    end
    clk_rise = clk_ps / 2;
    clk_fall = clk_ps;
    rclk_rise = RCLK_PS / 2;
    rclk_fall = RCLK_PS;
    while (!(clk_done && rclk_done) && !halted && errors < ERROR_LIMIT) begin
      next = clk_rise;
      if (clk_fall < next) next = clk_fall;
      if (rclk_rise < next) next = rclk_rise;
      if (rclk_fall < next) next = rclk_fall;
      #((next - now_ps) * 1ps);
      now_ps = next;
      if (next == clk_fall) begin
        clk = 1'b0;
        if (!clk_done) begin
          compare_clk_line();
          load_clk_line();
        end
        clk_fall += clk_ps;
      end
      if (next == rclk_fall) begin
        rclk = 1'b0;
        if (!rclk_done) begin
          compare_rclk_line();
          load_rclk_line();
        end
        rclk_fall += RCLK_PS;
      end
      if (next == clk_rise) begin
        if (!clk_done) clk_rules();
        clk = 1'b1;
        clk_rise += clk_ps;
      end
      if (next == rclk_rise) begin
        if (!rclk_done) rclk_rules();
        rclk = 1'b1;
        rclk_rise += RCLK_PS;
      end
    end

    // Summary
    if (!halted && errors < ERROR_LIMIT) begin
      if (clk_line + 1 != meta_cycles)
        report("FILE", $sformatf("clk trace has %0d lines, meta says %0d", clk_line + 1, meta_cycles));
      if (rclk_line + 1 != meta_rcycles)
        report("FILE", $sformatf("rclk trace has %0d lines, meta says %0d", rclk_line + 1, meta_rcycles));
      if (capture_start >= 0 && (!capture_seen || capture_blind))
        report("FILE", "the capture window is not followed by a core reset");
    end
    if (window_end > window_start && window_start >= 0) begin
      $display("workload window clk lines %0d to %0d: %0d grants", window_start, window_end, window_grants);
      $display("FIGURE decisions_per_kcycle %0d", window_grants * 1000 / (window_end - window_start));
      $display("FIGURE workload_start_ns %0d", (clk_ps / 2 + window_start * clk_ps) / 1000);
      $display("FIGURE workload_end_ns %0d", (clk_ps / 2 + window_end * clk_ps) / 1000);
    end
    $display("%0d clk lines, %0d rclk lines, %0d grants, %0d lines mismatched, %0d errors",
             clk_line + 1, rclk_line + 1, grants_taken, mismatch_lines, errors);
    if (errors >= ERROR_LIMIT) $display("stopped after %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
