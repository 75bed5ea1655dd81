// Unit test of the verdict queue at five data lanes
module htv_verdict_queue_tb;
  import htv_pkg::*;

  localparam int SOURCES = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_enable = 1'b1;

  logic [SOURCES-1:0]          verdict_request = '0;
  logic [SOURCES-1:0][7:0]     verdict_request_tag = '0;
  logic [SOURCES-1:0]          verdict_request_pass = '0;
  logic [SOURCES-1:0]          verdict_request_hit = '0;
  logic [SOURCES-1:0]          verdict_grant;
  logic                        verdict_valid;
  logic                        verdict_ready = 1'b1;
  logic [7:0]                  verdict_tag;
  logic                        verdict_pass;
  logic                        tag_release;
  logic [7:0]                  tag_release_tag;
  logic                        count_pass;
  logic                        count_fail;
  logic                        queue_idle;

  htv_verdict_queue #(.SOURCES(SOURCES)) dut (.*);

  always #0.625 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  typedef struct packed {
    logic [7:0]  source;
    logic [7:0]  tag;
    logic        pass;
    logic        hit;
    logic [31:0] at;
  } request_t;

  request_t pending[$];
  int       granted_at [256];
  logic [7:0] port_tags[$];
  int       port_cycles[$];
  int       released[$];
  int       passes = 0;
  int       fails = 0;
  logic     dropped_request [SOURCES];

  task automatic request(int source, logic [7:0] tag, logic pass, logic hit, int at);
    request_t item;
    item.source = 8'(source);
    item.tag = tag;
    item.pass = pass;
    item.hit = hit;
    item.at = 32'(at);
    pending.push_back(item);
  endtask

  // requests change on the falling edge and grants are read just before the rising edge
  always @(negedge clk) begin
    cycle++;
    for (int source = 0; source < SOURCES; source++) begin
      int first;
      first = -1;
      foreach (pending[index]) begin
        if (first < 0 && int'(pending[index].source) == source) begin
          first = index;
        end
      end
      if (dropped_request[source] && first >= 0) begin
        pending.delete(first);
        dropped_request[source] = 1'b0;
        first = -1;
        foreach (pending[index]) begin
          if (first < 0 && int'(pending[index].source) == source) begin
            first = index;
          end
        end
      end
      if (first >= 0 && int'(pending[first].at) <= cycle) begin
        verdict_request[source] = 1'b1;
        verdict_request_tag[source] = pending[first].tag;
        verdict_request_pass[source] = pending[first].pass;
        verdict_request_hit[source] = pending[first].hit;
      end else begin
        verdict_request[source] = 1'b0;
      end
    end
    if (tag_release) begin
      released.push_back(int'(tag_release_tag));
    end
    passes += int'(count_pass);
    fails += int'(count_fail);
    #0.3;
    for (int source = 0; source < SOURCES; source++) begin
      if (verdict_grant[source]) begin
        if (!verdict_request[source]) begin
          fail($sformatf("grant without request at %0d", source));
        end
        granted_at[verdict_request_tag[source]] = cycle;
        dropped_request[source] = 1'b1;
      end
    end
    if (verdict_valid && verdict_ready) begin
      port_tags.push_back(verdict_tag);
      port_cycles.push_back(cycle);
    end
  end

  task automatic settle();
    int start = cycle;
    repeat (3) @(negedge clk);
    while (!queue_idle || verdict_request != 0) begin
      @(negedge clk);
      if (cycle - start > 500) begin
        fail("queue never idle");
        return;
      end
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_order(logic [7:0] tags[$]);
    if (port_tags.size() != tags.size()) begin
      fail($sformatf("%0d verdicts, expected %0d", port_tags.size(), tags.size()));
      return;
    end
    foreach (tags[index]) begin
      if (port_tags[index] !== tags[index]) begin
        fail($sformatf("verdict %0d has tag %0d, expected %0d", index, port_tags[index], tags[index]));
      end
    end
  endtask

  initial begin
    int start;
    logic [7:0] held_tag;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // one hit reaches the port in the cycle after its request
    start = cycle + 2;
    request(2, 8'd77, 1'b1, 1'b1, start);
    settle();
    expect_order('{8'd77});
    if (port_cycles[0] != start + 1) begin
      fail($sformatf("lone hit at the port %0d cycles after its request", port_cycles[0] - start));
    end

    // five hits and a distributor fail in one cycle; the fifth hit leaves four cycles after the first
    port_tags.delete();
    port_cycles.delete();
    start = cycle + 2;
    request(5, 8'd99, 1'b0, 1'b0, start);
    for (int source = 4; source >= 0; source--) begin
      request(source, 8'(10 + source), 1'b1, 1'b1, start);
    end
    settle();
    expect_order('{8'd10, 8'd11, 8'd12, 8'd13, 8'd14, 8'd99});
    if (port_cycles.size() == 6 && port_cycles[4] != start + 5) begin
      fail($sformatf("fifth hit at the port %0d cycles after its request", port_cycles[4] - start));
    end

    // hits go ahead of woken lanes, each group in lane order
    port_tags.delete();
    start = cycle + 2;
    request(0, 8'd20, 1'b0, 1'b0, start);
    request(1, 8'd21, 1'b1, 1'b1, start);
    request(2, 8'd22, 1'b1, 1'b0, start);
    request(4, 8'd24, 1'b0, 1'b1, start);
    settle();
    expect_order('{8'd21, 8'd24, 8'd20, 8'd22});

    // ready low: the port holds, the store fills to eight and the rest wait
    port_tags.delete();
    released.delete();
    passes = 0;
    fails = 0;
    verdict_ready = 1'b0;
    start = cycle + 2;
    for (int round = 0; round < 3; round++) begin
      for (int source = 0; source < SOURCES; source++) begin
        request(source, 8'(100 + 10 * round + source), 1'(source % 2), 1'b0, start + round);
      end
    end
    repeat (12) @(negedge clk);
    held_tag = verdict_tag;
    if (!verdict_valid || held_tag !== 8'd100) begin
      fail("port not holding the first verdict");
    end
    if (dut.count != 4'd8) begin
      fail($sformatf("store holds %0d", dut.count));
    end
    repeat (5) @(negedge clk);
    if (verdict_tag !== held_tag) begin
      fail("port changed without ready");
    end
    verdict_ready = 1'b1;
    settle();
    // under back pressure each cycle's winners go in source order, so check each source's own order
    if (port_tags.size() != 18) begin
      fail($sformatf("%0d verdicts after back pressure", port_tags.size()));
    end
    for (int source = 0; source < SOURCES; source++) begin
      int round;
      round = 0;
      foreach (port_tags[index]) begin
        if (int'(port_tags[index]) % 10 == source) begin
          if (int'(port_tags[index]) != 100 + 10 * round + source) begin
            fail($sformatf("source %0d out of order", source));
          end
          round++;
        end
      end
      if (round != 3) begin
        fail($sformatf("source %0d: %0d verdicts", source, round));
      end
    end
    if (released.size() != 18 || released[0] != 100 || released[17] != 125) begin
      fail($sformatf("%0d tag releases", released.size()));
    end
    if (passes != 9 || fails != 9) begin
      fail($sformatf("%0d passes and %0d fails counted", passes, fails));
    end

    // nothing is offered or taken while the port is disabled
    port_tags.delete();
    port_enable = 1'b0;
    request(3, 8'd200, 1'b1, 1'b1, cycle + 1);
    repeat (10) @(negedge clk);
    if (port_tags.size() != 0 || verdict_valid) begin
      fail("verdict offered while the port is disabled");
    end
    port_enable = 1'b1;
    settle();
    expect_order('{8'd200});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
