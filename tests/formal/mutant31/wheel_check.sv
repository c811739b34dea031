// Pops of shp_wheel as shp_fsp sees them, for the pop assumption of check.sv
module wheel_pop_phase_check (
  input logic clk
);

  logic       rst_n;
  logic       search_en;
  logic       pop_valid;

  // Inputs left open here become free inputs through setundef. NS and
  // REINSERT_TAIL are set when shp_wheel is read.
  shp_wheel u_wheel (
    .clk       (clk),
    .rst_n     (rst_n),
    .search_en (search_en),
    .pop_valid (pop_valid)
  );

  logic searched;

  always @(posedge clk) begin
    searched <= search_en;
  end

  // test_en is left free
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
    assert (!pop_valid || (rst_n && searched));
  end

endmodule
