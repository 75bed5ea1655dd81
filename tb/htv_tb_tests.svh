// Runs of the top-level testbench

// hold windows on verdict_ready and preq_ready while a test asks for them
bit hold_windows = 0;

initial begin
  wait (clocks_started);
  forever begin
    wait (hold_windows);
    while (hold_windows) begin
      repeat (rand_range(100, 1500)) @(posedge clk);
      verdict_hold = hold_windows && chance(40);
      preq_hold = hold_windows && chance(30);
    end
  end
end

// Streams into a disabled engine. There the core is busy only while the fail
// verdict of a block's first beat is on its way out. With that verdict at the
// port within 12 cycles, the core is busy for less than the 16 clk cycles of
// a ring cycle, so the ring can see it busy in at most one of the 16 ring
// cycles of a block. That is 2.5 of 40 reads at worst, and we allow 8.
localparam int STREAM_BLOCKS = 24;
localparam int STREAM_READS = 40;
localparam int STREAM_QUIESCENT_MIN = 32;
localparam int STREAM_VERDICT_CYCLES = 12;
localparam int ENABLE_TRIES = 4;

class tests;

  static function automatic longint other_page(longint base, longint count, longint used [$]);
    longint page;

    for (int attempt = 0; attempt < 1000; attempt++) begin
      bit taken;
      page = base + longint'(rand32() % unsigned'(count));
      taken = 0;
      foreach (used[i]) begin
        if (used[i] == page) begin
          taken = 1;
        end
      end
      if (!taken) begin
        return page;
      end
    end
    fail("no unused page left");
    return 0;
  endfunction

  static task automatic set_expect(int id, int expect_verdict);
    jobs[slot(id)].verdict = expect_verdict;
  endtask

  // Mean verdict interval after the first `skip` verdicts. Lanes started
  // together finish together, so the span covers whole groups of `group`
  // verdicts and a short last group does not count as a slow one.
  static function automatic longint verdict_interval(int ids [$], int skip, int group);
    longint times [$];
    int     span;

    foreach (ids[i]) begin
      times.push_back(jobs[slot(ids[i])].verdict_cycle);
    end
    times.sort();
    span = (times.size() - skip) / group * group;
    return (times[skip - 1 + span] - times[skip - 1] + span / 2) / span;
  endfunction


  static function automatic bit in_tree(longint block);
    foreach (tree_blocks[i]) begin
      if (tree_blocks[i] == block) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Sustained interleaved traffic on hits. A block opens with a run of 32
  // beats and then takes runs of 8, which keeps every lane FIFO ahead of its
  // core. Beats are offered one every two cycles, the distributor's rate,
  // so every block is taken in the same pattern from its first beat and a
  // hit's time from first beat to verdict varies only at the verdict port.
  // The verdict latency is the extra time over a hit that ran alone, plus
  // the 2 cycles of a lone lane.
  static task automatic test_workload();
    longint pages [2];
    int     warm [$];
    int     steady [$];
    int     reference;
    longint block_cycles;
    logic [31:0] at_start [8];
    logic [31:0] at_end [8];
    longint from_cycle;
    longint to_cycle;

    bench::start_bench(300000.0, 1);
    bench::power_on_reset();

    pages[0] = longint'(rand_range(0, 127));
    pages[1] = (pages[0] + longint'(rand_range(1, 127))) % 128;
    bench::add_tree_blocks(pages[0], 12);
    bench::add_tree_blocks(pages[1], 12);
    bench::bring_up(2, 128 * 128);
    source_first_run = 32;
    source_run = 8;
    source_pace = 2;

    // warm the cache, two lanes missing on each leaf page
    for (int i = 0; i < 4; i++) begin
      warm.push_back(bench::queue_tree_block(pages[i % 2]));
    end
    stream::wait_verdicts(40000);
    if (page_requests != 3) begin
      fail($sformatf("%0d page requests for one top page and two leaf pages", page_requests));
    end

    reference = bench::queue_tree_block(pages[0]);
    stream::wait_verdicts(10000);
    bench::settled_counters(at_start);
    hit_reference = jobs[slot(reference)].verdict_cycle - jobs[slot(reference)].first_cycle;
    $display("lone hit: %0d cycles from first beat to verdict", hit_reference);

    for (int i = 0; i < 16; i++) begin
      steady.push_back(bench::queue_tree_block(pages[i % 2]));
      jobs[slot(steady[i])].hit = 1;
    end
    stream::wait_verdicts(40000);

    from_cycle = jobs[slot(steady[lanes - 1])].verdict_cycle;
    to_cycle = from_cycle;
    foreach (steady[i]) begin
      if (jobs[slot(steady[i])].verdict_cycle > to_cycle) begin
        to_cycle = jobs[slot(steady[i])].verdict_cycle;
      end
    end
    block_cycles = tests::verdict_interval(steady, lanes, lanes);
    bench::settled_counters(at_end);
    if (at_end[COUNT_CACHE_HITS] - at_start[COUNT_CACHE_HITS] != 16 ||
        at_end[COUNT_CACHE_MISSES] != at_start[COUNT_CACHE_MISSES]) begin
      fail($sformatf("16 steady hits counted as %0d hits and %0d misses",
                     at_end[COUNT_CACHE_HITS] - at_start[COUNT_CACHE_HITS],
                     at_end[COUNT_CACHE_MISSES] - at_start[COUNT_CACHE_MISSES]));
    end
    $display("steady hits: %0d to %0d cycles from first beat to verdict", hit_best, hit_worst);
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE verdict_latency %0d", 2 + hit_worst - hit_reference);
    $display("FIGURE steady_from_ns %0d", longint'(real'(from_cycle) * clk_period));
    $display("FIGURE steady_to_ns %0d", longint'(real'(to_cycle) * clk_period));
    if (page_requests != 3) begin
      fail("steady-state hits made page requests");
    end
    bench::check_counters(0, 0);
  endtask

  // whole blocks one after another
  static task automatic test_serial();
    int ids [$];

    bench::start_bench(200000.0, 1);
    bench::power_on_reset();
    bench::add_tree_blocks(0, 16);
    bench::bring_up(1, 128);

    void'(bench::queue_tree_block(0));
    stream::wait_verdicts(20000);

    source_run = 256;
    for (int i = 0; i < 5; i++) begin
      ids.push_back(bench::queue_tree_block(0));
    end
    stream::wait_verdicts(30000);
    $display("FIGURE serial_block_cycles %0d", tests::verdict_interval(ids, 2, 1));
    bench::check_counters(0, 0);
  endtask

  // cold misses through six levels, returned newest request first
  static task automatic test_cold();
    longint a;
    longint b;
    int     ids [$];

    bench::start_bench(300000.0, 1);
    bench::power_on_reset();

    a = longint'(rand32());
    b = (a & 64'hF000_0000) | longint'(rand32() & 32'h0FFF_FFFF);
    while ((b >> 21) == (a >> 21)) begin
      b = (a & 64'hF000_0000) | longint'(rand32() & 32'h0FFF_FFFF);
    end
    tree_blocks.push_back(a);
    tree_blocks.push_back(b);
    tree_blocks.push_back((a & ~longint'(127)) | ((a + 1) & 127));
    tree_blocks.push_back((b & ~longint'(127)) | ((b + 5) & 127));

    dma_pick = PICK_NEWEST;
    dma_order = ORDER_RANDOM;
    dma_delay_min = 0;
    dma_delay_max = 60;
    bench::bring_up(6, 64'hFFFF_FFFF);

    // two blocks share the top three levels, and a third shares the first one's leaf
    ids.push_back(stream::new_job(tree_blocks[0], stream::free_tag()));
    stream::queue_job(ids[0]);
    ids.push_back(stream::new_job(tree_blocks[1], stream::free_tag()));
    stream::queue_job(ids[1]);
    ids.push_back(stream::new_job(tree_blocks[2], stream::free_tag()));
    stream::queue_job(ids[2]);
    stream::wait_verdicts(80000);
    if (page_requests != 9) begin
      fail($sformatf("%0d page requests for the nine pages on two paths", page_requests));
    end

    ids.push_back(stream::new_job(tree_blocks[3], stream::free_tag()));
    stream::queue_job(ids[3]);
    stream::wait_verdicts(10000);
    if (page_requests != 9) begin
      fail("a block on a cached leaf page made a request");
    end
    bench::check_counters(0, 0);
  endtask

  // corrupt pages, a duplicate and a late beat, strays, corrupt blocks
  static task automatic test_corrupt();
    longint group;
    longint leaf [6];
    longint used [$];
    longint uppers [$];
    longint lower [18];
    longint aged_leaf [16];
    longint aged_used [$];
    int     id;
    int     requests;

    bench::start_bench(300000.0, 1);
    bench::power_on_reset();

    group = longint'(rand_range(0, 16383));
    for (int i = 0; i < 6; i++) begin
      leaf[i] = tests::other_page((group & ~longint'(127)), 128, used);
      used.push_back(leaf[i]);
      bench::add_tree_blocks(leaf[i], 8);
    end
    uppers.push_back(group >> 7);
    for (int i = 0; i < 18; i++) begin
      uppers.push_back(tests::other_page(0, 128, uppers));
      lower[i] = (uppers[i + 1] << 7) | longint'(rand_range(0, 127));
      bench::add_tree_blocks(lower[i], 2);
    end
    for (int i = 0; i < 3; i++) begin
      uppers.push_back(tests::other_page(0, 128, uppers));
    end
    aged_leaf[0] = (uppers[19] << 7) | longint'(rand_range(0, 127));
    aged_leaf[15] = (uppers[21] << 7) | longint'(rand_range(0, 127));
    for (int i = 1; i < 15; i++) begin
      aged_leaf[i] = tests::other_page(uppers[20] << 7, 128, aged_used);
      aged_used.push_back(aged_leaf[i]);
    end
    foreach (aged_leaf[i]) begin
      bench::add_tree_blocks(aged_leaf[i], 1);
    end
    dma_allow_duplicates = 1;
    dma_order = ORDER_RANDOM;
    bench::bring_up(3, 128 * 128 * 128);

    // The top page is read only when a level-1 page is checked. The first
    // leaf and its parent are filled before a second level-1 page is
    // checked, so they are the only used slots older than the top page.
    // Twelve leaves below the second level-1 page take the slots that reset
    // left unused, a thirteenth evicts the first parent and a fourteenth the
    // first leaf. A third level-1 page must then still find the top page.
    void'(bench::queue_tree_block(aged_leaf[0]));
    stream::wait_verdicts(40000);
    void'(bench::queue_tree_block(aged_leaf[1]));
    stream::wait_verdicts(40000);
    for (int i = 2; i < 15; i += 3) begin
      for (int k = i; k < i + 3 && k < 15; k++) begin
        void'(bench::queue_tree_block(aged_leaf[k]));
      end
      stream::wait_verdicts(40000);
    end
    if (page_requests != 18) begin
      fail($sformatf("%0d page requests for fifteen leaves below two level-1 pages", page_requests));
    end
    void'(bench::queue_tree_block(aged_leaf[15]));
    stream::wait_verdicts(40000);
    if (page_requests != 20) begin
      fail($sformatf("a new level-1 page and its leaf made %0d requests", page_requests - 18));
    end

    // a corrupt level-1 page fails both blocks that wait below it
    dma::plan(1, leaf[0] >> 7, FAULT_CORRUPT, rand_range(0, 255));
    id = bench::queue_tree_block(leaf[0]);
    tests::set_expect(id, EXPECT_FAIL);
    id = bench::queue_tree_block(leaf[0]);
    tests::set_expect(id, EXPECT_FAIL);
    stream::wait_verdicts(40000);

    // the same pages are fetched again and pass
    void'(bench::queue_tree_block(leaf[0]));
    stream::wait_verdicts(40000);

    // Two leaf pages arrive one after the other, so the second is checked on
    // the other tree lane. That one is corrupt.
    dma::plan(0, leaf[5], FAULT_CORRUPT, rand_range(0, 255));
    void'(bench::queue_tree_block(leaf[4]));
    id = bench::queue_tree_block(leaf[5]);
    tests::set_expect(id, EXPECT_FAIL);
    stream::wait_verdicts(40000);
    void'(bench::queue_tree_block(leaf[5]));
    stream::wait_verdicts(40000);

    // a corrupt block on a cached page, and a page with one row sent twice
    id = stream::new_job(bench::tree_block_in_page(leaf[0]), stream::free_tag(), 1);
    stream::queue_job(id);
    dma::plan(0, leaf[1], FAULT_DUPLICATE, rand_range(0, 255));
    id = bench::queue_tree_block(leaf[1]);
    tests::set_expect(id, EXPECT_FAIL);
    stream::wait_verdicts(40000);
    void'(bench::queue_tree_block(leaf[1]));
    stream::wait_verdicts(40000);

    // a late beat after a good page changes nothing
    dma::plan(0, leaf[2], FAULT_LATE, rand_range(0, 255));
    void'(bench::queue_tree_block(leaf[2]));
    stream::wait_quiet(40000);
    void'(bench::queue_tree_block(leaf[2]));
    stream::wait_verdicts(10000);

    // stray beats to idle buffers, then a new page through one of them
    for (int i = 0; i < 6; i++) begin
      dma::send_extra(i, rand_range(0, 255), {rand32(), rand32(), rand32(), rand32()}, 1, rand_range(0, 20));
    end
    stream::wait_quiet(1000);
    void'(bench::queue_tree_block(leaf[3]));
    void'(bench::queue_tree_block(leaf[2]));
    stream::wait_verdicts(40000);

    // Each lane's block needs a new level-1 page and a leaf below it, so
    // three blocks fill all six tracker entries. One of the six pages is
    // corrupt, another in each round, so that every entry in turn is
    // rejected while the other lanes still wait on theirs.
    for (int round = 0; round < 6; round++) begin
      int ids [3];
      int bad;

      bad = round % 3;
      if (round < 3) begin
        dma::plan(1, lower[3 * round + bad] >> 7, FAULT_CORRUPT, rand_range(0, 255));
      end else begin
        dma::plan(0, lower[3 * round + bad], FAULT_CORRUPT, rand_range(0, 255));
      end
      for (int i = 0; i < 3; i++) begin
        ids[i] = bench::queue_tree_block(lower[3 * round + i]);
        if (i == bad) begin
          tests::set_expect(ids[i], EXPECT_FAIL);
        end
      end
      stream::wait_verdicts(60000);
    end

    // a block beyond BLOCK_COUNT fails with no request
    requests = int'(page_requests);
    id = stream::new_job(128 * 128 * 128 + longint'(rand_range(0, 1000)), stream::free_tag());
    stream::queue_job(id);
    stream::wait_verdicts(10000);
    if (page_requests != requests) begin
      fail("a block beyond BLOCK_COUNT made a page request");
    end
    bench::check_counters(12, 13);
  endtask

  // early, late and missing tlast, one-beat blocks, fragments, and fragments after rst_n
  static task automatic test_framing();
    int id;
    int cut;

    bench::start_bench(300000.0, 1);
    bench::power_on_reset();
    bench::add_tree_blocks(0, 30);
    tree_blocks = tree_blocks.find(x) with (x < 100);
    bench::bring_up(1, 100);

    void'(bench::queue_tree_block(0));
    stream::wait_verdicts(20000);

    source_run = 16;
    id = stream::new_job(bench::tree_block_in_page(0), stream::free_tag(), 0, 105, 100);
    stream::queue_job(id);
    id = stream::new_job(bench::tree_block_in_page(0), stream::free_tag(), 0, 257, 257);
    stream::queue_job(id);
    id = stream::new_job(bench::tree_block_in_page(0), stream::free_tag(), 0, 256, 0);
    stream::queue_job(id);
    id = stream::new_job(bench::tree_block_in_page(0), stream::free_tag(), 0, 1, 1);
    stream::queue_job(id);
    stream::queue_job(stream::new_fragment(stream::free_tag(), 7));
    id = stream::new_job(bench::tree_block_in_page(0), stream::free_tag(), 0, 40, 1);
    stream::queue_job(id);
    id = stream::new_job(100 + longint'(rand_range(0, 27)), stream::free_tag());
    stream::queue_job(id);
    stream::wait_verdicts(40000);

    // every lane takes a good block after the errors
    for (int i = 0; i < lanes; i++) begin
      void'(bench::queue_tree_block(0));
    end
    stream::wait_verdicts(20000);
    bench::check_counters(0, 0);

    // a core reset part way through a block leaves the rest as fragments
    cut = bench::queue_tree_block(0);
    while (jobs[slot(cut)].sent < 100) begin
      @(posedge clk);
    end
    #(clk_period / 4.0);
    bench::core_reset(160.0 + real'(rand_range(0, 200)), 1, 0);
    stream::wait_all_sent(5000);
    bench::wait_engine_on();
    void'(bench::queue_tree_block(0));
    stream::wait_verdicts(20000);
    bench::check_counters(0, 0);
  endtask

  // rst_n alone in mid-traffic, with every port busy as it ends
  static task automatic test_reset_core();
    longint pages [6];
    longint used [$];
    int     waiting;
    int     buffer;
    logic [31:0] value;
    bit     not_ready;
    logic [31:0] status;
    bit     saw_reset;

    bench::start_bench(400000.0, 1);
    bench::power_on_reset();
    for (int i = 0; i < 6; i++) begin
      pages[i] = tests::other_page(0, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 6);
    end
    dma_order = ORDER_RANDOM;
    dma_pick = PICK_RANDOM;
    dma_delay_min = 0;
    dma_delay_max = 300;
    bench::bring_up(2, 128 * 128);

    // blocks and pages in flight, one page stopped after 137 beats
    dma::plan(0, pages[2], FAULT_HOLD, 137);
    for (int i = 0; i < lanes - 1; i++) begin
      void'(bench::queue_tree_block(pages[i % 2]));
    end
    void'(bench::queue_tree_block(pages[2]));
    stream::wait_all_sent(10000);
    source_limit = lanes + 1;
    waiting = bench::queue_tree_block(pages[3]);
    buffer = -1;
    while (buffer < 0 || dma_sent[buffer] < 137) begin
      @(posedge clk);
      buffer = dma::buffer_of(0, pages[2]);
    end
    verdict_hold = 1;
    stream::wait_cycles(rand_range(0, 400));

    #(clk_period / 3.0);
    bench::core_reset_begin(1, 4);
    saw_reset = 0;
    for (int i = 0; i < 3; i++) begin
      ring::read_status(status);
      saw_reset |= status[STATUS_RESET];
    end
    if (!saw_reset) begin
      fail("STATUS never showed the core in reset");
    end
    ring::reg_read(REG_COUNTERS + COUNT_PASSED, value, not_ready);
    if (!not_ready) begin
      fail("counter read during a core reset was ready");
    end
    ring::reg_write(REG_CONTROL, 0, 1);
    bench::core_reset_end();
    verdict_hold = 0;
    source_limit = lanes;
    bench::wait_engine_on();
    if (jobs[slot(waiting)].first_cycle < 0) begin
      fail("the first beat waiting through the reset was not taken");
    end
    void'(bench::queue_tree_block(pages[0]));
    void'(bench::queue_tree_block(pages[1]));
    void'(bench::queue_tree_block(pages[2]));
    void'(bench::queue_tree_block(pages[2]));
    stream::wait_verdicts(40000);
    bench::check_counters(0, 0);

    // rst_n while the pending-buffer control idles with a stale count
    dma::plan(0, pages[4], FAULT_HOLD, 137);
    void'(bench::queue_tree_block(pages[4]));
    buffer = -1;
    while (buffer < 0 || dma_sent[buffer] < 137) begin
      @(posedge clk);
      buffer = dma::buffer_of(0, pages[4]);
    end
    stream::wait_all_sent(5000);
    stream::wait_cycles(1500);
    #(clk_period / 5.0);
    bench::core_reset(160.0, 0, 0);
    bench::wait_engine_on();
    for (int i = 0; i < 4; i++) begin
      void'(bench::queue_tree_block(pages[2 + i]));
    end
    stream::wait_verdicts(40000);

    // rst_n with a verdict waiting at the port
    verdict_hold = 1;
    void'(bench::queue_tree_block(pages[3]));
    while (!verdict_valid) begin
      @(posedge clk);
    end
    stream::wait_cycles(rand_range(0, 30));
    #(clk_period / 7.0);
    bench::core_reset(160.0 + real'(rand_range(0, 100)), 0, 0);
    verdict_hold = 0;
    bench::wait_engine_on();
    void'(bench::queue_tree_block(pages[3]));
    stream::wait_verdicts(40000);
    bench::check_counters(0, 0);
  endtask

  // ring_rst_n alone in mid-traffic, mid-frame, with a frame in its first cycle after
  static task automatic test_reset_ring();
    longint pages [3];
    longint used [$];
    int     seq;
    bit     lost;
    int     ids [$];
    int     late;

    bench::start_bench(400000.0, 1);
    bench::power_on_reset();
    for (int i = 0; i < 3; i++) begin
      pages[i] = tests::other_page(0, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 6);
    end
    dma_delay_min = 0;
    dma_delay_max = 800;
    bench::bring_up(2, 128 * 128);

    for (int i = 0; i < lanes; i++) begin
      ids.push_back(bench::queue_tree_block(pages[i % 2]));
    end
    stream::wait_cycles(rand_range(300, 1500));
    ring::post(ring_header(OP_READ, 0, REG_STATUS), 0, 4, 1, seq);
    repeat (2) @(posedge ring_clk);
    #(clk_period / 3.0);
    bench::ring_reset(160.0 + real'(rand_range(0, 150)), 0);
    tests::probe_ring_release();
    ring::check_registers();
    ring::wait_status(STATUS_ENABLE, 0, 100);
    engine_on = 0;
    ring::reg_write(REG_ROOT, rand32(), 1);
    ring::reg_write(REG_CONTROL, 1, 1);
    late = bench::queue_tree_block(pages[2]);
    stream::wait_verdicts(40000);
    bench::wait_unlocked();
    bench::check_counters(0, 0);

    bench::bring_up(2, 128 * 128);
    for (int i = 0; i < 4; i++) begin
      void'(bench::queue_tree_block(pages[i % 3]));
    end
    stream::wait_verdicts(40000);

    // a ring reset with the engine enabled and idle
    bench::ring_reset(160.0);
    bench::wait_unlocked();
    engine_on = 0;
    bench::bring_up(2, 128 * 128);
    void'(bench::queue_tree_block(pages[2]));
    stream::wait_verdicts(40000);
    bench::check_counters(0, 0);
  endtask

  // Reads of LANES on every ring cycle from the release of the ring reset.
  // The node drops them until its reset has passed the synchronizer and the
  // reset tree, and the first word it keeps must start a frame.
  static task automatic probe_ring_release();
    logic [31:0] read;
    int          sent;
    int          dropped;

    read = ring_header(OP_READ, 0, REG_LANES);
    ring_probe_words.delete();
    ring_probing = 1;
    sent = 12;
    repeat (sent) ring_words.push_back({1'b1, read});
    repeat (sent + 8) @(posedge ring_clk);
    if (ring_probe_words.size() % 2 == 1) begin
      ring_words.push_back({1'b1, 32'h0});
      sent++;
      repeat (8) @(posedge ring_clk);
    end
    ring_probing = 0;

    dropped = sent - ring_probe_words.size();
    $display("ring reset release: %0d of %0d words dropped", dropped, sent);
    if (dropped < 1 || dropped > 7) begin
      fail($sformatf("%0d words dropped after the ring reset was released", dropped));
    end
    foreach (ring_probe_words[i]) begin
      if (i % 2 == 0 && ring_probe_words[i] != {read[31:24], 1'b1, read[22:0]}) begin
        fail($sformatf("word %0d kept after the ring reset came out as %08h, not as an executed read",
                       i, ring_probe_words[i]));
      end
      if (i % 2 == 1 && ring_probe_words[i] != 32'(lanes)) begin
        fail($sformatf("read of LANES after the ring reset returned %08h", ring_probe_words[i]));
      end
    end
  endtask

  // counters must become readable and right after any reset
  static task automatic check_counters_after_reset();
    logic [31:0] counts [8];
    bit          ready;

    for (int attempt = 0; attempt < 20; attempt++) begin
      ring::read_counters(counts, ready);
      if (ready) begin
        if (counts[COUNT_PASSED] != 32'(passed) || counts[COUNT_FAILED] != 32'(failed) ||
            counts[COUNT_PAGE_REQUESTS] != 32'(page_requests)) begin
          fail("counters wrong after a reset");
        end
        return;
      end
    end
    fail("counters never became ready after a reset");
  endtask

  // wait deadline a posted frame's data word has gone out on ring_in
  static task automatic wait_frame_sent(int seq);
    while (1) begin
      bit found;
      found = 0;
      foreach (ring_expect[i]) begin
        if (ring_expect[i].seq == seq && ring_expect[i].data_cycle < 0) begin
          found = 1;
        end
      end
      if (!found) begin
        return;
      end
      @(posedge clk);
    end
  endtask

  // Resets at their minimum length from a random start, in each cycle of the
  // enable and counter transfers
  static task automatic test_reset_min();
    int     seq;
    bit     lost;
    int     junk;
    int     refused_enables;

    bench::start_bench(400000.0, 0);

    // run unreset from whatever state the simulator starts in, with ring junk
    refused_enables = 0;
    junk = rand_range(2, 12);
    for (int i = 0; i < junk; i++) begin
      ring_words.push_back({1'(rand32()), rand32()});
    end
    stream::wait_cycles(rand_range(5, 60));
    #(clk_period / 3.0);
    rst_n = 0;
    ring_rst_n = 0;
    ring_words.delete();
    #(clk_period * 2.5);
    port_checks_on = 1;
    ring_checks_on = 1;
    #(160.0 - clk_period * 2.5);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);
    bench::read_lanes();

    bench::add_tree_blocks(0, 8);
    bench::bring_up(1, 128);
    void'(bench::queue_tree_block(0));
    stream::wait_verdicts(20000);

    // rst_n in each cycle of the enable crossing
    for (int k = 8; k < 56; k++) begin
      bench::engine_disable();
      bench::wait_unlocked();
      ring::post(ring_header(OP_WRITE, 0, REG_CONTROL), 1, 0, 0, seq);
      tests::wait_frame_sent(seq);
      stream::wait_cycles(k);
      #(clk_period / 4.0);
      bench::core_reset(160.0, 0, 0);
      ring::wait_frame(seq, lost);
      if (ring_result_header[seq][21]) begin
        refused_enables++;
        bench::wait_unlocked();
        ring::reg_write(REG_CONTROL, 1, 0);
      end
      reg_model[REG_CONTROL] = 1;
      bench::wait_engine_on();
      tests::check_counters_after_reset();
    end

    $display("%0d enable writes landed in a core reset and were refused", refused_enables);

    // ring_rst_n in each cycle of two ring periods of counter snapshots
    for (int k = 0; k < 32; k++) begin
      @(posedge ring_clk);
      stream::wait_cycles(k);
      #(clk_period / 4.0);
      bench::ring_reset(160.0);
      tests::check_counters_after_reset();
      ring::wait_status(STATUS_ENABLE, 0, 100);
      engine_on = 0;
      bench::wait_unlocked();
      ring::write_configuration(0);
      bench::engine_enable();
    end

    // ring_rst_n in each cycle of the enable crossing
    bench::engine_disable();
    bench::wait_unlocked();
    for (int k = 0; k < 24; k++) begin
      ring::post(ring_header(OP_WRITE, 0, REG_CONTROL), 1, 0, 0, seq);
      tests::wait_frame_sent(seq);
      stream::wait_cycles(k);
      #(clk_period / 4.0);
      bench::ring_reset(160.0);
      bench::wait_unlocked();
      ring::write_configuration(0);
    end

    // both at their minimum, a random time apart
    for (int i = 0; i < 3; i++) begin
      real apart;
      apart = real'(rand_range(0, 120));
      #(clk_period / 3.0);
      if (i % 2 == 0) begin
        fork
          bench::core_reset(160.0, 0, 0);
          begin
            #(apart);
            bench::ring_reset(160.0);
          end
        join
      end else begin
        fork
          bench::ring_reset(160.0);
          begin
            #(apart);
            bench::core_reset(160.0, 0, 0);
          end
        join
      end
      repeat (8) @(posedge ring_clk);
      bench::wait_unlocked();
    end

    ring::write_configuration(0);
    bench::engine_enable();
    void'(bench::queue_tree_block(0));
    void'(bench::queue_tree_block(0));
    stream::wait_verdicts(30000);
    bench::check_counters(0, 0);
  endtask

  // enable, lock, disable with work in flight, new configuration, ring frame forms
  static task automatic test_config();
    longint pages [4];
    longint used [$];
    int     ids [$];
    int     waiting;
    int     id;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] status;
    longint page;
    longint block;

    bench::start_bench(400000.0, 1);
    bench::power_on_reset();
    for (int i = 0; i < 3; i++) begin
      pages[i] = tests::other_page(0, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 6);
    end
    bench::bring_up(2, 128 * 128);
    ring::check_registers();
    ring::reg_check(REG_LANES, lanes);

    // frames the node passes on, and unused addresses
    ring::frame(ring_header(OP_READ, 3, REG_LANES), 32'h1234_5678, header, data);
    ring::frame({2'd0, 6'd0, 8'h00, 16'h0001}, 32'hCAFE_0001, header, data);
    ring::frame({2'd3, 6'd0, 8'h00, 16'h0002}, 32'hCAFE_0002, header, data);
    ring::frame({OP_WRITE, 6'd0, 8'h80, 16'(REG_ROOT)}, 32'hCAFE_0003, header, data);
    ring::frame(ring_header(OP_READ, 0, 16'h0005), 32'hCAFE_0004, header, data);
    if (data != 0) begin
      fail("read of an unused address returned data");
    end
    ring::frame(ring_header(OP_WRITE, 0, 16'h0006), 32'hCAFE_0005, header, data);
    ring::reg_check(16'h0006, 0);
    ring::frame(ring_header(OP_READ, 0, 16'h0123), 0, header, data);
    if (data != 0) begin
      fail("read of an unused address returned data");
    end
    begin
      int seq;
      bit lost;
      ring::post(ring_header(OP_READ, 0, REG_LEVELS), 0, 3, 0, seq);
      ring::wait_frame(seq, lost);
      if (ring_result_data[seq] != cfg_levels) begin
        fail("read with idle cycles inside the frame returned a wrong value");
      end
    end
    ring::check_registers();

    // locked while enabled, and a write of the value CONTROL already has
    ring::reg_write(REG_ROOT + 3, rand32(), 1);
    ring::reg_write(REG_LEVEL_BASE + 1, rand32(), 1);
    ring::reg_write(REG_CONTROL, 1, 0);
    ring::read_status(status);
    if (status[4:0] != 5'b11001 && status[4:0] != 5'b01001) begin
      fail($sformatf("STATUS %08h with the engine enabled and idle", status));
    end
    ring::check_registers();

    // disable with blocks in flight on missing pages and a first beat waiting for a lane
    for (int i = 0; i < lanes; i++) begin
      ids.push_back(bench::queue_tree_block(pages[i % 2]));
    end
    stream::wait_all_sent(10000);
    source_limit = lanes + 1;
    // The lanes stay busy far longer than the disable takes to cross, so the
    // waiting first beat meets a disabled engine wherever it waits.
    waiting = bench::queue_tree_block(pages[2]);
    jobs[slot(waiting)].disabled = 1;
    tests::set_expect(waiting, EXPECT_FAIL);
    stream::wait_cycles(20);
    bench::engine_disable();
    ring::reg_write(REG_SALT, rand32(), 1);
    ring::reg_write(REG_CONTROL, 1, 1);
    ring::read_status(status);
    if (!status[STATUS_LOCKED] || status[STATUS_QUIESCENT]) begin
      fail($sformatf("STATUS %08h with blocks in flight after a disable", status));
    end
    stream::wait_verdicts(40000);
    source_limit = lanes;
    bench::wait_unlocked();

    // more verdicts than the verdict queue holds, while verdict_ready is low:
    // four hits, then one-beat blocks failed by the disabled engine
    bench::engine_enable();
    verdict_hold = 1;
    for (int i = 0; i < lanes; i++) begin
      void'(bench::queue_tree_block(pages[i % 2]));
    end
    stream::wait_all_sent(10000);
    stream::wait_cycles(5000);
    bench::engine_disable();
    source_limit = lanes + 40;
    for (int i = 0; i < 40; i++) begin
      stream::queue_job(stream::new_job(longint'(rand_range(0, 127)), stream::free_tag(), 0, 1, 1));
    end
    stream::wait_cycles(2000);
    verdict_hold = 0;
    stream::wait_verdicts(10000);

    // A tag reused while the engine is disabled. No lane holds the tag, and
    // the second first beat must still wait for the first verdict.
    verdict_hold = 1;
    id = stream::new_job(longint'(rand_range(0, 127)), stream::free_tag(), 0, 1, 1);
    stream::queue_job(id);
    id = stream::new_job(longint'(rand_range(0, 127)), jobs[slot(id)].tag, 0, 1, 1);
    jobs[slot(id)].early_reuse = 1;
    stream::queue_job(id);
    for (int i = 0; i < 3; i++) begin
      stream::queue_job(stream::new_job(longint'(rand_range(0, 127)), stream::free_tag(), 0, 1, 1));
    end
    stream::wait_cycles(500);
    verdict_hold = 0;
    stream::wait_verdicts(10000);

    // The same on every tag in turn, because the tag table keeps a busy bit
    // for each tag and a fault in one of them shows on that tag alone. Two
    // more blocks follow, so a reused first beat taken too early lets a
    // second beat through behind it.
    for (int tag = 0; tag < 256; tag++) begin
      verdict_hold = 1;
      id = stream::new_job(longint'(rand_range(0, 127)), tag, 0, 1, 1);
      stream::queue_job(id);
      id = stream::new_job(longint'(rand_range(0, 127)), tag, 0, 1, 1);
      jobs[slot(id)].early_reuse = 1;
      stream::queue_job(id);
      for (int i = 1; i < 3; i++) begin
        stream::queue_job(stream::new_job(longint'(rand_range(0, 127)), (tag + 85 * i) % 256, 0, 1, 1));
      end
      stream::wait_cycles(16);
      verdict_hold = 0;
      stream::wait_verdicts(2000);
    end
    source_limit = lanes;
    bench::wait_unlocked();

    // a first beat while disabled, with an enabled block still part way through
    bench::engine_enable();
    source_run = 8;
    id = bench::queue_tree_block(pages[0]);
    while (jobs[slot(id)].sent < 20) begin
      @(posedge clk);
    end
    source_gap_percent = 100;
    bench::engine_disable();
    source_gap_percent = 0;
    id = bench::queue_tree_block(pages[1]);
    stream::wait_verdicts(20000);
    source_run = 32;
    bench::wait_unlocked();
    bench::check_counters(0, 0);

    // a new salt, root and geometry
    tree_blocks.delete();
    used.delete();
    for (int i = 0; i < 4; i++) begin
      pages[i] = tests::other_page(128 * 5, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 6);
    end
    bench::bring_up(3, 128 * 128 * 128);
    ring::check_registers();
    for (int i = 0; i < 3; i++) begin
      void'(bench::queue_tree_block(pages[i]));
    end
    do begin
      block = bench::random_block_in_page(pages[0]);
    end while (tests::in_tree(block));
    id = stream::new_job(block, stream::free_tag());
    stream::queue_job(id);
    stream::wait_verdicts(60000);

    // a rejection leaves a child page with beats still to come
    dma_allow_duplicates = 1;
    page = tests::other_page(128 * 9, 128, used);
    bench::add_tree_blocks(page, 4);
    tree_blocks.delete();
    foreach (used[i]) begin
      bench::add_tree_blocks(used[i], 4);
    end
    bench::add_tree_blocks(page, 4);
    // the tree is rebuilt under the same salt and geometry, so the block is enabled again
    bench::engine_disable();
    bench::wait_unlocked();
    tree::build_tree();
    ring::write_configuration(0);
    bench::engine_enable();

    dma::plan(1, page >> 7, FAULT_CORRUPT, rand_range(0, 255));
    dma::plan(0, page, FAULT_HOLD, 100);
    id = bench::queue_tree_block(page);
    tests::set_expect(id, EXPECT_FAIL);
    stream::wait_verdicts(40000);
    bench::engine_disable();
    for (int i = 0; i < 4; i++) begin
      ring::read_status(status);
      if (status[STATUS_QUIESCENT] || !status[STATUS_LOCKED]) begin
        fail($sformatf("STATUS %08h with page beats still outstanding", status));
      end
      repeat (8) @(posedge ring_clk);
    end
    ring::reg_write(REG_CONTROL, 1, 1);
    dma::release_page(0, page);
    stream::wait_quiet(5000);
    bench::wait_unlocked();
    bench::engine_enable();
    void'(bench::queue_tree_block(page));
    void'(bench::queue_tree_block(pages[3]));
    stream::wait_verdicts(60000);
    bench::check_counters(2, 2);

    // streams into the disabled engine
    source_run = 256;
    tests::stream_to_disabled("whole blocks", page, 1, 2);
    tests::stream_to_disabled("stray beats", page, 0, 2);
  endtask

  // the verdict that an enabled engine gives a queued block
  static function automatic int enabled_verdict(int id);
    int           s;
    logic [127:0] rows [256];
    logic [255:0] entry;

    s = slot(id);
    for (int row = 0; row < 256; row++) begin
      rows[row] = job_rows[s][row];
    end
    if (jobs[s].count == 256 && jobs[s].last_at == 256 && jobs[s].block < cfg_block_count &&
        tree::leaf_entry(jobs[s].block, entry) && sha256::digest(cfg_salt, rows) == entry) begin
      return EXPECT_PASS;
    end
    return EXPECT_FAIL;
  endfunction

  static function automatic bit stream_running();
    return pending_jobs.size() > 0 || open_jobs.size() > 0;
  endfunction

  // A first beat taken from the enable write on may meet the engine either
  // way. Once the core shows the enable, the first beats still to come get
  // the enabled verdict.
  static task automatic mark_enable_race(bit race);
    int waiting [$];

    waiting = {pending_jobs, open_jobs};
    foreach (waiting[i]) begin
      int s;
      s = slot(waiting[i]);
      if (jobs[s].first && jobs[s].first_cycle < 0) begin
        if (race) begin
          jobs[s].enable_race = 1;
          jobs[s].verdict = tests::enabled_verdict(waiting[i]);
        end else if (jobs[s].enable_race) begin
          jobs[s].enable_race = 0;
          jobs[s].disabled = 0;
        end
      end
    end
  endtask

  // STATUS reads, a counter snapshot and then the enable, all while the
  // stream runs. A block at full rate lasts exactly 16 ring cycles, so the
  // reads are spaced at random, or they could meet one phase of every block.
  // Results go into queues and are counted after the loops. We do this
  // because in Verilator 5.046 a variable that a loop with a repeat in it
  // changed can read back right after the loop as its value from before.
  static task automatic stream_checks(string kind, output logic [31:0] midway [8]);
    logic [31:0] status;
    logic [31:0] statuses [$];
    bit          refusals [$];
    int          quiescent;
    bit          refused;
    bit          ready;
    bit          running;

    for (int i = 0; i < STREAM_READS; i++) begin
      ring::read_status(status);
      statuses.push_back(status);
      repeat (rand_range(0, 3)) @(posedge ring_clk);
    end
    quiescent = 0;
    foreach (statuses[i]) begin
      if (statuses[i][STATUS_QUIESCENT] && !statuses[i][STATUS_LOCKED] && !statuses[i][STATUS_ENABLE]) begin
        quiescent++;
      end
    end
    $display("%0s: quiescent and unlocked in %0d of %0d STATUS reads", kind, quiescent, statuses.size());
    ring::read_counters(midway, ready);
    if (!ready) begin
      fail($sformatf("%0s: counter snapshot not ready during the stream", kind));
    end

    // enable
    tests::mark_enable_race(1);
    do begin
      ring::reg_write_result(REG_CONTROL, 1, refused);
      refusals.push_back(refused);
      if (refused) begin
        repeat (rand_range(1, 4)) @(posedge ring_clk);
      end
    end while (refused && refusals.size() < ENABLE_TRIES);
    running = tests::stream_running();
    $display("%0s: enable %0s after %0d tries", kind, refusals[$] ? "still refused" : "taken", refusals.size());

    if (!running) begin
      fail($sformatf("%0s: the stream ended before the STATUS reads and the enable were done", kind));
    end
    if (quiescent < STREAM_QUIESCENT_MIN) begin
      fail($sformatf("%0s: the disabled engine read quiescent and unlocked in %0d of %0d STATUS reads, expected at least %0d",
                     kind, quiescent, STREAM_READS, STREAM_QUIESCENT_MIN));
    end
    if (refusals[$]) begin
      fail($sformatf("%0s: enable refused %0d times in a row during the stream", kind, refusals.size()));
    end
    bench::wait_engine_on();
    tests::mark_enable_race(0);
  endtask

  // counters midway through the stream against those before the disable
  static task automatic check_untouched(string kind, logic [31:0] at_start [8], logic [31:0] midway [8],
                                        bit with_fails);
    for (int i = 0; i < 8; i++) begin
      if (i != COUNT_STREAM_DROPS && !(with_fails && i == COUNT_FAILED) && midway[i] != at_start[i]) begin
        fail($sformatf("%0s: counter %02h went from %0d to %0d while the engine was disabled", kind,
                       REG_COUNTERS + i, at_start[i], midway[i]));
      end
    end
    if (midway[COUNT_STREAM_DROPS] == at_start[COUNT_STREAM_DROPS] ||
        (with_fails && midway[COUNT_FAILED] == at_start[COUNT_FAILED])) begin
      fail($sformatf("%0s: counters did not move during the stream", kind));
    end
  endtask

  // A few blocks pass, then the disable and a stream at one beat a cycle,
  // either whole blocks on free tags back to back or stray beats with no
  // block open. The enable goes in while the stream runs, and a block after
  // the stream must pass.
  static task automatic stream_to_disabled(string kind, longint page, bit whole, int rejects);
    int          ids [$];
    int          passes;
    int          fails;
    longint      drops;
    longint      started;
    longint      taken;
    longint      slowest;
    longint      previous;
    logic [31:0] at_start [8];
    logic [31:0] midway [8];
    logic [31:0] at_end [8];

    for (int i = 0; i < lanes; i++) begin
      void'(bench::queue_tree_block(page));
    end
    stream::wait_verdicts(40000);
    bench::settled_counters(at_start);
    bench::engine_disable();

    // the stream
    for (int i = 0; i < STREAM_BLOCKS; i++) begin
      if (whole) begin
        ids.push_back(bench::queue_tree_block(page));
      end else begin
        ids.push_back(stream::new_fragment(stream::free_tag(), 256));
        stream::queue_job(ids[i]);
      end
    end
    while (jobs[slot(ids[0])].sent == 0) begin
      @(posedge clk);
    end
    started = cycle;
    tests::stream_checks(kind, midway);
    tests::check_untouched(kind, at_start, midway, whole);
    stream::wait_all_sent(40000);
    taken = cycle - started + 1;
    stream::wait_verdicts(80000);

    passes = 0;
    fails = 0;
    if (whole) begin
      // verdicts of the stream
      slowest = 0;
      previous = -1;
      foreach (ids[i]) begin
        int s;
        s = slot(ids[i]);
        if (jobs[s].verdict == EXPECT_PASS) begin
          passes++;
          continue;
        end
        fails++;
        if (jobs[s].verdict_cycle - jobs[s].first_cycle > slowest) begin
          slowest = jobs[s].verdict_cycle - jobs[s].first_cycle;
        end
        if (previous >= 0 && jobs[s].first_cycle - previous != 256) begin
          fail($sformatf("%0s: first beats %0d cycles apart while disabled, not 256", kind,
                         jobs[s].first_cycle - previous));
        end
        previous = jobs[s].first_cycle;
      end
      $display("%0s: %0d failed at most %0d cycles after their first beat, %0d passed after the enable", kind,
               fails, slowest, passes);
      if (slowest > STREAM_VERDICT_CYCLES) begin
        fail($sformatf("%0s: a fail verdict came %0d cycles after its first beat, expected at most %0d", kind,
                       slowest, STREAM_VERDICT_CYCLES));
      end
      if (passes == 0 || fails < 2) begin
        fail($sformatf("%0s: %0d blocks before the enable and %0d after it", kind, fails, passes));
      end
      drops = 255 * fails;
    end else begin
      $display("%0s: %0d beats taken in %0d cycles", kind, 256 * STREAM_BLOCKS, taken);
      if (taken > 256 * STREAM_BLOCKS) begin
        fail($sformatf("%0s: %0d beats took %0d cycles", kind, 256 * STREAM_BLOCKS, taken));
      end
      drops = 256 * STREAM_BLOCKS;
    end

    // a block behind the stream
    void'(bench::queue_tree_block(page));
    stream::wait_verdicts(20000);
    passes++;
    bench::settled_counters(at_end);
    $display("%0s: PASSED +%0d, FAILED +%0d, STREAM_DROPS +%0d", kind, at_end[COUNT_PASSED] - at_start[COUNT_PASSED],
             at_end[COUNT_FAILED] - at_start[COUNT_FAILED], at_end[COUNT_STREAM_DROPS] - at_start[COUNT_STREAM_DROPS]);
    if (at_end[COUNT_PASSED] - at_start[COUNT_PASSED] != 32'(passes) ||
        at_end[COUNT_FAILED] - at_start[COUNT_FAILED] != 32'(fails) ||
        at_end[COUNT_STREAM_DROPS] - at_start[COUNT_STREAM_DROPS] != 32'(drops)) begin
      fail($sformatf("%0s: expected PASSED +%0d, FAILED +%0d, STREAM_DROPS +%0d", kind, passes, fails, drops));
    end
    bench::check_counters(rejects, rejects);
  endtask

  // whole blocks and then stray beats into the disabled engine
  static task automatic test_disabled_stream();
    bench::start_bench(200000.0, 1);
    bench::power_on_reset();
    bench::add_tree_blocks(0, 16);
    bench::bring_up(1, 128);
    source_run = 256;
    tests::stream_to_disabled("whole blocks", 0, 1, 0);
    tests::stream_to_disabled("stray beats", 0, 0, 0);

    // disable, wait for the unlock, a new configuration and enable
    bench::engine_disable();
    bench::wait_unlocked();
    bench::bring_up(1, 128);
    for (int i = 0; i < lanes; i++) begin
      void'(bench::queue_tree_block(0));
    end
    stream::wait_verdicts(40000);
    bench::check_counters(0, 0);
  endtask

  // hold verdict_ready and preq_ready low in windows, gaps on both streams,
  // more pages than cache slots, and tags reused at once
  static task automatic test_backpressure();
    longint pages [18];
    longint used [$];
    int     ids [$];
    int     id;

    bench::start_bench(600000.0, 1);
    bench::power_on_reset();
    for (int i = 0; i < 18; i++) begin
      pages[i] = tests::other_page(0, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 3);
    end
    dma_order = ORDER_RANDOM;
    dma_pick = PICK_RANDOM;
    dma_delay_min = 0;
    dma_delay_max = 200;
    dma_gap_percent = 30;
    source_gap_percent = 30;
    source_run = 8;
    verdict_ready_percent = 40;
    preq_ready_percent = 30;
    bench::bring_up(2, 128 * 128);

    hold_windows = 1;

    // a reused tag has one failing block of its two, the older or the newer in turn
    for (int i = 0; i < 18; i++) begin
      id = stream::new_job(bench::tree_block_in_page(pages[i]), stream::free_tag(), i % 6 == 2 ? 1 : 0);
      stream::queue_job(id);
      if (i % 3 == 2) begin
        int again;
        again = stream::new_job(bench::tree_block_in_page(pages[i - 1]), jobs[slot(id)].tag, i % 6 == 5 ? 1 : 0);
        jobs[slot(again)].early_reuse = 1;
        stream::queue_job(again);
      end
    end
    for (int i = 0; i < 4; i++) begin
      void'(bench::queue_tree_block(pages[i]));
    end
    stream::wait_verdicts(150000);
    hold_windows = 0;
    verdict_hold = 0;
    preq_hold = 0;
    verdict_ready_percent = 100;
    preq_ready_percent = 100;
    bench::check_counters(0, 0);
  endtask

  // the request races named by the specification
  static task automatic test_races();
    longint group;
    longint pages [8];
    longint used [$];
    int     id;
    int     tag;
    int     others [$];
    int     buffer;
    longint last_beat;
    longint latency;
    longint reject_pages [$];

    bench::start_bench(600000.0, 1);
    bench::power_on_reset();
    group = longint'(rand_range(0, 127)) << 7;
    for (int i = 0; i < 8; i++) begin
      pages[i] = tests::other_page(group, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 6);
    end
    for (int i = 0; i < 16; i++) begin
      reject_pages.push_back(tests::other_page(group, 128, used));
      used.push_back(reject_pages[i]);
      bench::add_tree_blocks(reject_pages[i], 1);
    end
    dma_allow_duplicates = 1;
    dma_order = ORDER_REVERSE;
    bench::bring_up(3, 128 * 128 * 128);

    // a lookup of a page whose rejected entry still drains starts a new request
    dma::plan(1, group >> 7, FAULT_CORRUPT, rand_range(0, 255));
    dma::plan(0, pages[0], FAULT_HOLD, 100);
    id = bench::queue_tree_block(pages[0]);
    tests::set_expect(id, EXPECT_FAIL);
    stream::wait_verdicts(40000);
    id = bench::queue_tree_block(pages[0]);
    stream::wait_verdicts(40000);
    dma::release_page(0, pages[0]);
    stream::wait_quiet(5000);

    // a block cut short on a missing page, then a new block on its lane
    dma::plan(0, pages[1], FAULT_HOLD, 0);
    for (int i = 0; i < lanes - 1; i++) begin
      others.push_back(bench::queue_tree_block(pages[1]));
    end
    stream::wait_all_sent(10000);
    id = stream::new_job(bench::tree_block_in_page(pages[2]), stream::free_tag(), 0, 60, 60);
    stream::queue_job(id);
    stream::wait_all_sent(10000);
    id = bench::queue_tree_block(pages[2]);
    stream::wait_job(id, 40000);
    dma::release_page(0, pages[1]);
    stream::wait_verdicts(40000);

    // every lane waits on a missing page, so a further first beat must wait in the port
    dma::plan(0, pages[6], FAULT_HOLD, 0);
    for (int i = 0; i < lanes; i++) begin
      void'(bench::queue_tree_block(pages[6]));
    end
    stream::wait_all_sent(10000);
    source_limit = lanes + 1;
    id = bench::queue_tree_block(pages[2]);
    stream::wait_cycles(6000);
    if (jobs[slot(id)].sent > 2 || jobs[slot(id)].verdict_cycle >= 0) begin
      fail($sformatf("%0d beats of a block taken with all %0d lanes waiting on a page", jobs[slot(id)].sent, lanes));
    end
    dma::release_page(0, pages[6]);
    stream::wait_verdicts(40000);
    source_limit = lanes;

    // One tag, the first block missing and the second hitting. Their pass
    // bits differ, so a hit that overtook the older verdict would show.
    verdict_ready_percent = 50;
    id = bench::queue_tree_block(pages[3]);
    tag = jobs[slot(id)].tag;
    id = stream::new_job(bench::tree_block_in_page(pages[2]), tag, 1);
    jobs[slot(id)].early_reuse = 1;
    stream::queue_job(id);
    stream::wait_verdicts(40000);
    verdict_ready_percent = 100;

    // the same with the pass bits swapped, and the older verdict held at the port a while
    id = stream::new_job(bench::tree_block_in_page(pages[7]), stream::free_tag(), 1);
    stream::queue_job(id);
    tag = jobs[slot(id)].tag;
    id = stream::new_job(bench::tree_block_in_page(pages[2]), tag);
    jobs[slot(id)].early_reuse = 1;
    stream::queue_job(id);
    while (jobs[slot(id)].first_cycle < 0) begin
      @(posedge clk);
    end
    verdict_hold = 1;
    while (!verdict_valid) begin
      @(posedge clk);
    end
    stream::wait_cycles(rand_range(50, 300));
    verdict_hold = 0;
    stream::wait_verdicts(40000);

    // A tag reused in each cycle around the verdict of a hit on it, so the
    // new first beat meets the old block as it leaves its lane
    id = bench::queue_tree_block(pages[2]);
    stream::wait_verdicts(10000);
    latency = jobs[slot(id)].verdict_cycle - jobs[slot(id)].first_cycle;
    for (int k = -8; k <= 3; k++) begin
      int again;
      id = stream::new_job(bench::tree_block_in_page(pages[2]), stream::free_tag(), k % 2 == 0 ? 1 : 0);
      stream::queue_job(id);
      while (jobs[slot(id)].first_cycle < 0) begin
        @(posedge clk);
      end
      again = stream::new_job(bench::tree_block_in_page(pages[2]), jobs[slot(id)].tag, k % 2 == 0 ? 0 : 1);
      jobs[slot(again)].early_reuse = 1;
      jobs[slot(again)].not_before = jobs[slot(id)].first_cycle + latency + k;
      stream::queue_job(again);
      stream::wait_verdicts(20000);
    end

    // lookups to pages in the cycles around their last row write
    for (int round = 0; round < 2; round++) begin
      id = bench::queue_tree_block(pages[4 + round]);
      buffer = -1;
      while (buffer < 0) begin
        @(posedge clk);
        buffer = dma::buffer_of(0, pages[4 + round]);
      end
      while (dma_active[buffer]) begin
        @(posedge clk);
      end
      last_beat = cycle;
      for (int i = 0; i < lanes - 1; i++) begin
        id = bench::queue_tree_block(pages[4 + round]);
        jobs[slot(id)].not_before = last_beat + 4300 + 40 * i + rand_range(0, 60);
      end
      stream::wait_verdicts(40000);
    end

    // Lookups around a rejection. Two one-beat blocks wait on a good page
    // and a third on a corrupt one, whose last beat is held back until 261
    // to 268 cycles after the good page's last beat, one cycle later in each
    // round. The two lookups woken by the good page then reach the cache in
    // the cycles around the rejection, which the ports do not show, and in
    // one round the first is compared in the rejection's cycle with the
    // second right behind it.
    for (int round = 0; round < 8; round++) begin
      longint good;
      longint bad;
      int     ids [3];
      int     buffer;

      good = reject_pages[2 * round];
      bad = reject_pages[2 * round + 1];
      dma::plan(0, bad, FAULT_CORRUPT, rand_range(0, 255));
      dma::plan(0, bad, FAULT_HOLD, 255);
      for (int i = 0; i < 3; i++) begin
        ids[i] = stream::new_job(((i < 2 ? good : bad) << 7) | longint'(rand_range(0, 127)), stream::free_tag(), 0, 1, 1);
        stream::queue_job(ids[i]);
      end
      buffer = -1;
      while (buffer < 0) begin
        @(posedge clk);
        buffer = dma::buffer_of(0, good);
      end
      while (dma_active[buffer]) begin
        @(posedge clk);
      end
      while (cycle < dma_done_cycle[buffer] + 261 + round) begin
        @(posedge clk);
      end
      dma::release_page(0, bad);
      stream::wait_verdicts(20000);
    end
    bench::check_counters(10, 10);
  endtask

  // One round of bank contention. Two one-beat blocks wait on page `first`
  // and a third on page `second`. The DMA holds the last beat of `second`
  // until `release_after` cycles after the last beat of `first`, so
  // `second` is checked just after `first` and its fill follows, into the
  // next slot. The two woken lookups of `first` then reach the bank while
  // `second` may be written. A truncated block sends its verdict as soon as
  // its lookup is answered, so the verdicts time the answers and the end of
  // the second fill, which is measured from the first answer.
  static task automatic contention_round(longint first, longint second, int release_after,
                                         output longint gap, output longint offset, output longint beats_apart);
    int ids [3];
    int buffers [2];
    longint times [3];
    longint first_done;

    dma::plan(0, second, FAULT_HOLD, 255);
    for (int i = 0; i < 3; i++) begin
      ids[i] = stream::new_job(bench::tree_block_in_page(i < 2 ? first : second), stream::free_tag(), 0, 1, 1);
      stream::queue_job(ids[i]);
    end
    do begin
      @(posedge clk);
      buffers[0] = dma::buffer_of(0, first);
      buffers[1] = dma::buffer_of(0, second);
    end while (buffers[0] < 0 || buffers[1] < 0);
    while (dma_active[buffers[0]]) begin
      @(posedge clk);
    end
    first_done = dma_done_cycle[buffers[0]];
    while (cycle < first_done + release_after) begin
      @(posedge clk);
    end
    dma::release_page(0, second);
    stream::wait_verdicts(20000);

    for (int i = 0; i < 3; i++) begin
      times[i] = jobs[slot(ids[i])].verdict_cycle;
    end
    if (times[1] < times[0]) begin
      longint swap;
      swap = times[0];
      times[0] = times[1];
      times[1] = swap;
    end
    gap = times[1] - times[0];
    offset = times[2] - times[0];
    beats_apart = dma_done_cycle[buffers[1]] - first_done;
    $display("bank contention: last beats %0d cycles apart, answers %0d apart, second fill ends %0d cycles after the first answer",
             beats_apart, gap, offset);
  endtask

  // Lookups and a fill on one bank. After reset the slots fill in order and
  // the top page takes slot 0. Two single pages take slots 1 and 2, a pair
  // in slots 3 and 4 sits in two banks and gives the timing without
  // contention, a single page takes slot 5, and each later pair shares a
  // bank. The second page of a pair is released a little later from round
  // to round, which moves its row writes against the two woken lookups.
  static task automatic test_bank_contention();
    longint pages [15];
    longint used [$];
    longint gap;
    longint offset;
    longint base_gap;
    longint base_offset;
    longint beats_apart;
    longint requests;
    int     lookups_won;
    int     fills_won;
    int     longest;
    string  held_banks;
    string  won_banks;

    bench::start_bench(300000.0, 1);
    bench::power_on_reset();
    for (int i = 0; i < 15; i++) begin
      pages[i] = tests::other_page(0, 128, used);
      used.push_back(pages[i]);
      bench::add_tree_blocks(pages[i], 3);
    end
    dma_pick = PICK_RANDOM;
    dma_delay_min = 0;
    dma_delay_max = 20;
    bench::bring_up(2, 128 * 128);

    void'(bench::queue_tree_block(pages[0]));
    void'(bench::queue_tree_block(pages[1]));
    stream::wait_verdicts(20000);

    tests::contention_round(pages[2], pages[3], 0, base_gap, base_offset, beats_apart);
    if (base_gap != 1) begin
      fail($sformatf("two woken lookups with no fill in their bank were answered %0d cycles apart", base_gap));
    end

    void'(bench::queue_tree_block(pages[4]));
    stream::wait_verdicts(20000);

    // In A0 the fill wins, each woken lookup waits a cycle and the answers
    // come two cycles apart. In B0 the lookups win and the fill waits, but
    // two lookups can hold it for two requests at most.
    lookups_won = 0;
    fills_won = 0;
    longest = 0;
    held_banks = "";
    won_banks = "";
    for (int bank = 3; bank < 8; bank++) begin
      longint held;
      // Without contention the second fill ends one fill after the first,
      // or as long after it as its last beat came, whichever is later.
      tests::contention_round(pages[2 * bank - 1], pages[2 * bank], int'(base_offset) + bank - 5, gap, offset, beats_apart);
      held = offset - (beats_apart > base_offset ? beats_apart : base_offset);
      $display("bank contention: bank %0d, second fill held %0d cycles", bank, held);
      if (gap == 1 && held >= 1 && held <= 3) begin
        lookups_won++;
        longest = held > longest ? int'(held) : longest;
        held_banks = $sformatf("%0s %0d(%0d)", held_banks, bank, held);
      end else if (gap == 2 && held <= 0) begin
        fills_won++;
        won_banks = $sformatf("%0s %0d", won_banks, bank);
      end else if (!(gap == 1 && held == 0)) begin
        fail($sformatf("bank %0d: woken lookups %0d cycles apart and the fill held %0d cycles", bank, gap, held));
      end
    end
    if (lookups_won > 0 && fills_won > 0) begin
      fail("the fill won some banks and the lookups others");
    end
    if (lookups_won + fills_won < 2) begin
      fail($sformatf("lookups met the fill in their bank on %0d banks", lookups_won + fills_won));
    end
    $display("bank contention: lookups won against the fill on %0d banks, held cycles by bank:%0s, longest hold %0d",
             lookups_won, held_banks, longest);
    $display("bank contention: the fill won against the lookups on %0d banks:%0s", fills_won, won_banks);

    // Every page again with whole blocks, so a row that a held fill wrote
    // wrong fails. The sixteen pages fill the sixteen slots, so none of
    // them may be requested again.
    requests = page_requests;
    for (int i = 0; i < 15; i++) begin
      void'(bench::queue_tree_block(pages[i]));
    end
    stream::wait_verdicts(60000);
    if (page_requests != requests) begin
      fail($sformatf("%0d pages requested again with all sixteen in the cache", page_requests - requests));
    end
    bench::check_counters(0, 0);
  endtask

  static task automatic run_test(string name);
    case (name)
      "workload": tests::test_workload();
      "serial": tests::test_serial();
      "cold": tests::test_cold();
      "corrupt": tests::test_corrupt();
      "framing": tests::test_framing();
      "reset_core": tests::test_reset_core();
      "reset_ring": tests::test_reset_ring();
      "reset_min": tests::test_reset_min();
      "config": tests::test_config();
      "disabled_stream": tests::test_disabled_stream();
      "backpressure": tests::test_backpressure();
      "races": tests::test_races();
      "bank_contention": tests::test_bank_contention();
      default: begin
        bench::start_bench(1000.0, 1);
        fail({"unknown test ", name});
      end
    endcase
    bench::finish_bench();
  endtask

endclass
