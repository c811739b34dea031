// Arithmetic units of the flow-state pipeline against the formulas of the plan
module fsp_arith_tb;

  localparam int NS = 256;
  localparam int TRIALS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = !clk;

  // references

  function automatic longint float_value(input logic [10:0] f);
    return longint'({1'b1, f[6:0]});
  endfunction

  function automatic longint ceil_div_pow2(input longint x, input int n);
    return (x + (longint'(1) << n) - 1) >>> n;
  endfunction

  // bucket: returns eligible, the written word and the offset
  task automatic bucket_ref(
    input  logic [31:0] word, input logic [10:0] rate, input logic [10:0] inverse,
    input  longint depth, input logic [13:0] now, input logic refresh, input logic grant, input logic [13:0] len,
    input  int k, input int gapv,
    output logic eligible, output logic [31:0] word_next, output int offset);
    longint tokens;
    longint last;
    longint elapsed;
    longint added;
    longint sum;
    longint kept;
    longint after;
    longint deficit;
    longint x;
    longint slots;
    longint total;
    tokens   = longint'($signed(word[17:0]));
    last     = longint'(word[31:18]);
    elapsed  = (longint'(now) - last) & 16'h3fff;
    added    = (float_value(rate) * elapsed * (longint'(1) << rate[10:7])) >>> 14;
    sum      = tokens + added;
    kept     = (sum < depth) ? sum : depth;
    eligible = kept >= 0;
    after    = grant ? kept - longint'(len) : kept;
    word_next = {(added == 0) ? word[31:18] : now, after[17:0]};
    if (refresh && elapsed < 4096) word_next = word;
    deficit  = (after < 0) ? -after : 0;
    x        = deficit * float_value(inverse) * (longint'(1) << inverse[10:7]);
    slots    = ceil_div_pow2(x, 13 + k);
    if (deficit > 16383) slots = NS;
    total    = longint'(gapv) + slots;
    offset   = (total > NS - 1) ? NS - 1 : int'(total);
  endtask

  task automatic drr_ref(
    input logic [1:0] backlog, input logic [31:0] word, input logic [3:0] qc, input logic [3:0] ql,
    input logic grant, input logic [13:0] len, input logic emptied,
    output logic turn_out, output logic offered, output logic write, output logic [31:0] word_next,
    output int rounds);
    longint dc[2];
    longint quantum[2];
    int t;
    dc[0] = longint'($signed(word[14:0]));
    dc[1] = longint'($signed(word[29:15]));
    t = int'(word[30]);
    quantum[0] = (longint'(qc) + 1) * 256;
    quantum[1] = (longint'(ql) + 1) * 256;

    // rounds of quanta, all in this decision; the bound only stops a word that never gets there
    rounds = 0;
    while (!(backlog[t] && dc[t] > 0) && rounds < 256) begin
      if (backlog[1 - t]) t = 1 - t;
      dc[t] = dc[t] + quantum[t];
      rounds++;
    end
    turn_out = t[0];
    offered = backlog[t] && dc[t] > 0;

    // debit, or 0 when the grant takes the queue's last packet
    if (grant) begin
      dc[t] = emptied ? 0 : dc[t] - longint'(len);
    end
    word_next = {1'b0, t[0], dc[1][14:0], dc[0][14:0]};
    write = grant || word_next != word;
    if (!offered || dc[0] < -16382 || dc[0] > 4096 || dc[1] < -16382 || dc[1] > 4096 || dc[1 - t] > 0) begin
      errors++;
      $display("drr reference: backlog %b word %h gives turn %0d deficits %0d %0d", backlog, word, t, dc[0], dc[1]);
    end
  endtask

  function automatic longint delay_units(input longint bytes, input logic [10:0] inverse);
    longint d;
    d = (bytes * float_value(inverse) * (longint'(1) << inverse[10:7])) >>> 21;
    return (d > 65535) ? 65535 : d;
  endfunction

  function automatic logic mark_ref(
    input logic queue, input longint bytes_low, input logic [10:0] inverse, input longint base,
    input logic [31:0] config_word, input longint r);
    longint d;
    longint classic;
    longint ramp;
    longint low;
    d = delay_units(bytes_low, inverse);
    classic = (base * base) >>> 16;
    if (d <= longint'(config_word[25:18])) begin
      ramp = 0;
    end else begin
      ramp = (d - longint'(config_word[25:18])) <<< config_word[29:26];
      if (ramp > 65536) ramp = 65536;
    end
    low = (base <<< config_word[17:16]) + ramp;
    if (low > 65536) low = 65536;
    return queue ? (r < low) : (r < classic);
  endfunction

  function automatic logic [31:0] pi_ref(
    input longint bytes, input logic [10:0] inverse, input logic [31:0] state, input logic [31:0] config_word);
    longint d;
    longint p;
    longint error;
    longint change;
    d = delay_units(bytes, inverse);
    error = d - 64 * longint'(config_word[15:8]);
    change = d - longint'(state[31:16]);
    p = longint'(state[15:0]) + (error >>> config_word[3:0]) + (change >>> config_word[7:4]);
    if (p < 0) p = 0;
    if (p > 65535) p = 65535;
    return {d[15:0], p[15:0]};
  endfunction

  // units under test

  logic          bkt_a_load;
  logic          bkt_a_refresh;
  logic [31:0]   bkt_a_word;
  logic          bkt_a_forward;
  logic [31:0]   bkt_a_forward_word;
  logic [13:0]   bkt_a_forward_elapsed;
  logic [10:0]   bkt_a_rate;
  logic [10:0]   bkt_a_inverse;
  logic [16:0]   bkt_a_depth;
  logic [13:0]   bkt_a_now;
  logic          bkt_b_load;
  logic          bkt_b_grant;
  logic [13:0]   bkt_b_len;
  logic          bkt_b_eligible;
  logic [31:0]   bkt_b_word;
  logic [3:0]    bkt_c_shift;
  logic [7:0]    bkt_c_gap;
  logic [7:0]    bkt_c_offset;

  shp_bucket #(.NS(NS)) u_bucket (
    .clk          (clk),
    .test_en      (1'b0),
    .a_load       (bkt_a_load),
    .a_refresh         (bkt_a_refresh),
    .a_word            (bkt_a_word),
    .a_forward         (bkt_a_forward),
    .a_forward_word    (bkt_a_forward_word),
    .a_forward_elapsed (bkt_a_forward_elapsed),
    .a_rate       (bkt_a_rate),
    .a_inverse    (bkt_a_inverse),
    .a_depth      (bkt_a_depth),
    .a_now        (bkt_a_now),
    .b_load       (bkt_b_load),
    .b_grant      (bkt_b_grant),
    .b_len        (bkt_b_len),
    .b_eligible   (bkt_b_eligible),
    .b_word       (bkt_b_word),
    .c_slot_shift (bkt_c_shift),
    .c_gap        (bkt_c_gap),
    .c_offset     (bkt_c_offset)
  );

  logic        drr_a_load;
  logic [1:0]  drr_a_backlog;
  logic [31:0] drr_a_word;
  logic [3:0]  drr_a_qc;
  logic [3:0]  drr_a_ql;
  logic        drr_a_turn;
  logic        drr_a_offered;
  logic        drr_b_grant;
  logic [13:0] drr_b_len;
  logic        drr_b_emptied;
  logic        drr_b_write;
  logic [31:0] drr_b_word;

  shp_drr u_drr (
    .clk         (clk),
    .test_en     (1'b0),
    .a_load      (drr_a_load),
    .a_backlog   (drr_a_backlog),
    .a_word      (drr_a_word),
    .a_quantum_c (drr_a_qc),
    .a_quantum_l (drr_a_ql),
    .a_turn      (drr_a_turn),
    .a_offered   (drr_a_offered),
    .b_grant     (drr_b_grant),
    .b_len       (drr_b_len),
    .b_emptied   (drr_b_emptied),
    .b_write     (drr_b_write),
    .b_word      (drr_b_word)
  );

  logic        aqm_a_load;
  logic        aqm_a_queue;
  logic [21:0] aqm_a_bytes;
  logic [10:0] aqm_a_inverse;
  logic [15:0] aqm_a_base;
  logic [31:0] aqm_a_config;
  logic [15:0] aqm_a_random;
  logic        aqm_b_mark;

  shp_aqm u_aqm (
    .clk         (clk),
    .test_en     (1'b0),
    .a_load      (aqm_a_load),
    .a_queue     (aqm_a_queue),
    .a_bytes_low (aqm_a_bytes),
    .a_inverse   (aqm_a_inverse),
    .a_base      (aqm_a_base),
    .a_config    (aqm_a_config),
    .a_random    (aqm_a_random),
    .b_mark      (aqm_b_mark)
  );

  logic        pi_advance;
  logic [9:0]  pi_pointer;
  logic        pi_a_load;
  logic [21:0] pi_a_bytes;
  logic [10:0] pi_a_inverse;
  logic [31:0] pi_a_state;
  logic [31:0] pi_a_config;
  logic [31:0] pi_b_state;

  shp_pi u_pi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .advance   (pi_advance),
    .pointer   (pi_pointer),
    .a_load    (pi_a_load),
    .a_bytes   (pi_a_bytes),
    .a_inverse (pi_a_inverse),
    .a_state   (pi_a_state),
    .a_config  (pi_a_config),
    .b_state   (pi_b_state)
  );

  logic [31:0] prng_state;

  shp_prng u_prng (
    .clk   (clk),
    .rst_n (rst_n),
    .state (prng_state)
  );

  // stimulus helpers

  function automatic logic [10:0] random_float();
    logic [10:0] f;
    f = 11'($urandom);
    case ($urandom_range(0, 7))
      0: f[10:7] = 4'd0;
      1: f[10:7] = 4'd15;
      2: f[6:0] = 7'd0;
      3: f[6:0] = 7'd127;
      default: ;
    endcase
    return f;
  endfunction

  function automatic logic [17:0] random_tokens(input longint depth);
    case ($urandom_range(0, 6))
      5: return 18'(-(32'd1 << $urandom_range(0, 16)));
      0: return 18'(-$signed(18'($urandom_range(0, 16383))));
      1: return 18'(depth);
      2: return 18'd0;
      3: return 18'(-1);
      default: return 18'($signed(32'($urandom_range(0, 32'(depth) + 16383))) - 16383);
    endcase
  endfunction

  // bucket
  task automatic check_bucket();
    logic        eligible;
    logic [31:0] word_next;
    int          offset;
    longint      depth;
    int          k;
    int          gapv;
    logic [31:0] word;
    for (int n = 0; n < TRIALS; n++) begin
      @(negedge clk);
      depth         = ($urandom_range(0, 1) != 0) ? longint'($urandom_range(0, 255)) * 256 : (longint'($urandom_range(0, 15)) + 1) * 2048;
      word          = {14'($urandom), random_tokens(depth)};
      bkt_a_load    = 1'b1;
      bkt_a_refresh = ($urandom_range(0, 3) == 0);
      bkt_a_forward = ($urandom_range(0, 3) == 0);
      bkt_a_word    = bkt_a_forward ? $urandom : word;
      bkt_a_forward_word = bkt_a_forward ? word : $urandom;
      bkt_a_rate    = random_float();
      bkt_a_inverse = random_float();
      bkt_a_depth   = 17'(depth);
      case ($urandom_range(0, 5))
        0: bkt_a_now = word[31:18] + 14'($urandom_range(0, 3));
        1: bkt_a_now = word[31:18] + 14'($urandom_range(4094, 4097));
        default: bkt_a_now = 14'($urandom);
      endcase
      bkt_a_forward_elapsed = bkt_a_now - word[31:18];
      @(negedge clk);
      bkt_a_load    = 1'b0;
      bkt_b_load    = 1'b1;
      bkt_b_len     = 14'($urandom_range(1, 16383));
      k             = $urandom_range(4, 11);
      gapv          = ($urandom_range(0, 3) == 0) ? $urandom_range(200, 255) : $urandom_range(0, 40);
      bucket_ref(word, bkt_a_rate, bkt_a_inverse, depth, bkt_a_now, bkt_a_refresh, 1'b0, bkt_b_len, k, gapv, eligible, word_next, offset);
      bkt_b_grant   = !bkt_a_refresh && eligible && 1'($urandom);
      bucket_ref(word, bkt_a_rate, bkt_a_inverse, depth, bkt_a_now, bkt_a_refresh, bkt_b_grant, bkt_b_len, k, gapv, eligible, word_next, offset);
      #1;
      if ((!bkt_a_refresh && bkt_b_eligible !== eligible) || bkt_b_word !== word_next) begin
        errors++;
        if (errors < 10) $display("bucket B: word %h rate %h depth %0d now %h grant %b len %0d: got %b %h want %b %h",
          bkt_a_word, bkt_a_rate, depth, bkt_a_now, bkt_b_grant, bkt_b_len, bkt_b_eligible, bkt_b_word, eligible, word_next);
      end
      @(negedge clk);
      bkt_b_load  = 1'b0;
      bkt_c_shift = 4'(k);
      bkt_c_gap   = 8'(gapv);
      #1;
      if (!bkt_a_refresh && int'(bkt_c_offset) != offset) begin
        errors++;
        if (errors < 10) $display("bucket C: word %h inverse %h k %0d gap %0d grant %b len %0d: got %0d want %0d",
          word_next, bkt_a_inverse, k, gapv, bkt_b_grant, bkt_b_len, bkt_c_offset, offset);
      end
    end
    $display("bucket: %0d trials", TRIALS);
  endtask

  // deficit round robin
  function automatic logic [14:0] random_deficit(input int high, input int quantum);
    int rounds;
    case ($urandom_range(0, 5))
      0: return 15'(-16382);
      1: return 15'(high);
      2: return 15'd0;
      3: return 15'($urandom_range(0, 2 + ((high > 0) ? 2 : 0))) - 15'd2;
      4: begin
        rounds = $urandom_range(1, 16381 / quantum);
        return 15'(-rounds * quantum + $urandom_range(0, 2) - 1);
      end
      default: return 15'($signed(32'($urandom_range(0, 16382 + high))) - 16382);
    endcase
  endfunction

  // Only words that the rule can leave are drawn: a queue without backlog is at 0, the
  // other queue at most 0 and the turn's at most 4,096. A decision always finds a queue
  // backlogged, so backlog 00 is not drawn.
  task automatic check_drr();
    logic        turn;
    logic        offered;
    logic        write;
    logic [31:0] word_next;
    int          rounds;
    int          several;
    int          emptied;
    several = 0;
    emptied = 0;
    for (int n = 0; n < TRIALS; n++) begin
      @(negedge clk);
      drr_a_load    = 1'b1;
      drr_a_backlog = 2'($urandom_range(1, 3));
      drr_a_qc      = 4'($urandom);
      drr_a_ql      = 4'($urandom);
      drr_a_word[31] = 1'b0;
      drr_a_word[30] = 1'($urandom);
      drr_a_word[14:0]  = drr_a_backlog[0] ? random_deficit(drr_a_word[30] ? 0 : 4096, (int'(drr_a_qc) + 1) * 256) : 15'd0;
      drr_a_word[29:15] = drr_a_backlog[1] ? random_deficit(drr_a_word[30] ? 4096 : 0, (int'(drr_a_ql) + 1) * 256) : 15'd0;
      drr_b_len     = 14'($urandom_range(1, 16383));
      drr_b_grant   = 1'b0;
      drr_b_emptied = 1'b0;
      drr_ref(drr_a_backlog, drr_a_word, drr_a_qc, drr_a_ql, 1'b0, drr_b_len, 1'b0, turn, offered, write, word_next, rounds);
      drr_b_grant   = offered && 1'($urandom);
      drr_b_emptied = drr_b_grant && 1'($urandom);
      drr_ref(drr_a_backlog, drr_a_word, drr_a_qc, drr_a_ql, drr_b_grant, drr_b_len, drr_b_emptied, turn, offered, write, word_next, rounds);
      if (rounds > 1) several++;
      if (drr_b_emptied) emptied++;
      #1;
      if (drr_a_turn !== turn || drr_a_offered !== offered) begin
        errors++;
        if (errors < 10) $display("drr A: backlog %b word %h: turn %b offered %b want %b %b", drr_a_backlog, drr_a_word, drr_a_turn, drr_a_offered, turn, offered);
      end
      @(negedge clk);
      drr_a_load = 1'b0;
      #1;
      if (drr_b_word !== word_next || drr_b_write !== write) begin
        errors++;
        if (errors < 10) $display("drr B: backlog %b word %h q %h %h grant %b emptied %b len %0d: got %b %h want %b %h",
          drr_a_backlog, drr_a_word, drr_a_qc, drr_a_ql, drr_b_grant, drr_b_emptied, drr_b_len, drr_b_write, drr_b_word, write, word_next);
      end
    end
    $display("drr: %0d trials, %0d with several rounds, %0d grants emptying the queue", TRIALS, several, emptied);
    if (several == 0 || emptied == 0) begin
      errors++;
      $display("drr: several rounds or an emptying grant never drawn");
    end
  endtask

  // marking
  task automatic check_aqm();
    logic mark;
    for (int n = 0; n < TRIALS; n++) begin
      @(negedge clk);
      aqm_a_load    = 1'b1;
      aqm_a_queue   = 1'($urandom);
      aqm_a_bytes   = ($urandom_range(0, 3) == 0) ? 22'h3fffff : 22'($urandom_range(0, 1 << $urandom_range(1, 22)));
      aqm_a_inverse = random_float();
      aqm_a_base    = ($urandom_range(0, 7) == 0) ? 16'hffff : 16'($urandom_range(0, 1 << $urandom_range(1, 16)));
      aqm_a_config  = {2'b00, 30'($urandom)};
      aqm_a_random  = 16'($urandom);
      mark = mark_ref(aqm_a_queue, longint'(aqm_a_bytes), aqm_a_inverse, longint'(aqm_a_base), aqm_a_config, longint'(aqm_a_random));
      @(negedge clk);
      aqm_a_load = 1'b0;
      #1;
      if (aqm_b_mark !== mark) begin
        errors++;
        if (errors < 10) $display("aqm: queue %b bytes %0d inverse %h base %0d config %h r %0d: got %b want %b",
          aqm_a_queue, aqm_a_bytes, aqm_a_inverse, aqm_a_base, aqm_a_config, aqm_a_random, aqm_b_mark, mark);
      end
    end
    $display("aqm: %0d trials", TRIALS);
  endtask

  // PI update
  task automatic check_pi();
    logic [31:0] state;
    for (int n = 0; n < TRIALS; n++) begin
      @(negedge clk);
      pi_a_load    = 1'b1;
      pi_a_bytes   = 22'($urandom_range(0, 1 << $urandom_range(1, 22)));
      pi_a_inverse = random_float();
      pi_a_state   = $urandom;
      pi_a_config  = {2'b00, 30'($urandom)};
      state = pi_ref(longint'(pi_a_bytes), pi_a_inverse, pi_a_state, pi_a_config);
      @(negedge clk);
      pi_a_load = 1'b0;
      #1;
      if (pi_b_state !== state) begin
        errors++;
        if (errors < 10) $display("pi: bytes %0d inverse %h state %h config %h: got %h want %h",
          pi_a_bytes, pi_a_inverse, pi_a_state, pi_a_config, pi_b_state, state);
      end
    end
    $display("pi: %0d trials", TRIALS);
  endtask

  // LFSR from 1 in the first cycle after reset, and the visit pointer
  task automatic check_prng();
    logic [31:0] expect_state;
    expect_state = 32'd1;
    for (int n = 0; n < 100000; n++) begin
      if (prng_state !== expect_state) begin
        errors++;
        if (errors < 10) $display("prng: cycle %0d got %h want %h", n, prng_state, expect_state);
      end
      expect_state = (expect_state >> 1) ^ (expect_state[0] ? 32'h8020_0003 : 32'd0);
      @(negedge clk);
    end
    $display("prng: 100000 cycles, state %h", prng_state);
  endtask

  task automatic check_pointer();
    pi_advance = 1'b1;
    for (int n = 0; n < 1030; n++) @(negedge clk);
    pi_advance = 1'b0;
    if (pi_pointer !== 10'd6) begin
      errors++;
      $display("pi pointer: got %0d want 6", pi_pointer);
    end
  endtask

  initial begin
    bkt_a_load = 1'b0;
    bkt_b_load = 1'b0;
    drr_a_load = 1'b0;
    aqm_a_load = 1'b0;
    pi_a_load  = 1'b0;
    pi_advance = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fork
      check_prng();
      check_pointer();
    join
    check_bucket();
    check_drr();
    check_aqm();
    check_pi();
    if (errors == 0) begin
      $display("PASS fsp_arith_tb");
    end else begin
      $display("FAIL fsp_arith_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
