// Unit test of the ring node with the configuration shadow and the counters
module htv_ring_node_tb;
  import htv_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst = 1'b1;
  logic ring_rst = 1'b1;
  logic ring_port_enable = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic                                 ring_enable;
  logic [255:0]                         ring_root;
  logic [255:0]                         ring_salt;
  logic [2:0]                           ring_levels;
  logic [31:0]                          ring_block_count;
  logic [MAX_LEVELS-1:0][31:0]          ring_level_base;
  logic                                 core_enable;
  logic                                 core_quiescent;
  logic                                 snapshot_request;
  logic                                 snapshot_acknowledge;
  logic [255:0]                         snapshot;

  logic                                 cfg_enable;
  logic                                 cfg_clear;
  logic [255:0]                         cfg_root;
  logic [255:0]                         cfg_salt;
  logic [2:0]                           cfg_levels;
  logic [31:0]                          cfg_block_count;
  logic [MAX_LEVELS-1:0][31:0]          cfg_level_base;
  logic                                 stream_idle = 1'b1;
  logic [7:0]                           events = '0;

  htv_ring_node #(.DATA_LANES(LANES)) u_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .port_enable(ring_port_enable),
    .scan_en(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_enable(ring_enable),
    .ring_root(ring_root),
    .ring_salt(ring_salt),
    .ring_levels(ring_levels),
    .ring_block_count(ring_block_count),
    .ring_level_base(ring_level_base),
    .core_enable(core_enable),
    .core_quiescent(core_quiescent),
    .core_reset(rst),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  htv_config_shadow u_shadow (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ring_enable(ring_enable),
    .ring_root(ring_root),
    .ring_salt(ring_salt),
    .ring_levels(ring_levels),
    .ring_block_count(ring_block_count),
    .ring_level_base(ring_level_base),
    .stream_idle(stream_idle),
    .lanes_idle(1'b1),
    .queue_idle(1'b1),
    .tracker_idle(1'b1),
    .cfg_enable(cfg_enable),
    .cfg_clear(cfg_clear),
    .cfg_root(cfg_root),
    .cfg_salt(cfg_salt),
    .cfg_levels(cfg_levels),
    .cfg_block_count(cfg_block_count),
    .cfg_level_base(cfg_level_base),
    .core_enable(core_enable),
    .core_quiescent(core_quiescent)
  );

  htv_counters u_counters (
    .clk(clk),
    .rst(rst),
    .count_pass(events[0]),
    .count_fail(events[1]),
    .count_stream_drop(events[2]),
    .count_return_drop(events[3]),
    .count_page_request(events[4]),
    .count_page_reject(events[5]),
    .count_hit(events[6]),
    .count_miss(events[7]),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  always #0.625 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  int errors = 0;
  int clears = 0;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  always @(negedge clk) begin
    clears += int'(cfg_clear);
  end

  // ring words change and are seen on the falling edge of ring_clk
  logic [32:0] send_queue[$];
  logic [31:0] received[$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
    if (send_queue.size() != 0) begin
      {ring_in_valid, ring_in_data} = send_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
    end
  end

  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;

  function automatic logic [31:0] header(logic [1:0] op, int hops, int address, logic done = 1'b0);
    return {op, 6'(hops), done, 7'd0, 16'(address)};
  endfunction

  task automatic frame(logic [31:0] head, logic [31:0] data, output logic [31:0] head_out, output logic [31:0] data_out,
                       input int gap = 0);
    int start;
    start = received.size();
    send_queue.push_back({1'b1, head});
    repeat (gap) send_queue.push_back(33'd0);
    send_queue.push_back({1'b1, data});
    while (received.size() < start + 2) begin
      @(negedge ring_clk);
    end
    head_out = received[start];
    data_out = received[start + 1];
  endtask

  // executed frame: returns the data word and checks the header flags
  task automatic access(logic [1:0] op, int address, logic [31:0] data, output logic [31:0] data_out,
                        input logic refused = 1'b0, input logic not_ready = 1'b0);
    logic [31:0] head_out;
    frame(header(op, 0, address), data, head_out, data_out);
    if (head_out !== (header(op, 0, address, 1'b1) | {9'd0, not_ready, refused, 21'd0})) begin
      fail($sformatf("address %h: header %h", address, head_out));
    end
  endtask

  task automatic write_register(int address, logic [31:0] data, logic refused = 1'b0);
    logic [31:0] data_out;
    access(WRITE, address, data, data_out, refused);
    if (data_out !== data) begin
      fail($sformatf("write data word changed to %h", data_out));
    end
  endtask

  task automatic expect_register(int address, logic [31:0] expected, logic not_ready = 1'b0);
    logic [31:0] data_out;
    access(READ, address, 32'hDEAD_BEEF, data_out, 1'b0, not_ready);
    if (data_out !== expected) begin
      fail($sformatf("address %h reads %h, expected %h", address, data_out, expected));
    end
  endtask

  function automatic logic [31:0] pattern(int address);
    return 32'h1000_0001 * 32'(address) ^ 32'h5A5A_0F0F;
  endfunction

  task automatic pulse_events(int index, int times);
    repeat (times) begin
      @(negedge clk);
      events[index] = 1'b1;
      @(negedge clk);
      events[index] = 1'b0;
    end
  endtask

  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h01;

  initial begin
    logic [31:0] head_out;
    logic [31:0] data_out;
    logic [255:0] root;

    repeat (2) @(negedge ring_clk);
    rst = 1'b0;
    ring_port_enable = 1'b1;
    if (ring_out_valid) begin
      fail("ring output valid in reset");
    end
    @(negedge ring_clk);
    ring_rst = 1'b0;

    // counters are not ready until the first snapshot arrives
    expect_register('h20, 32'd0, 1'b1);

    // frames for other nodes
    frame(header(READ, 3, 'h04), 32'h1234_5678, head_out, data_out, 2);
    if (head_out !== header(READ, 2, 'h04) || data_out !== 32'h1234_5678) begin
      fail($sformatf("forwarded frame %h %h", head_out, data_out));
    end
    frame(header(WRITE, 0, 'h08, 1'b1), 32'h1, head_out, data_out);
    if (head_out !== header(WRITE, 0, 'h08, 1'b1) || data_out !== 32'h1) begin
      fail("done frame changed");
    end
    frame(header(2'd0, 0, 'h04), 32'h7, head_out, data_out);
    frame(header(2'd3, 5, 'h04), 32'h8, head_out, data_out);
    if (head_out !== header(2'd3, 5, 'h04) || data_out !== 32'h8) begin
      fail("frame with OP 3 changed");
    end

    // read-only and unused registers
    expect_register('h04, 32'(LANES));
    expect_register(STATUS, 32'b10010);
    write_register('h05, 32'hFFFF_FFFF);
    expect_register('h05, 32'd0);
    expect_register('h1E, 32'd0);
    expect_register('h28, 32'd0);
    expect_register('h0108, 32'd0);

    // configuration
    write_register('h02, 32'hFFFF_FFFA);
    write_register('h03, pattern('h03));
    for (int address = 'h08; address < 'h1E; address++) begin
      write_register(address, pattern(address));
    end
    expect_register('h02, 32'd2);
    for (int address = 'h08; address < 'h1E; address++) begin
      expect_register(address, pattern(address));
    end
    for (int word = 0; word < 8; word++) begin
      root[255 - 32 * word -: 32] = pattern('h08 + word);
    end

    // enable, then a disable that comes before the core has seen it
    write_register(CONTROL, 32'd1);
    write_register(CONTROL, 32'd0, 1'b1);
    write_register('h08, 32'd0, 1'b1);
    repeat (4) @(negedge ring_clk);
    expect_register(STATUS, 32'b11001);
    expect_register(CONTROL, 32'd1);
    if (cfg_root !== root || cfg_levels !== 3'd2 || cfg_block_count !== pattern('h03)
        || cfg_level_base[5] !== pattern('h1D) || cfg_salt[31:0] !== pattern('h17) || !cfg_enable || clears != 1) begin
      fail("shadow not loaded once");
    end
    write_register('h10, 32'd0, 1'b1);
    write_register(CONTROL, 32'd1);

    // disable while the core is busy: still locked until quiescent
    stream_idle = 1'b0;
    write_register(CONTROL, 32'd0);
    repeat (4) @(negedge ring_clk);
    expect_register(STATUS, 32'b11000);
    write_register('h03, 32'd0, 1'b1);
    write_register(CONTROL, 32'd1, 1'b1);
    expect_register(CONTROL, 32'd0);
    stream_idle = 1'b1;
    repeat (4) @(negedge ring_clk);
    expect_register(STATUS, 32'b10010);
    write_register('h03, 32'd77);
    expect_register('h03, 32'd77);

    // counter snapshot
    pulse_events(0, 5);
    pulse_events(1, 2);
    pulse_events(6, 9);
    pulse_events(7, 1);
    repeat (10) @(negedge ring_clk);
    expect_register('h20, 32'd5);
    expect_register('h21, 32'd2);
    expect_register('h22, 32'd0);
    expect_register('h26, 32'd9);
    expect_register('h27, 32'd1);

    // core reset alone: counters not ready, the ring keeps its registers
    rst = 1'b1;
    repeat (4) @(negedge ring_clk);
    expect_register('h20, 32'd0, 1'b1);
    expect_register(STATUS, 32'b01100);
    expect_register('h03, 32'd77);
    rst = 1'b0;
    repeat (6) @(negedge ring_clk);
    expect_register('h20, 32'd0);
    expect_register(STATUS, 32'b10010);

    // after a core reset an enabled ring is copied again
    write_register(CONTROL, 32'd1);
    repeat (4) @(negedge ring_clk);
    clears = 0;
    rst = 1'b1;
    repeat (8) @(negedge ring_clk);
    rst = 1'b0;
    repeat (4) @(negedge ring_clk);
    if (clears != 1 || !cfg_enable || cfg_block_count !== 32'd77) begin
      fail("configuration not copied after core reset");
    end

    // ring reset alone: registers clear, the core keeps its shadow and drains
    stream_idle = 1'b0;
    ring_rst = 1'b1;
    ring_port_enable = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_port_enable = 1'b1;
    ring_rst = 1'b0;
    repeat (4) @(negedge ring_clk);
    if (cfg_enable || cfg_block_count !== 32'd77) begin
      fail("core after ring reset");
    end
    expect_register('h03, 32'd0);
    expect_register(STATUS, 32'b11000);
    write_register('h03, 32'd5, 1'b1);
    stream_idle = 1'b1;
    repeat (4) @(negedge ring_clk);
    write_register('h03, 32'd5);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
