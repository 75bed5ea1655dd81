// Unit test of the lane FIFO
module htv_lane_fifo_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        write = 1'b0;
  logic [63:0] write_data = '0;
  logic [7:0]  space;
  logic        read = 1'b0;
  logic [63:0] read_data;
  logic [7:0]  count;
  logic        flush = 1'b0;
  int          errors = 0;

  htv_lane_fifo dut (.*);

  always #0.625 clk = ~clk;

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic logic [63:0] pattern(int index);
    return {32'(index) ^ 32'hA5A5_0000, 32'(index) * 32'd7919};
  endfunction

  task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // inputs change and outputs are checked on the falling edge
  task automatic push(int index);
    write = 1'b1;
    write_data = pattern(index);
    @(negedge clk);
    write = 1'b0;
  endtask

  // read one word and check it two cycles later
  task automatic pop(int index);
    read = 1'b1;
    @(negedge clk);
    read = 1'b0;
    @(negedge clk);
    check($sformatf("word %0d", index), read_data, pattern(index));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check("space after reset", 64'(space), 64'd128);

    // fill completely, then drain
    for (int index = 0; index < 128; index++) begin
      push(index);
    end
    check("count when full", 64'(count), 64'd128);
    check("space when full", 64'(space), 64'd0);
    for (int index = 0; index < 128; index++) begin
      pop(index);
    end
    check("count when empty", 64'(count), 64'd0);

    // back-to-back reads while writing, latency exactly 2
    for (int index = 0; index < 8; index++) begin
      push(200 + index);
    end
    fork
      begin
        for (int index = 0; index < 8; index++) begin
          read = 1'b1;
          write = 1'b1;
          write_data = pattern(300 + index);
          @(negedge clk);
        end
        read = 1'b0;
        write = 1'b0;
      end
      begin
        @(negedge clk);
        for (int index = 0; index < 8; index++) begin
          @(negedge clk);
          check($sformatf("streamed word %0d", index), read_data, pattern(200 + index));
        end
      end
    join
    check("count after streaming", 64'(count), 64'd8);

    // flush drops every word held
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    check("count after flush", 64'(count), 64'd0);
    check("space after flush", 64'(space), 64'd128);
    push(400);
    pop(400);

    // test mode blocks the macro write
    push(500);
    pop(500);
    test_mode = 1'b1;
    push(501);
    test_mode = 1'b0;
    read = 1'b1;
    @(negedge clk);
    read = 1'b0;
    @(negedge clk);
    if (read_data === pattern(501)) begin
      $display("ERROR write taken in test mode");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
