// Shift test of every scan chain of a linnet_htv netlist
`timescale 1ns/1ps
module htv_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN0 = 14;
  localparam int PATTERN_MARGIN = 64;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode, every functional input held low
  linnet_htv dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tdata(128'b0), .s_axis_tlast(1'b0),
    .s_axis_tuser(41'b0),
    .verdict_valid(), .verdict_ready(1'b0), .verdict_tag(), .verdict_pass(),
    .preq_valid(), .preq_ready(1'b0), .preq_buf(), .preq_page(),
    .pret_valid(1'b0), .pret_ready(), .pret_buf(3'b0), .pret_beat(8'b0), .pret_data(128'b0),
    .ring_in_valid(1'b0), .ring_in_data(32'b0), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int scan_flops;
  int expected_length [CHAINS];
  int length [CHAINS];
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] sent [];
  int errors [CHAINS];
  int failures = 0;

  // Drive one shift cycle at the falling edge and return scan_out before the rising edge.
  // With L flops in a chain, the bit sent in cycle k is seen in cycle k + L, inverted when L is odd.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    #1;
    seen = scan_out;
  endtask

  // bit of chain c sent in cycle k of the pattern, zero outside it
  function automatic logic sent_bit(int c, int k);
    if (k < 0 || k >= sent.size()) begin
      return 1'b0;
    end
    return sent[k][c];
  endfunction

  // flop count and expected lengths, -1 where unknown
  function automatic bit read_expected();
    string expected_file;
    int file;
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("no +expected file given");
      return 1'b0;
    end
    file = $fopen(expected_file, "r");
    if (file == 0 || $fscanf(file, "%d", scan_flops) != 1 || scan_flops < 1) begin
      $display("cannot read the scan flop count from %s", expected_file);
      return 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d", expected_length[c]) != 1) begin
        $display("cannot read the length of chain %0d from %s", c, expected_file);
        return 1'b0;
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic shift_test();
    int longest;
    int total;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] found;

    // flush, long enough for a chain holding every scan flop
    for (int k = 0; k <= scan_flops; k++) begin
      shift('0, seen);
    end
    flushed = seen;

    // marker
    found = '0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    for (int k = 0; k <= scan_flops && found != '1; k++) begin
      shift(k == 0 ? '1 : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (!found[c] && seen[c] !== flushed[c]) begin
          found[c] = 1'b1;
          length[c] = k;
        end
      end
    end

    // random pattern longer than the longest chain
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    sent = new[longest + PATTERN_MARGIN];
    foreach (sent[k]) begin
      sent[k] = CHAINS'($urandom);
    end
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
    end
    for (int k = 0; k < sent.size() + longest; k++) begin
      shift(k < sent.size() ? sent[k] : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] >= 0 && seen[c] !== (sent_bit(c, k - length[c]) ^ length[c][0])) begin
          errors[c]++;
        end
      end
    end

    // one line per chain
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = "ok";
      if (length[c] < 0) begin
        verdict = "FAIL, no marker at scan_out";
      end else if (errors[c] > 0) begin
        verdict = $sformatf("FAIL, %0d of %0d bits wrong", errors[c], sent.size() + longest);
      end else if (expected_length[c] >= 0 && length[c] != expected_length[c]) begin
        verdict = $sformatf("FAIL, chain file gives %0d", expected_length[c]);
      end
      if (verdict != "ok") begin
        failures++;
      end
      total += length[c];
      $display("chain %2d  %s  length %4d  %0d bits checked  %s", c, c < RING_CHAIN0 ? "clk     " : "ring_clk",
               length[c], sent.size() + longest, verdict);
    end

    if (total != scan_flops) begin
      $display("chain lengths add up to %0d, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end else begin
      $display("chain lengths add up to the %0d scan flops of the netlist", scan_flops);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
  endtask

  initial begin
    if (read_expected()) begin
      shift_test();
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
