// Deficit round robin between the two queues of the popped flow.
// Stage A keeps the turn while its queue is backlogged with a deficit above 0, and
// otherwise finds the queue that gets above 0 first when rounds of quanta are added
// in turn: a queue that owes x units of 256 bytes with a quantum of m + 1 units is
// above 0 after x / (m + 1) + 1 rounds. Stage B, one cycle later, forms both deficits
// after those rounds, debits the granted length, clears the deficit of a queue that
// the grant empties and forms the u_dfc word. Only the turn's queue can be above 0,
// and a queue without backlog is at 0.
module shp_drr (
  input  logic        clk,
  input  logic        test_en,

  input  logic        a_load,
  input  logic [1:0]  a_backlog,
  input  logic [31:0] a_word,
  input  logic [3:0]  a_quantum_c,
  input  logic [3:0]  a_quantum_l,
  output logic        a_turn,
  output logic        a_offered,

  input  logic        b_grant,
  input  logic [13:0] b_len,
  input  logic        b_emptied,
  output logic        b_write,
  output logic [31:0] b_word
);

  logic signed [14:0] dc_c;
  logic signed [14:0] dc_l;
  logic               turn;
  logic [4:0]         units_c;
  logic [4:0]         units_l;

  assign dc_c    = a_word[14:0];
  assign dc_l    = a_word[29:15];
  assign turn    = a_word[30];
  assign units_c = {1'b0, a_quantum_c} + 5'd1;
  assign units_l = {1'b0, a_quantum_l} + 5'd1;

  // Debt of each queue in units of 256 bytes and the bytes below, for a deficit of 0 or
  // less: with dc = 256 h + l, the debt -dc is 256 (~h + (l == 0)) + (-l mod 256).
  logic [5:0] owed_c;
  logic [5:0] owed_l;
  logic [7:0] part_c;
  logic [7:0] part_l;

  assign owed_c = ~dc_c[13:8] + {5'd0, dc_c[7:0] == 8'd0};
  assign owed_l = ~dc_l[13:8] + {5'd0, dc_l[7:0] == 8'd0};
  assign part_c = -dc_c[7:0];
  assign part_l = -dc_l[7:0];

  // rounds before each queue is above 0, less one, and the units left over
  logic [5:0] rounds_c;
  logic [5:0] rounds_l;
  logic [3:0] rest_c;
  logic [3:0] rest_l;

  function automatic logic [9:0] divide(input logic [5:0] owed, input logic [4:0] units);
    logic [5:0] quotient;
    logic [5:0] rest;
    logic [6:0] trial;
    rest = '0;
    for (int i = 5; i >= 0; i--) begin
      trial = {rest, owed[i]} - {2'b00, units};
      if (!trial[6]) begin
        rest        = trial[5:0];
        quotient[i] = 1'b1;
      end else begin
        rest        = {rest[4:0], owed[i]};
        quotient[i] = 1'b0;
      end
    end
    return {rest[3:0], quotient};
  endfunction

  assign {rest_c, rounds_c} = divide(owed_c, units_c);
  assign {rest_l, rounds_l} = divide(owed_l, units_l);

  // turn
  logic backlog_turn;
  logic dc_turn_above;
  logic keep;
  logic both;
  logic win_l;

  assign backlog_turn  = turn ? a_backlog[1] : a_backlog[0];
  assign dc_turn_above = turn ? (dc_l > 0) : (dc_c > 0);
  assign keep          = backlog_turn && dc_turn_above;
  assign both          = a_backlog[0] && a_backlog[1];

  always_comb begin
    if (both) begin
      win_l = turn ? (rounds_l < rounds_c) : (rounds_l <= rounds_c);
    end else begin
      win_l = a_backlog[1];
    end
  end

  assign a_turn    = keep ? turn : win_l;
  assign a_offered = a_backlog[0] || a_backlog[1];

  // stage registers
  logic               gclk;
  logic               b_turn;
  logic               b_keep;
  logic               b_both;
  logic               b_win_is_turn;
  logic signed [14:0] b_dc_c;
  logic signed [14:0] b_dc_l;
  logic [4:0]         b_win_units;
  logic [3:0]         b_win_rest;
  logic [7:0]         b_win_part;
  logic [5:0]         b_win_rounds;
  logic [5:0]         b_lose_owed;
  logic [7:0]         b_lose_part;
  logic [4:0]         b_lose_units;

  shp_icg u_icg (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    b_turn        <= a_turn;
    b_keep        <= keep;
    b_both        <= both;
    b_win_is_turn <= win_l == turn;
    b_dc_c        <= dc_c;
    b_dc_l        <= dc_l;
    b_win_units   <= win_l ? units_l : units_c;
    b_win_rest    <= win_l ? rest_l : rest_c;
    b_win_part    <= win_l ? part_l : part_c;
    b_win_rounds  <= win_l ? rounds_l : rounds_c;
    b_lose_owed   <= win_l ? owed_c : owed_l;
    b_lose_part   <= win_l ? part_c : part_l;
    b_lose_units  <= win_l ? units_c : units_l;
  end

  // The winner ends above 0 by its quantum less what it owed past whole rounds.
  logic signed [14:0] b_win_dc;

  assign b_win_dc = $signed({2'b00, b_win_units - {1'b0, b_win_rest}, 8'd0}) - $signed({7'd0, b_win_part});

  // The loser takes as many rounds as it had before the winner's last one, which
  // never brings it above 0, so its units stay within the 6 bits that it owed.
  logic [5:0]         b_lose_rounds;
  logic [5:0]         b_lose_added;
  logic [5:0]         b_lose_left;
  logic signed [14:0] b_lose_dc;

  assign b_lose_rounds = b_win_rounds + {5'd0, b_win_is_turn};
  assign b_lose_added  = 6'(b_lose_rounds * b_lose_units);
  assign b_lose_left   = b_lose_owed - b_lose_added;
  assign b_lose_dc     = -$signed({1'b0, b_lose_left, b_lose_part});

  // deficits after the rounds
  logic signed [14:0] b_round_c;
  logic signed [14:0] b_round_l;

  always_comb begin
    b_round_c = b_dc_c;
    b_round_l = b_dc_l;
    if (!b_keep) begin
      if (b_turn) begin
        b_round_l = b_win_dc;
        b_round_c = b_both ? b_lose_dc : b_dc_c;
      end else begin
        b_round_c = b_win_dc;
        b_round_l = b_both ? b_lose_dc : b_dc_l;
      end
    end
  end

  // debit of the granted queue, cleared when the grant empties it
  logic signed [14:0] b_dc_left;
  logic signed [14:0] b_dc_granted;
  logic signed [14:0] b_dc_c_next;
  logic signed [14:0] b_dc_l_next;

  assign b_dc_left    = (b_turn ? b_round_l : b_round_c) - $signed({1'b0, b_len});
  assign b_dc_granted = b_emptied ? 15'sd0 : b_dc_left;
  assign b_dc_c_next  = (b_grant && !b_turn) ? b_dc_granted : b_round_c;
  assign b_dc_l_next  = (b_grant && b_turn) ? b_dc_granted : b_round_l;
  assign b_write      = b_grant || !b_keep;
  assign b_word       = {1'b0, b_turn, b_dc_l_next, b_dc_c_next};

endmodule
