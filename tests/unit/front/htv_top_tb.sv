// Smoke test of the top: resets, port gating, ring access and the disabled rule
module htv_top_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic [40:0]  s_axis_tuser = '0;
  logic         verdict_valid;
  logic         verdict_ready = 1'b1;
  logic [7:0]   verdict_tag;
  logic         verdict_pass;
  logic         preq_valid;
  logic         preq_ready = 1'b1;
  logic [2:0]   preq_buf;
  logic [31:0]  preq_page;
  logic         pret_valid = 1'b0;
  logic         pret_ready;
  logic [2:0]   pret_buf = '0;
  logic [7:0]   pret_beat = '0;
  logic [127:0] pret_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  linnet_htv dut (.*);

  always #0.625 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  int errors = 0;

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // no port moves while its domain is in reset
  always @(negedge clk) begin
    if (!rst_n && (s_axis_tready || verdict_valid || preq_valid || pret_ready)) begin
      fail("core port active in reset");
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring output valid in reset");
    end
  end

  // ring access
  logic [31:0] received[$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
  end

  task automatic ring_read(int address, output logic [31:0] value, output logic [31:0] head_out);
    int start;
    start = received.size();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd2, 6'd0, 8'd0, 16'(address)};
    @(negedge ring_clk);
    ring_in_data = 32'hFFFF_FFFF;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (received.size() < start + 2) begin
      @(negedge ring_clk);
    end
    head_out = received[start];
    value = received[start + 1];
  endtask

  task automatic expect_register(int address, logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] head_out;
    ring_read(address, value, head_out);
    if (value !== expected || head_out[23] !== 1'b1 || head_out[22] !== 1'b0) begin
      fail($sformatf("register %h: %h header %h, expected %h", address, value, head_out, expected));
    end
  endtask

  // stream source
  task automatic send_block(logic [7:0] tag, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {tag, 120'(beat)};
      s_axis_tlast = beat == beats - 1;
      s_axis_tuser = {beat == 0, tag, 32'd3};
      forever begin
        logic taken;
        taken = s_axis_tready;
        @(negedge clk);
        if (taken) begin
          break;
        end
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    logic [7:0] seen_tag;

    // a beat waits at the port through reset
    s_axis_tvalid = 1'b1;
    s_axis_tuser = {1'b1, 8'h11, 32'd0};
    repeat (40) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    repeat (10) @(negedge ring_clk);

    expect_register('h04, 32'd4);
    expect_register('h01, 32'b10010);

    // disabled: a block is failed at once and its other beats dropped
    fork
      send_block(8'h42, 256);
      begin
        while (!verdict_valid) begin
          @(negedge clk);
        end
        seen_tag = verdict_tag;
        if (seen_tag !== 8'h42 || verdict_pass !== 1'b0) begin
          fail($sformatf("verdict %h pass %b", seen_tag, verdict_pass));
        end
      end
    join
    repeat (10) @(negedge ring_clk);
    expect_register('h21, 32'd1);
    expect_register('h22, 32'd255);

    // core reset in the middle of a burst
    fork
      send_block(8'h43, 40);
      begin
        repeat (30) @(negedge clk);
        #0.2;
        rst_n = 1'b0;
        #0.1;
        if (s_axis_tready) begin
          fail("tready high after rst_n fell");
        end
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    repeat (200) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    expect_register('h01, 32'b10010);
    expect_register('h22, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
