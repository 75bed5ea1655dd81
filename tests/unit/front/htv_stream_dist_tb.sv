// Unit test of the stream distributor with real lane FIFOs
module htv_stream_dist_tb;
  import htv_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_enable = 1'b0;
  logic cfg_enable = 1'b1;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic [40:0]  s_axis_tuser = '0;

  logic [LANES-1:0]        lane_free = '1;
  logic [LANES-1:0]        claim;
  logic [7:0]              claim_tag;
  logic [31:0]             claim_block;
  logic [LANES-1:0]        block_end;
  logic                    block_framed;
  logic [LANES-1:0]        block_abort;
  logic [LANES-1:0]        fifo_write;
  logic [63:0]             fifo_write_data;
  logic [LANES-1:0][7:0]   fifo_space;
  logic [LANES-1:0][7:0]   fifo_count;
  logic [LANES-1:0]        fifo_read = '0;
  logic [LANES-1:0]        fifo_flush = '0;
  logic [LANES-1:0][63:0]  fifo_read_data;

  logic       verdict_request;
  logic [7:0] verdict_request_tag;
  logic       verdict_request_pass;
  logic       verdict_request_hit;
  logic       verdict_grant = 1'b0;
  logic       tag_release = 1'b0;
  logic [7:0] tag_release_tag = '0;
  logic       stream_idle;
  logic       count_stream_drop;

  htv_stream_dist #(.DATA_LANES(LANES)) dut (.*);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    htv_lane_fifo u_fifo (
      .clk(clk),
      .rst(rst),
      .test_mode(1'b0),
      .write(fifo_write[lane]),
      .write_data(fifo_write_data),
      .space(fifo_space[lane]),
      .read(fifo_read[lane]),
      .read_data(fifo_read_data[lane]),
      .count(fifo_count[lane]),
      .flush(fifo_flush[lane])
    );
  end

  always #0.625 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [127:0] beat_data(logic [7:0] tag, int beat);
    return {8'hD0, tag, 16'(beat), 32'h1234_5678 ^ 32'(beat * 977), tag, 8'h5A, 16'(beat), 32'(tag) * 32'd65537 + 32'(beat)};
  endfunction

  // stream source
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         first;
    logic [7:0]   tag;
    logic [31:0]  block;
  } beat_t;

  beat_t source[$];
  int    beats_sent = 0;
  int    first_send_cycle = 0;
  int    last_send_cycle = 0;

  task automatic queue_beat(logic [7:0] tag, int beat, logic first, logic last, logic [31:0] block = 0);
    beat_t item;
    item.data = beat_data(tag, beat);
    item.last = last;
    item.first = first;
    item.tag = tag;
    item.block = block;
    source.push_back(item);
  endtask

  task automatic queue_block(logic [7:0] tag, logic [31:0] block, int first_beat, int beats, int total);
    for (int beat = first_beat; beat < first_beat + beats; beat++) begin
      queue_beat(tag, beat, beat == 0, beat == total - 1, block);
    end
  endtask

  // inputs change on the falling edge; tready seen there is the value at the next rising edge
  logic transfer = 1'b0;

  always @(negedge clk) begin
    if (transfer) begin
      void'(source.pop_front());
      beats_sent++;
      last_send_cycle = cycle;
    end
    if (source.size() != 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = source[0].data;
      s_axis_tlast = source[0].last;
      s_axis_tuser = {source[0].first, source[0].tag, source[0].block};
    end else begin
      s_axis_tvalid = 1'b0;
    end
    transfer = s_axis_tvalid & s_axis_tready;
  end

  // lane side record
  logic [7:0]  lane_tag [LANES];
  logic [63:0] words [256][$];
  int          claim_cycle [256];
  logic [31:0] claim_block_seen [256];
  int          claim_lane [256];
  int          end_count [256];
  int          abort_count [256];
  logic        framed_seen [256];
  int          drops = 0;
  int          release_delay = 20;
  logic        auto_release = 1'b1;
  int          release_at [LANES];
  int          grants = 0;
  logic [7:0]  release_queue[$];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      release_at[lane] = -1;
    end
  end

  always @(negedge clk) begin
    tag_release = 1'b0;
    fifo_flush = '0;
    verdict_grant = 1'b0;

    if (count_stream_drop) begin
      drops++;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (claim[lane]) begin
        if (!lane_free[lane]) begin
          fail($sformatf("claim of busy lane %0d", lane));
        end
        lane_tag[lane] = claim_tag;
        words[claim_tag].delete();
        claim_cycle[claim_tag] = cycle;
        claim_block_seen[claim_tag] = claim_block;
        claim_lane[claim_tag] = lane;
        end_count[claim_tag] = 0;
        abort_count[claim_tag] = 0;
        lane_free[lane] = 1'b0;
      end
      if (fifo_write[lane]) begin
        words[lane_tag[lane]].push_back(fifo_write_data);
      end
      if (block_end[lane]) begin
        end_count[lane_tag[lane]]++;
        framed_seen[lane_tag[lane]] = block_framed;
        release_at[lane] = cycle + release_delay;
      end
      if (block_abort[lane]) begin
        abort_count[lane_tag[lane]]++;
        fifo_flush[lane] = 1'b1;
        release_at[lane] = cycle + release_delay;
      end
    end

    // verdicts leave one at a time; the lane is free again after its release
    if (release_queue.size() != 0) begin
      tag_release = 1'b1;
      tag_release_tag = release_queue.pop_front();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (auto_release && (release_at[lane] >= 0) && (cycle >= release_at[lane]) && !tag_release) begin
        tag_release = 1'b1;
        tag_release_tag = lane_tag[lane];
        release_at[lane] = -1;
        lane_free[lane] = 1'b1;
      end
    end

    if (verdict_request && !verdict_grant) begin
      verdict_grant = 1'b1;
      grants++;
    end
  end

  // lanes drain their FIFOs one word a cycle
  logic [LANES-1:0] drain = '1;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fifo_read[lane] = drain[lane] && (fifo_count[lane] > (fifo_read[lane] ? 1 : 0)) && !fifo_flush[lane];
    end
  end

  task automatic wait_idle(int limit = 4000);
    int start = cycle;
    while (source.size() != 0 || !stream_idle) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("stream never idle");
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic check_block(logic [7:0] tag, int beats, int ends, int aborts, logic framed);
    if (words[tag].size() != 2 * beats) begin
      fail($sformatf("tag %0d: %0d words, expected %0d", tag, words[tag].size(), 2 * beats));
    end else begin
      for (int beat = 0; beat < beats; beat++) begin
        logic [127:0] expected = beat_data(tag, beat);
        if ({words[tag][2 * beat], words[tag][2 * beat + 1]} !== expected) begin
          fail($sformatf("tag %0d beat %0d: wrong words", tag, beat));
          break;
        end
      end
    end
    if (end_count[tag] != ends || abort_count[tag] != aborts) begin
      fail($sformatf("tag %0d: %0d ends and %0d aborts, expected %0d and %0d", tag, end_count[tag], abort_count[tag], ends, aborts));
    end
    if (ends != 0 && framed_seen[tag] !== framed) begin
      fail($sformatf("tag %0d: framed %b", tag, framed_seen[tag]));
    end
  endtask

  initial begin
    int start;
    int cycles;

    repeat (3) @(negedge clk);
    port_enable = 1'b1;
    if (s_axis_tready) begin
      fail("tready while in reset");
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // one framed block
    queue_block(8'd5, 32'd1000, 0, 256, 256);
    wait_idle();
    check_block(8'd5, 256, 1, 0, 1'b1);
    if (claim_block_seen[5] !== 32'd1000 || claim_lane[5] != 0) begin
      fail("claim of tag 5");
    end

    // early tlast, the beats after it are dropped
    drops = 0;
    queue_block(8'd6, 32'd7, 0, 100, 100);
    queue_block(8'd6, 32'd7, 100, 20, 256);
    wait_idle();
    check_block(8'd6, 100, 0, 1, 1'b0);
    if (drops != 20) begin
      fail($sformatf("early tlast: %0d drops", drops));
    end

    // no tlast on beat 256, and a late tlast beat
    drops = 0;
    queue_block(8'd8, 32'd9, 0, 256, 1000);
    queue_beat(8'd8, 256, 1'b0, 1'b1);
    wait_idle();
    check_block(8'd8, 256, 1, 0, 1'b0);
    if (drops != 1) begin
      fail($sformatf("late tlast: %0d drops", drops));
    end

    // a block of one beat, and stray beats
    drops = 0;
    queue_beat(8'd9, 0, 1'b1, 1'b1);
    queue_beat(8'd33, 3, 1'b0, 1'b0);
    queue_beat(8'd34, 4, 1'b0, 1'b1);
    wait_idle();
    check_block(8'd9, 1, 0, 1, 1'b0);
    if (drops != 2) begin
      fail($sformatf("stray beats: %0d drops", drops));
    end

    // four blocks interleaved in runs of 32 beats, at one beat every two cycles
    start = cycle;
    beats_sent = 0;
    for (int run = 0; run < 8; run++) begin
      for (int tag = 10; tag < 14; tag++) begin
        queue_block(8'(tag), 32'(tag * 100), run * 32, 32, 256);
      end
    end
    wait_idle();
    for (int tag = 10; tag < 14; tag++) begin
      check_block(8'(tag), 256, 1, 0, 1'b1);
    end
    for (int tag = 10; tag < 14; tag++) begin
      for (int other = tag + 1; other < 14; other++) begin
        if (claim_lane[tag] == claim_lane[other]) begin
          fail("two open blocks on one lane");
        end
      end
    end
    cycles = last_send_cycle - start;
    $display("interleaved: %0d beats in %0d cycles", beats_sent, cycles);
    if (cycles > 2 * beats_sent + 8) begin
      fail("stream slower than one beat every two cycles");
    end

    // a first beat of a busy tag waits for its release
    auto_release = 1'b0;
    queue_block(8'd40, 32'd1, 0, 256, 256);
    queue_block(8'd40, 32'd2, 0, 256, 256);
    repeat (700) @(negedge clk);
    if (claim_block_seen[40] !== 32'd1) begin
      fail("busy tag was claimed again");
    end
    start = cycle;
    auto_release = 1'b1;
    wait_idle();
    if (claim_block_seen[40] !== 32'd2 || claim_cycle[40] < start) begin
      fail("second block of tag 40 not claimed after release");
    end
    check_block(8'd40, 256, 1, 0, 1'b1);

    // a first beat waits while no lane is free
    lane_free = '0;
    queue_block(8'd41, 32'd3, 0, 4, 4);
    repeat (50) @(negedge clk);
    if (claim_cycle[41] != 0) begin
      fail("claim without a free lane");
    end
    lane_free[2] = 1'b1;
    wait_idle();
    if (claim_lane[41] != 2) begin
      fail("block 41 not on lane 2");
    end
    lane_free = '1;

    // disabled: the first beat is failed at once, later beats dropped
    cfg_enable = 1'b0;
    drops = 0;
    grants = 0;
    auto_release = 1'b0;
    queue_block(8'd20, 32'd5, 0, 4, 4);
    queue_block(8'd20, 32'd6, 0, 4, 4);
    repeat (40) @(negedge clk);
    if (grants != 1 || verdict_request_tag !== 8'd20 || verdict_request_pass !== 1'b0) begin
      fail($sformatf("disabled block: %0d fail verdicts", grants));
    end
    if (drops != 3) begin
      fail($sformatf("disabled block: %0d drops", drops));
    end
    if (claim_cycle[20] != 0) begin
      fail("disabled block claimed a lane");
    end
    if (stream_idle) begin
      fail("idle while a tag is busy");
    end
    release_queue.push_back(8'd20);
    repeat (40) @(negedge clk);
    if (grants != 2 || drops != 6) begin
      fail($sformatf("second disabled block: %0d verdicts, %0d drops", grants, drops));
    end
    release_queue.push_back(8'd20);
    wait_idle();

    // a block open when the engine is disabled finishes normally
    cfg_enable = 1'b1;
    auto_release = 1'b1;
    queue_block(8'd50, 32'd11, 0, 128, 256);
    repeat (300) @(negedge clk);
    cfg_enable = 1'b0;
    queue_block(8'd50, 32'd11, 128, 128, 256);
    wait_idle();
    check_block(8'd50, 256, 1, 0, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
