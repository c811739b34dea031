// Rotated find-first over the slot vector in two levels of 16, from a start slot onward
module shp_wheel_ffs #(
  parameter  int NS = 256,
  localparam int AW = $clog2(NS),
  localparam int NG = NS / 16
) (
  input  logic [NS-1:0]       vec,
  input  logic [AW-1:0]       start,
  output logic                found,
  output logic [NG-1:0]       group,
  output logic [NS-1:0]       member,
  output logic [AW-1:0]       index
);

  function automatic logic [15:0] lowest16(logic [15:0] v);
    logic [15:0] r;
    logic        seen;
    seen = 1'b0;
    for (int b = 0; b < 16; b++) begin
      r[b] = v[b] & ~seen;
      seen = seen | v[b];
    end
    return r;
  endfunction

  function automatic logic [NG-1:0] lowest_group(logic [NG-1:0] v);
    logic [NG-1:0] r;
    logic          seen;
    seen = 1'b0;
    for (int g = 0; g < NG; g++) begin
      r[g] = v[g] & ~seen;
      seen = seen | v[g];
    end
    return r;
  endfunction

  logic [AW-5:0]          start_group;
  logic [3:0]             start_bit;
  logic [15:0]            from_start;
  logic [15:0]            upper [NG];
  logic [15:0]            lower [NG];
  logic [15:0]            first [NG];
  logic [NG-1:0]          any_upper;
  logic [NG-1:0]          any_lower;
  logic [NG-1:0]          group_upper;
  logic [NG-1:0]          group_lower;
  logic                   use_upper;
  logic [15:0]            chosen;

  assign start_group = start[AW-1:4];
  assign start_bit = start[3:0];

  // thermometer of the start bit inside its group
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      from_start[b] = (4'(b) >= start_bit);
    end
  end

  // split at the start slot: upper part first, then the wrapped part
  always_comb begin
    for (int g = 0; g < NG; g++) begin
      if (g > int'(start_group)) begin
        upper[g] = vec[16*g +: 16];
        lower[g] = '0;
      end else if (g == int'(start_group)) begin
        upper[g] = vec[16*g +: 16] & from_start;
        lower[g] = vec[16*g +: 16] & ~from_start;
      end else begin
        upper[g] = '0;
        lower[g] = vec[16*g +: 16];
      end
      any_upper[g] = |upper[g];
      any_lower[g] = |lower[g];
      first[g] = any_upper[g] ? lowest16(upper[g]) : lowest16(lower[g]);
      member[16*g +: 16] = first[g];
    end
  end

  assign group_upper = lowest_group(any_upper);
  assign group_lower = lowest_group(any_lower);
  assign use_upper = |any_upper;
  assign found = use_upper | (|any_lower);
  assign group = use_upper ? group_upper : group_lower;

  // slot number of the winner
  always_comb begin
    chosen = '0;
    index = '0;
    for (int g = 0; g < NG; g++) begin
      if (group[g]) begin
        chosen = chosen | first[g];
      end
      if (group[g]) begin
        index[AW-1:4] = index[AW-1:4] | (AW-4)'(g);
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (chosen[b]) begin
        index[3:0] = index[3:0] | 4'(b);
      end
    end
  end

endmodule
