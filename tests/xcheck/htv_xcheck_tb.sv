// Four-state check that no control output is unknown once reset has acted
`timescale 1ns/1ps
module htv_xcheck_tb;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n;
  reg          ring_rst_n;
  reg          s_axis_tvalid;
  reg  [127:0] s_axis_tdata;
  reg          s_axis_tlast;
  reg  [40:0]  s_axis_tuser;
  reg          verdict_ready;
  reg          preq_ready;
  reg          pret_valid;
  reg  [2:0]   pret_buf;
  reg  [7:0]   pret_beat;
  reg  [127:0] pret_data;
  reg          ring_in_valid;
  reg  [31:0]  ring_in_data;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;
  wire         s_axis_tready;
  wire         verdict_valid;
  wire [7:0]   verdict_tag;
  wire         verdict_pass;
  wire         preq_valid;
  wire [2:0]   preq_buf;
  wire [31:0]  preq_page;
  wire         pret_ready;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  linnet_htv dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
    .verdict_valid(verdict_valid), .verdict_ready(verdict_ready), .verdict_tag(verdict_tag),
    .verdict_pass(verdict_pass),
    .preq_valid(preq_valid), .preq_ready(preq_ready), .preq_buf(preq_buf), .preq_page(preq_page),
    .pret_valid(pret_valid), .pret_ready(pret_ready), .pret_buf(pret_buf), .pret_beat(pret_beat),
    .pret_data(pret_data),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #3.1;
    forever #10 ring_clk = ~ring_clk;
  end

  integer errors = 0;
  integer verdicts = 0;
  integer ring_words = 0;
  reg     checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (^{s_axis_tready, verdict_valid, preq_valid, pret_ready} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("unknown at %0d ns: s_axis_tready %b verdict_valid %b preq_valid %b pret_ready %b", $time,
                   s_axis_tready, verdict_valid, preq_valid, pret_ready);
        end
      end
      if (verdict_valid === 1'b1 && verdict_ready && ^{verdict_tag, verdict_pass} === 1'bx) begin
        errors = errors + 1;
        $display("unknown verdict at %0d ns: tag %h pass %b", $time, verdict_tag, verdict_pass);
      end
      if (verdict_valid === 1'b1 && verdict_ready) begin
        verdicts = verdicts + 1;
      end
      if (preq_valid === 1'b1 && ^{preq_buf, preq_page} === 1'bx) begin
        errors = errors + 1;
        $display("unknown page request at %0d ns", $time);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("unknown at %0d ns: ring_out_valid %b", $time, ring_out_valid);
        end
      end
      if (ring_out_valid === 1'b1) begin
        ring_words = ring_words + 1;
        if (^ring_out_data === 1'bx) begin
          errors = errors + 1;
          $display("unknown ring word at %0d ns: %h", $time, ring_out_data);
        end
      end
    end
  end

  task ring_word(input [31:0] word);
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= word;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
  endtask

  // With +no_reset the resets are never asserted. The check must then fail,
  // which shows that it can see an unknown output at all.
  reg skip_reset;

  initial begin
    skip_reset = $test$plusargs("no_reset");
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 128'h0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 41'h0;
    verdict_ready = 1'b1;
    preq_ready = 1'b1;
    pret_valid = 1'b0;
    pret_buf = 3'h0;
    pret_beat = 8'h0;
    pret_data = 128'h0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;

    // the reset synchronizers gate the ports as soon as the resets are low
    #25;
    checking = 1'b1;
    #175;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200;

    // ring reads of STATUS and a counter
    ring_word({2'd2, 6'd0, 8'h00, 16'h0001});
    ring_word(32'h0);
    ring_word({2'd2, 6'd0, 8'h00, 16'h0020});
    ring_word(32'h0);

    // a one-beat block, failed while the engine is disabled, and a stray page beat
    @(posedge clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tlast <= 1'b1;
    s_axis_tuser <= {1'b1, 8'h5a, 32'd7};
    s_axis_tdata <= {4{32'h01234567}};
    pret_valid <= 1'b1;
    pret_buf <= 3'd2;
    pret_beat <= 8'd9;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) @(posedge clk);
    s_axis_tvalid <= 1'b0;
    while (pret_ready !== 1'b1) @(posedge clk);
    @(posedge clk);
    pret_valid <= 1'b0;
    #1000;

    if (!skip_reset && (verdicts != 1 || ring_words != 4)) begin
      errors = errors + 1;
      $display("saw %0d verdicts and %0d ring words, expected 1 and 4", verdicts, ring_words);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown or missing outputs", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL timeout");
    $finish;
  end

endmodule
