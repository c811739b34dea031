// Deficit round robin between the two queues of the popped flow.
// Stage A brings the turn up to date from the backlog and deficits read for the
// decision; stage B, one cycle later, debits the granted length and forms the
// u_dfc word. A decision that grants nothing leaves the stored word as it was.
module shp_drr (
  input  logic        clk,
  input  logic        test_en,

  input  logic        a_load,
  input  logic [1:0]  a_backlog,
  input  logic [31:0] a_word,
  input  logic [3:0]  a_quantum_c,
  input  logic [3:0]  a_quantum_l,
  output logic        a_turn,

  input  logic        b_grant,
  input  logic [13:0] b_len,
  output logic [31:0] b_word
);

  localparam logic signed [15:0] DC_MAX = 16'sd16383;
  localparam logic signed [15:0] DC_MIN = -16'sd16384;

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
  logic signed [15:0] dc_turn_topped;
  logic signed [15:0] dc_other_topped;
  logic signed [14:0] dc_turn_kept;
  logic signed [14:0] dc_turn_next;
  logic signed [14:0] dc_other_next;

  assign backlog_turn    = turn ? a_backlog[1] : a_backlog[0];
  assign backlog_other   = turn ? a_backlog[0] : a_backlog[1];
  assign dc_turn         = turn ? dc_l : dc_c;
  assign dc_other        = turn ? dc_c : dc_l;
  assign quantum_turn    = turn ? quantum_l : quantum_c;
  assign quantum_other   = turn ? quantum_c : quantum_l;
  assign move            = !backlog_turn || dc_turn <= 0;
  assign dc_turn_kept    = backlog_turn ? dc_turn : 15'sd0;
  assign dc_turn_topped  = dc_turn_kept + $signed({3'b000, quantum_turn});
  assign dc_other_topped = dc_other + $signed({3'b000, quantum_other});

  always_comb begin
    a_turn        = turn;
    dc_turn_next  = dc_turn;
    dc_other_next = dc_other;
    if (move) begin
      dc_turn_next = dc_turn_kept;
      if (backlog_other) begin
        a_turn        = !turn;
        dc_other_next = (dc_other_topped > DC_MAX) ? DC_MAX[14:0] : dc_other_topped[14:0];
      end else begin
        dc_turn_next = (dc_turn_topped > DC_MAX) ? DC_MAX[14:0] : dc_turn_topped[14:0];
      end
    end
  end

  // stage registers
  logic               gclk;
  logic               b_turn;
  logic signed [14:0] b_dc_c;
  logic signed [14:0] b_dc_l;

  shp_icg u_icg (
    .clk     (clk),
    .en      (a_load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    b_turn <= a_turn;
    b_dc_c <= turn ? dc_other_next : dc_turn_next;
    b_dc_l <= turn ? dc_turn_next : dc_other_next;
  end

  // debit of the granted queue
  logic signed [14:0] b_dc_served;
  logic signed [15:0] b_dc_debited;
  logic signed [14:0] b_dc_left;
  logic signed [14:0] b_dc_c_next;
  logic signed [14:0] b_dc_l_next;

  assign b_dc_served  = b_turn ? b_dc_l : b_dc_c;
  assign b_dc_debited = b_dc_served - $signed({2'b00, b_len});
  assign b_dc_left    = (b_dc_debited < DC_MIN) ? DC_MIN[14:0] : b_dc_debited[14:0];
  assign b_dc_c_next  = (b_grant && !b_turn) ? b_dc_left : b_dc_c;
  assign b_dc_l_next  = (b_grant && b_turn) ? b_dc_left : b_dc_l;
  assign b_word       = {1'b0, b_turn, b_dc_l_next, b_dc_c_next};

endmodule
