// Deficit round robin between the two queues of the popped flow.
// Stage A brings the turn up to date from the backlog and deficits read for the
// decision and tells whether the turn's queue is offered; stage B, one cycle
// later, debits the granted length and forms the u_dfc word. The word is written
// back after a grant, or when stage A changed it. Deficits stay within -16,383
// and 4,096, since a quantum is only added to a deficit of 0 or less.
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
  output logic        b_write,
  output logic [31:0] b_word
);

  logic signed [14:0] dc_c;
  logic signed [14:0] dc_l;
  logic               turn;
  logic [12:0]        quantum_c;
  logic [12:0]        quantum_l;

  assign dc_c      = a_word[14:0];
  assign dc_l      = a_word[29:15];
  assign turn      = a_word[30];
  assign quantum_c = {a_quantum_c + 5'd1, 8'd0};
  assign quantum_l = {a_quantum_l + 5'd1, 8'd0};

  // turn update
  logic               backlog_turn;
  logic               backlog_other;
  logic signed [14:0] dc_turn;
  logic signed [14:0] dc_other;
  logic [12:0]        quantum_turn;
  logic [12:0]        quantum_other;
  logic               move;
  logic signed [14:0] dc_turn_kept;
  logic signed [14:0] dc_turn_next;
  logic signed [14:0] dc_other_next;
  logic signed [14:0] dc_served;

  assign backlog_turn  = turn ? a_backlog[1] : a_backlog[0];
  assign backlog_other = turn ? a_backlog[0] : a_backlog[1];
  assign dc_turn       = turn ? dc_l : dc_c;
  assign dc_other      = turn ? dc_c : dc_l;
  assign quantum_turn  = turn ? quantum_l : quantum_c;
  assign quantum_other = turn ? quantum_c : quantum_l;
  assign move          = !backlog_turn || dc_turn <= 0;
  assign dc_turn_kept  = backlog_turn ? dc_turn : 15'sd0;

  always_comb begin
    a_turn        = turn;
    dc_turn_next  = dc_turn;
    dc_other_next = dc_other;
    if (move) begin
      dc_turn_next = dc_turn_kept;
      if (backlog_other) begin
        a_turn        = !turn;
        dc_other_next = dc_other + $signed({2'b00, quantum_other});
      end else begin
        dc_turn_next = dc_turn_kept + $signed({2'b00, quantum_turn});
      end
    end
  end

  assign dc_served = (a_turn == turn) ? dc_turn_next : dc_other_next;
  assign a_offered = dc_served > 0;

  // stage registers
  logic               gclk;
  logic               b_turn;
  logic               b_moved;
  logic signed [14:0] b_dc_c;
  logic signed [14:0] b_dc_l;

  shp_icg u_icg (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    b_turn  <= a_turn;
    b_moved <= move;
    b_dc_c  <= turn ? dc_other_next : dc_turn_next;
    b_dc_l  <= turn ? dc_turn_next : dc_other_next;
  end

  // debit of the granted queue
  logic signed [14:0] b_dc_left;
  logic signed [14:0] b_dc_c_next;
  logic signed [14:0] b_dc_l_next;

  assign b_dc_left   = (b_turn ? b_dc_l : b_dc_c) - $signed({1'b0, b_len});
  assign b_dc_c_next = (b_grant && !b_turn) ? b_dc_left : b_dc_c;
  assign b_dc_l_next = (b_grant && b_turn) ? b_dc_left : b_dc_l;
  assign b_write     = b_grant || b_moved;
  assign b_word      = {1'b0, b_turn, b_dc_l_next, b_dc_c_next};

endmodule
