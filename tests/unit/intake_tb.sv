// Return FIFO and descriptor register against a queue model, with bursts that overflow the FIFO
`timescale 1ns/1ps
module intake_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hl_valid = 1'b0;
  logic [31:0] hl_data = '0;
  logic        accept = 1'b0;
  logic        ret_valid;
  logic [9:0]  ret_flow;
  logic        ret_queue;
  logic [13:0] ret_len;
  logic        ret_ecn_capable;
  logic        ret_empty;
  logic        ret_pop = 1'b0;
  logic        ret_overflow;
  logic        enq_valid = 1'b0;
  logic [47:0] enq_data = '0;
  logic        enq_ready = 1'b0;
  logic        desc_valid;
  logic [9:0]  desc_flow;
  logic        desc_queue;
  logic [13:0] desc_len;
  logic        desc_ecn_capable;

  shp_hl u_hl (.*);
  shp_enq u_enq (.*);

  always #4.715 clk = ~clk;

  // Model
  logic [26:0] fifo [$];
  logic        staged_valid;
  logic [26:0] staged;
  logic        overflow_expected;
  logic        desc_expected;
  logic [25:0] desc_fields;
  int          errors = 0;
  int          cycle = 0;
  int          overflows = 0;
  int          popped = 0;
  int          descriptors = 0;

  function automatic logic [26:0] pack(input logic [31:0] data);
    return {data[27], |data[26:25], data[24:11], data[10], data[9:0]};
  endfunction

  task automatic expect_eq(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) $display("FAIL cycle %0d: %s is %h, expected %h", cycle, name, got, want);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo.delete();
      staged_valid = 1'b0;
      desc_expected = 1'b0;
    end else begin
      if (ret_pop && fifo.size() != 0) begin
        void'(fifo.pop_front());
        popped++;
      end
      overflow_expected = 1'b0;
      if (staged_valid) begin
        if (fifo.size() + ((ret_pop && fifo.size() != 0) ? 1 : 0) == 16) overflows++;
        else fifo.push_back(staged);
      end
      staged_valid = hl_valid & accept;
      staged = pack(hl_data);
      desc_expected = enq_valid & enq_ready;
      if (desc_expected) begin
        desc_fields = {|enq_data[26:25], enq_data[24:11], enq_data[10], enq_data[9:0]};
        descriptors++;
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < 30000; cycle++) begin
      @(negedge clk);

      expect_eq("ret_valid", 32'(ret_valid), 32'(fifo.size() != 0));
      if (fifo.size() != 0) begin
        expect_eq("ret entry", 32'({ret_empty, ret_ecn_capable, ret_len, ret_queue, ret_flow}), 32'(fifo[0]));
      end
      expect_eq("ret_overflow", 32'(ret_overflow), 32'(staged_valid && fifo.size() == 16));
      expect_eq("desc_valid", 32'(desc_valid), 32'(desc_expected));
      if (desc_expected) begin
        expect_eq("desc fields", 32'({desc_ecn_capable, desc_len, desc_queue, desc_flow}), 32'(desc_fields));
      end

      // Bursts of returns every cycle against pops every other cycle, so the FIFO fills
      accept = (cycle % 3000) > 200;
      hl_valid = ((cycle / 64) % 2 == 0) ? 1'b1 : ($urandom_range(0, 3) == 0);
      hl_data = $urandom;
      ret_pop = (cycle % 2 == 0) && ($urandom_range(0, 4) != 0);
      enq_ready = (cycle % 2 == 0) && ($urandom_range(0, 7) != 0);
      enq_valid = $urandom_range(0, 1);
      enq_data = {$urandom, $urandom};

      if (cycle % 9001 == 9000) begin
        rst_n = 1'b0;
        @(negedge clk);
        fifo.delete();
        staged_valid = 1'b0;
        desc_expected = 1'b0;
        rst_n = 1'b1;
      end
    end

    $display("intake_tb: %0d returns popped, %0d dropped at a full FIFO, %0d descriptors", popped, overflows, descriptors);
    if (errors == 0 && overflows > 100 && popped > 1000 && descriptors > 1000) $display("UNIT PASS intake_tb");
    else $display("UNIT FAIL intake_tb: %0d errors", errors);
    $finish;
  end

endmodule
