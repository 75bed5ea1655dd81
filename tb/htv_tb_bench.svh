// Bench parts shared by the testbench tops

// After $finish the calling process still runs to the end of its time
// step in Verilator, so the failure is also remembered for finish_bench.
bit bench_failed = 0;

function automatic void fail(string message);
  $display("BENCH FAIL %0s (at %0.1f ns, cycle %0d)", message, $realtime, cycle);
  bench_failed = 1;
  $finish;
endfunction

`include "htv_tb_sha256.svh"
`include "htv_tb_tree.svh"
`include "htv_tb_ring.svh"
`include "htv_tb_dma.svh"
`include "htv_tb_stream.svh"

// clocks
real clk_period = 1.25;
real ring_phase = 3.3;
bit  clocks_started = 0;
real watchdog_ns = 200000.0;

initial begin
  clk = 1'b0;
  wait (clocks_started);
  forever begin
    #(clk_period / 2.0);
    clk = ~clk;
  end
end

initial begin
  ring_clk = 1'b0;
  wait (clocks_started);
  #(ring_phase);
  forever begin
    #10.0;
    ring_clk = ~ring_clk;
  end
end

initial begin
  wait (clocks_started);
  #(watchdog_ns);
  fail("watchdog expired");
end

// Inputs for the next edge. The classes set these and only the always
// blocks below drive the ports, because Verilator commits a nonblocking
// assignment made inside a class method before the flops on gated clocks
// have sampled, which would hand those flops the new value.
logic         s_axis_tvalid_next = 0;
logic [127:0] s_axis_tdata_next = 0;
logic         s_axis_tlast_next = 0;
logic [40:0]  s_axis_tuser_next = 0;
logic         verdict_ready_next = 0;
logic         preq_ready_next = 0;
logic         pret_valid_next = 0;
logic [2:0]   pret_buf_next = 0;
logic [7:0]   pret_beat_next = 0;
logic [127:0] pret_data_next = 0;
logic         ring_in_valid_next = 0;
logic [31:0]  ring_in_data_next = 0;

// every clk port in a fixed order, so a verdict and a first beat in one cycle are seen in order
always @(posedge clk) begin
  stream::source_clock();
  stream::verdict_clock();
  dma::clock();
  s_axis_tvalid <= s_axis_tvalid_next;
  s_axis_tdata <= s_axis_tdata_next;
  s_axis_tlast <= s_axis_tlast_next;
  s_axis_tuser <= s_axis_tuser_next;
  verdict_ready <= verdict_ready_next;
  preq_ready <= preq_ready_next;
  pret_valid <= pret_valid_next;
  pret_buf <= pret_buf_next;
  pret_beat <= pret_beat_next;
  pret_data <= pret_data_next;
  cycle <= cycle + 1;
  rst_n_released <= rst_n ? rst_n_released + 1 : 0;
end

class bench;

  static task automatic start_bench(real watchdog, bit resets_low);
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int i = 0; i < 4; i++) begin
      void'(rand32());
    end
    watchdog_ns = watchdog;
    ring_phase = 1.0 + real'(rand_range(0, 999)) * 0.017;

    rst_n = !resets_low;
    ring_rst_n = !resets_low;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    for (int t = 0; t < 256; t++) begin
      tag_job[t] = -1;
      tag_next_job[t] = -1;
    end
    for (int s = 0; s < JOB_SLOTS; s++) begin
      jobs[s].state = JOB_DONE;
    end
    for (int b = 0; b < 6; b++) begin
      dma_active[b] = 0;
    end
    ring::reg_model_clear();
    cfg_salt = 0;
    cfg_root = 0;
    for (int i = 0; i < 6; i++) begin
      cfg_base[i] = 0;
    end
    clocks_started = 1;
    sha256::self_check();
  endtask

  static task automatic finish_bench();
    if (!bench_failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Both resets from time 0. Outputs are judged only once the resets have
  // been low for a few edges, because a netlist starts from any state.
  static task automatic power_on_reset();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    port_checks_on = 1;
    ring_checks_on = 1;
    repeat (6) @(posedge ring_clk);
    #(clk_period / 3.0);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);
    bench::read_lanes();
  endtask

  // The bench sizes its traffic from LANES, and the runs check that figure
  // against the port, which stalls a first beat when every lane is busy.
  static task automatic read_lanes();
    logic [31:0] value;
    bit not_ready;

    ring::reg_read(REG_LANES, value, not_ready);
    if (not_ready || value < 1 || value > 8) begin
      fail($sformatf("LANES reads %08h", value));
    end
    lanes = int'(value);
    source_limit = lanes;
    $display("%0d data lanes", lanes);
  endtask

  // core reset: blocks still being sent go on as fragments when asked, and
  // the page DMA sends the given number of beats from before the reset after it
  static task automatic core_reset_begin(bit stream_fragments, int return_fragments);
    rst_n = 0;
    stream::core_reset(stream_fragments);
    dma::core_reset(return_fragments);
    page_requests = 0;
    return_drops = 0;
    engine_on = 0;
  endtask

  static task automatic core_reset_end();
    rst_n = 1;
  endtask

  static task automatic core_reset(real length_ns, bit stream_fragments, int return_fragments);
    bench::core_reset_begin(stream_fragments, return_fragments);
    #(length_ns);
    bench::core_reset_end();
  endtask

  // after a core reset the core copies the configuration again if enable is set
  static task automatic wait_engine_on();
    ring::wait_status(STATUS_ENABLE, 1, 100);
    engine_on = 1;
    dma_requested.delete();
  endtask

  // The ring has no ready, so a word that meets the node before its reset
  // synchronizer and tree have released is lost. Unless asked not to, wait
  // out those cycles before the next frame.
  static task automatic ring_reset(real length_ns, bit settle = 1);
    ring_rst_n = 0;
    ring::flush();
    ring::reg_model_clear();
    #(length_ns);
    ring_rst_n = 1;
    if (settle) begin
      repeat (8) @(posedge ring_clk);
    end
  endtask

  static task automatic engine_enable();
    ring::reg_write(REG_CONTROL, 1, 0);
    bench::wait_engine_on();
  endtask

  static task automatic engine_disable();
    ring::reg_write(REG_CONTROL, 0, 0);
    ring::wait_status(STATUS_ENABLE, 0, 100);
    engine_on = 0;
  endtask

  static task automatic wait_unlocked();
    logic [31:0] status;

    ring::wait_status(STATUS_LOCKED, 0, 400);
    ring::read_status(status);
    if (!status[STATUS_QUIESCENT] || status[STATUS_ENABLE]) begin
      fail($sformatf("configuration unlocked with STATUS %08h", status));
    end
  endtask

  // a fresh tree over tree_blocks, written and enabled
  static task automatic bring_up(int levels, longint block_count);
    cfg_levels = levels;
    cfg_block_count = block_count;
    cfg_salt = rand256();
    tree::random_bases();
    tree::build_tree();
    ring::write_configuration(0);
    bench::engine_enable();
  endtask

  static function automatic longint random_block_in_page(longint page);
    return (page << 7) | longint'(rand_range(0, 127));
  endfunction

  // tree blocks spread over the given leaf pages
  static task automatic add_tree_blocks(longint page, int count);
    for (int i = 0; i < count; i++) begin
      tree_blocks.push_back(bench::random_block_in_page(page));
    end
  endtask

  static function automatic longint tree_block_in_page(longint page);
    longint found [$];

    foreach (tree_blocks[i]) begin
      if ((tree_blocks[i] >> 7) == page) begin
        found.push_back(tree_blocks[i]);
      end
    end
    if (found.size() == 0) begin
      fail("no tree block in the page asked for");
    end
    return found[rand_range(0, found.size() - 1)];
  endfunction

  // a block of the tree on a page, queued with a free tag
  static function automatic int queue_tree_block(longint page);
    int id;

    id = stream::new_job(bench::tree_block_in_page(page), stream::free_tag());
    stream::queue_job(id);
    return id;
  endfunction

  // a counter snapshot once traffic has stopped, read until two agree
  static task automatic settled_counters(output logic [31:0] counts [8]);
    logic [31:0] again [8];
    bit          ready;
    bit          stable;

    stream::wait_quiet(20000);
    repeat (6) @(posedge ring_clk);
    stable = 0;
    for (int attempt = 0; attempt < 20 && !stable; attempt++) begin
      ring::read_counters(counts, ready);
      ring::read_counters(again, ready);
      stable = ready && counts == again;
    end
    if (!stable) begin
      fail("counter snapshot never settled");
    end
  endtask

  // counters against the bench's own counts once traffic has stopped
  static task automatic check_counters(int rejects_min, int rejects_max);
    logic [31:0] counts [8];

    bench::settled_counters(counts);
    $display("counters: passed %0d failed %0d stream_drops %0d return_drops %0d requests %0d rejects %0d hits %0d misses %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);
    if (counts[COUNT_PASSED] != 32'(passed) || counts[COUNT_FAILED] != 32'(failed)) begin
      fail($sformatf("PASSED/FAILED read %0d/%0d, bench saw %0d/%0d", counts[COUNT_PASSED], counts[COUNT_FAILED],
                     passed, failed));
    end
    if (counts[COUNT_STREAM_DROPS] != 32'(stream_drops)) begin
      fail($sformatf("STREAM_DROPS reads %0d, bench dropped %0d", counts[COUNT_STREAM_DROPS], stream_drops));
    end
    if (counts[COUNT_RETURN_DROPS] != 32'(return_drops)) begin
      fail($sformatf("RETURN_DROPS reads %0d, bench sent %0d beats to drop", counts[COUNT_RETURN_DROPS], return_drops));
    end
    if (counts[COUNT_PAGE_REQUESTS] != 32'(page_requests)) begin
      fail($sformatf("PAGE_REQUESTS reads %0d, bench took %0d", counts[COUNT_PAGE_REQUESTS], page_requests));
    end
    if (counts[COUNT_PAGE_REJECTS] < rejects_min || counts[COUNT_PAGE_REJECTS] > rejects_max) begin
      fail($sformatf("PAGE_REJECTS reads %0d, expected %0d to %0d", counts[COUNT_PAGE_REJECTS], rejects_min,
                     rejects_max));
    end
    if (longint'(counts[COUNT_CACHE_HITS]) + longint'(counts[COUNT_CACHE_MISSES]) < lookups) begin
      fail($sformatf("CACHE_HITS plus CACHE_MISSES is below the %0d blocks looked up", lookups));
    end
  endtask

endclass
