// Unit testbench of the page cache, miss tracker, pending buffers and fill engine
`timescale 1ns / 1ps

module cache_tb;
  import htv_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_enable = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic cfg_clear = 1'b0;
  logic [LEVEL_BITS-1:0] cfg_levels;
  logic [MAX_LEVELS-1:0][PAGE_BITS-1:0] cfg_level_base;

  always #0.625 clk = ~clk;

  // requester ports
  logic [REQUESTERS-1:0]                  lookup_valid = '0;
  logic [REQUESTERS-1:0]                  lookup_ready;
  logic [REQUESTERS-1:0][LEVEL_BITS-1:0]  lookup_level = '0;
  logic [REQUESTERS-1:0][INDEX_BITS-1:0]  lookup_index = '0;
  logic [REQUESTERS-1:0][ENTRY_BITS-1:0]  lookup_entry = '0;
  logic                                   answer_valid;
  logic [REQUESTER_BITS-1:0]              answer_id;
  logic [1:0]                             answer_status;
  logic [DIGEST_BITS-1:0]                 answer_digest;
  logic                                   wake_valid;
  logic [REQUESTERS-1:0]                  wake_ids;
  logic                                   wake_pass;

  // tree lane ports
  logic [TREE_LANES-1:0]                  job_valid;
  logic [TREE_LANES-1:0]                  job_ready = '0;
  logic [BUFFER_BITS-1:0]                 job_buffer;
  logic [LEVEL_BITS-1:0]                  job_level;
  logic [INDEX_BITS-1:0]                  job_index;
  logic                                   job_root;
  logic [TREE_LANES-1:0]                  result_valid = '0;
  logic [TREE_LANES-1:0][BUFFER_BITS-1:0] result_buffer = '0;
  logic [TREE_LANES-1:0]                  result_match = '0;
  logic [TREE_LANES-1:0]                  buffer_read = '0;
  logic [TREE_LANES-1:0][BUFFER_BITS-1:0] buffer_read_buffer = '0;
  logic [TREE_LANES-1:0][7:0]             buffer_read_row = '0;
  logic [TREE_LANES-1:0][127:0]           buffer_read_data;

  // chip ports
  logic                   preq_valid;
  logic                   preq_ready = 1'b0;
  logic [BUFFER_BITS-1:0] preq_buf;
  logic [PAGE_BITS-1:0]   preq_page;
  logic                   pret_valid = 1'b0;
  logic                   pret_ready;
  logic [BUFFER_BITS-1:0] pret_buf = '0;
  logic [7:0]             pret_beat = '0;
  logic [127:0]           pret_data = '0;

  // status and counters
  logic tracker_idle;
  logic count_hit;
  logic count_miss;
  logic count_page_request;
  logic count_page_reject;
  logic count_return_drop;

  // between the units
  logic [LEVEL_BITS-1:0]                      match_level;
  logic [INDEX_BITS-1:0]                      match_index;
  logic                                       match_advance;
  logic [LEVEL_BITS-1:0]                      probe_level;
  logic [INDEX_BITS-1:0]                      probe_index;
  logic                                       probe_pending;
  logic                                       reject_hold;
  logic                                       parent_pending;
  logic                                       entry_free;
  logic                                       probe_join;
  logic                                       probe_allocate;
  logic [REQUESTER_BITS-1:0]                  probe_requester;
  logic                                       probe_waiter;
  logic                                       probe_parent_root;
  logic                                       probe_parent_cached;
  logic [SLOT_BITS-1:0]                       probe_parent_slot;
  logic [PENDING_ENTRIES-1:0]                 parent_pin_valid;
  logic [PENDING_ENTRIES-1:0][SLOT_BITS-1:0]  parent_pin_slot;
  logic                                       fill_pending;
  logic [BUFFER_BITS-1:0]                     fill_next_entry;
  logic [LEVEL_BITS-1:0]                      fill_level;
  logic [INDEX_BITS-1:0]                      fill_index;
  logic                                       fill_tag_write;
  logic                                       fill_start;
  logic [BUFFER_BITS-1:0]                     fill_entry;
  logic [SLOT_BITS-1:0]                       fill_slot;
  logic                                       fill_done;
  logic [REQUESTERS-1:0]                      release_waiters;
  logic                                       victim_found;
  logic [SLOT_BITS-1:0]                       victim_slot;
  logic                                       fill_request;
  logic [ENTRY_BITS-1:0]                      fill_row;
  logic [DIGEST_BITS-1:0]                     fill_data;
  logic                                       fill_grant;
  logic [PENDING_ENTRIES-1:0]                 entry_counting;
  logic [PENDING_ENTRIES-1:0]                 entry_clear;
  logic [PENDING_ENTRIES-1:0]                 beats_done;
  logic                                       fill_read;
  logic [BUFFER_BITS-1:0]                     fill_read_buffer;
  logic [7:0]                                 fill_read_row;
  logic [127:0]                               fill_read_data;

  htv_page_cache u_page_cache (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .cfg_clear           (cfg_clear),
    .cfg_levels          (cfg_levels),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_level        (lookup_level),
    .lookup_index        (lookup_index),
    .lookup_entry        (lookup_entry),
    .answer_valid        (answer_valid),
    .answer_id           (answer_id),
    .answer_status       (answer_status),
    .answer_digest       (answer_digest),
    .match_level         (match_level),
    .match_index         (match_index),
    .match_advance       (match_advance),
    .probe_level         (probe_level),
    .probe_index         (probe_index),
    .probe_pending       (probe_pending),
    .reject_hold         (reject_hold),
    .parent_pending      (parent_pending),
    .entry_free          (entry_free),
    .probe_join          (probe_join),
    .probe_allocate      (probe_allocate),
    .probe_requester     (probe_requester),
    .probe_waiter        (probe_waiter),
    .probe_parent_root   (probe_parent_root),
    .probe_parent_cached (probe_parent_cached),
    .probe_parent_slot   (probe_parent_slot),
    .parent_pin_valid    (parent_pin_valid),
    .parent_pin_slot     (parent_pin_slot),
    .fill_start          (fill_start),
    .fill_tag_write      (fill_tag_write),
    .fill_level          (fill_level),
    .fill_index          (fill_index),
    .victim_found        (victim_found),
    .victim_slot         (victim_slot),
    .fill_request        (fill_request),
    .fill_slot           (fill_slot),
    .fill_row            (fill_row),
    .fill_data           (fill_data),
    .fill_grant          (fill_grant),
    .fill_done           (fill_done),
    .release_waiters     (release_waiters),
    .count_hit           (count_hit),
    .count_miss          (count_miss)
  );

  htv_miss_tracker u_miss_tracker (
    .clk                 (clk),
    .rst                 (rst),
    .port_enable         (port_enable),
    .cfg_clear           (cfg_clear),
    .cfg_level_base      (cfg_level_base),
    .match_level         (match_level),
    .match_index         (match_index),
    .match_advance       (match_advance),
    .probe_level         (probe_level),
    .probe_index         (probe_index),
    .probe_pending       (probe_pending),
    .reject_hold         (reject_hold),
    .parent_pending      (parent_pending),
    .entry_free          (entry_free),
    .probe_join          (probe_join),
    .probe_allocate      (probe_allocate),
    .probe_requester     (probe_requester),
    .probe_waiter        (probe_waiter),
    .probe_parent_root   (probe_parent_root),
    .probe_parent_cached (probe_parent_cached),
    .probe_parent_slot   (probe_parent_slot),
    .parent_pin_valid    (parent_pin_valid),
    .parent_pin_slot     (parent_pin_slot),
    .fill_pending        (fill_pending),
    .fill_next_entry     (fill_next_entry),
    .fill_level          (fill_level),
    .fill_index          (fill_index),
    .fill_start          (fill_start),
    .fill_entry          (fill_entry),
    .fill_slot           (fill_slot),
    .fill_done           (fill_done),
    .release_waiters     (release_waiters),
    .entry_counting      (entry_counting),
    .entry_clear         (entry_clear),
    .beats_done          (beats_done),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_buffer          (job_buffer),
    .job_level           (job_level),
    .job_index           (job_index),
    .job_root            (job_root),
    .result_valid        (result_valid),
    .result_buffer       (result_buffer),
    .result_match        (result_match),
    .preq_valid          (preq_valid),
    .preq_ready          (preq_ready),
    .preq_buf            (preq_buf),
    .preq_page           (preq_page),
    .wake_valid          (wake_valid),
    .wake_ids            (wake_ids),
    .wake_pass           (wake_pass),
    .tracker_idle        (tracker_idle),
    .count_page_request  (count_page_request),
    .count_page_reject   (count_page_reject)
  );

  htv_pending_array u_pending_array (
    .clk                (clk),
    .rst                (rst),
    .port_enable        (port_enable),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .pret_valid         (pret_valid),
    .pret_ready         (pret_ready),
    .pret_buf           (pret_buf),
    .pret_beat          (pret_beat),
    .pret_data          (pret_data),
    .entry_counting     (entry_counting),
    .entry_clear        (entry_clear),
    .beats_done         (beats_done),
    .count_return_drop  (count_return_drop),
    .buffer_read        (buffer_read),
    .buffer_read_buffer (buffer_read_buffer),
    .buffer_read_row    (buffer_read_row),
    .buffer_read_data   (buffer_read_data),
    .fill_read          (fill_read),
    .fill_read_buffer   (fill_read_buffer),
    .fill_read_row      (fill_read_row),
    .fill_read_data     (fill_read_data)
  );

  htv_fill_engine u_fill_engine (
    .clk              (clk),
    .rst              (rst),
    .cfg_clear        (cfg_clear),
    .fill_pending     (fill_pending),
    .fill_next_entry  (fill_next_entry),
    .victim_found     (victim_found),
    .victim_slot      (victim_slot),
    .fill_start       (fill_start),
    .fill_entry       (fill_entry),
    .fill_slot        (fill_slot),
    .fill_tag_write   (fill_tag_write),
    .fill_read        (fill_read),
    .fill_read_buffer (fill_read_buffer),
    .fill_read_row    (fill_read_row),
    .fill_read_data   (fill_read_data),
    .fill_request     (fill_request),
    .fill_row         (fill_row),
    .fill_data        (fill_data),
    .fill_grant       (fill_grant),
    .fill_done        (fill_done)
  );

  //--------------------------------------------------------------------------
  // errors and the end of a run

  int errors = 0;
  bit verbose = 1'b0;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  string test_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      dump_state();
      $finish;
    end
  end

  always @(negedge clk) begin
    if (verbose && (u_miss_tracker.request_load || u_miss_tracker.request_move || u_miss_tracker.preq_accept)) begin
      $display("cycle %0d: load %b best %b move %b accept %b A %b/%0d full %b preq_ready %b", cycle,
               u_miss_tracker.request_load, u_miss_tracker.request_best, u_miss_tracker.request_move,
               u_miss_tracker.preq_accept, u_miss_tracker.request_valid, u_miss_tracker.request_entry,
               u_miss_tracker.preq_full, preq_ready);
    end
  end

  task automatic dump_state();
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      $display("entry %0d state %0d page %0d/%0d waiters %b root %b cached %b ref %0d count %0d mismatch %b",
               e, u_miss_tracker.state[e], u_miss_tracker.level[e], u_miss_tracker.index[e],
               u_miss_tracker.waiters[e], u_miss_tracker.parent_root[e], u_miss_tracker.parent_cached[e],
               u_miss_tracker.parent_ref[e], u_pending_array.beat_count[e], u_miss_tracker.mismatch[e]);
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      $display("requester %0d valid %b in_flight %b blocked %b depth %0d page %0d/%0d pin %b/%0d",
               r, lookup_valid[r], u_page_cache.request_in_flight[r],
               u_page_cache.request_blocked[r], u_page_cache.request_depth[r],
               lookup_level[r], lookup_index[r],
               u_page_cache.pin_valid[r], u_page_cache.pin_slot[r]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      $display("slot %0d valid %b page %0d/%0d", k, u_page_cache.tag_valid[k], u_page_cache.tag_level[k], u_page_cache.tag_index[k]);
    end
    $display("fill phase %0d entry %0d row %0d; compare valid %b; bank valid %b; offer %b; request %b preq %b",
             u_fill_engine.phase, fill_entry, u_fill_engine.row, u_page_cache.compare_valid,
             u_page_cache.bank_valid, u_miss_tracker.offer_valid, u_miss_tracker.request_valid, preq_valid);
    $display("dma outstanding %0d, tree phases %0d %0d", outstanding.size(), tree_phase[0], tree_phase[1]);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  //--------------------------------------------------------------------------
  // tree model: a leaf row is a function of its place, a digest is a sum of
  // rotated rows, so a missing or stale row changes it

  int levels;
  int top_children;
  logic [255:0] digest_memo [longint];

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] leaf_row(input int index, input int row);
    logic [63:0] seed;
    seed = {32'(index), 24'(row), 8'h5A};
    return {mix64(seed), mix64(seed ^ 64'h1)};
  endfunction

  function automatic logic [255:0] row_term(input logic [127:0] data, input int row);
    logic [255:0] term;
    term = {data, data ^ {16{8'(row)}}};
    term = (term << row) | (term >> (256 - row));
    return term ^ {4{mix64(64'(row) + 64'd77)}};
  endfunction

  function automatic logic [255:0] filler_digest(input int level, input int index, input int entry);
    logic [63:0] seed;
    seed = {8'(level), 24'(index), 24'(entry), 8'hC3};
    return {mix64(seed), mix64(seed + 1), mix64(seed + 2), mix64(seed + 3)};
  endfunction

  function automatic logic [255:0] page_digest(input int level, input int index);
    longint key;
    logic [255:0] digest;
    key = (longint'(level) << 32) | longint'(index);
    if (digest_memo.exists(key)) begin
      return digest_memo[key];
    end
    digest = '0;
    for (int r = 0; r < 256; r++) begin
      digest = digest ^ row_term(page_row(level, index, r), r);
    end
    digest_memo[key] = digest;
    return digest;
  endfunction

  function automatic logic [255:0] entry_digest(input int level, input int index, input int entry);
    if (level == 0) begin
      return {leaf_row(index, 2 * entry), leaf_row(index, 2 * entry + 1)};
    end
    if (level == levels - 1 && entry >= top_children) begin
      return filler_digest(level, index, entry);
    end
    return page_digest(level - 1, index * 128 + entry);
  endfunction

  function automatic logic [127:0] page_row(input int level, input int index, input int row);
    logic [255:0] digest;
    if (level == 0) begin
      return leaf_row(index, row);
    end
    digest = entry_digest(level, index, row / 2);
    return row[0] ? digest[127:0] : digest[255:128];
  endfunction

  function automatic logic [255:0] root_digest();
    return page_digest(levels - 1, 0);
  endfunction

  function automatic logic [PAGE_BITS-1:0] page_number(input int level, input int index);
    return cfg_level_base[level] + PAGE_BITS'(index);
  endfunction

  task automatic configure(input int level_count, input int children);
    levels = level_count;
    top_children = children;
    digest_memo.delete();
    cfg_levels = LEVEL_BITS'(level_count);
    for (int l = 0; l < MAX_LEVELS; l++) begin
      cfg_level_base[l] = PAGE_BITS'((l + 1) << 24);
    end
    void'(root_digest());
    @(negedge clk);
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // peeks into the design, used by checks and to aim races

  function automatic bit page_cached(input int level, input int index);
    for (int s = 0; s < SLOTS; s++) begin
      if (u_page_cache.tag_valid[s] && u_page_cache.tag_level[s] == LEVEL_BITS'(level)
          && u_page_cache.tag_index[s] == INDEX_BITS'(index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit page_tracked(input int level, input int index);
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (u_miss_tracker.live[e] && u_miss_tracker.level[e] == LEVEL_BITS'(level)
          && u_miss_tracker.index[e] == INDEX_BITS'(index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // page DMA

  typedef struct {
    int buffer;
    int level;
    int index;
    int serial;
    int beats_left[$];
    int corrupt;
    int duplicate;
    int extra;
    bit held;
  } request_t;

  longint lookups_issued = 0;
  request_t outstanding[$];
  int dma_ready_percent = 70;
  int dma_beat_percent = 60;
  int dma_stray_percent = 0;
  int dma_wait_requests = 0;
  int dma_wait_cycles = 0;
  bit dma_lowest_first = 1'b0;
  bit dma_hold_leaves = 1'b0;
  int dma_corrupt_level = -1;
  int dma_corrupt_index = -1;
  int dma_corrupt_count = 0;
  int dma_duplicate_count = 0;
  int dma_extra_count = 0;
  int dma_late_extra[$];
  longint requests_seen = 0;
  longint beats_sent = 0;
  longint strays_sent = 0;
  int request_serial = 0;
  int idle_count = 0;
  int pick;
  bit preq_ready_next;
  bit dma_open = 1'b0;
  bit sending = 1'b0;
  int sending_request = -1;
  bit sending_stray = 1'b0;
  request_t request;

  function automatic int choose_request();
    int candidates[$];
    int best_level;
    best_level = 99;
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i].beats_left.size() + outstanding[i].extra == 0) begin
        continue;
      end
      if (dma_hold_leaves && outstanding[i].held && outstanding[i].beats_left.size() <= 128) begin
        continue;
      end
      if (dma_lowest_first && outstanding[i].level < best_level) begin
        best_level = outstanding[i].level;
        candidates.delete();
      end
      if (!dma_lowest_first || outstanding[i].level == best_level) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      outstanding.delete();
      preq_ready <= 1'b0;
      pret_valid <= 1'b0;
      sending = 1'b0;
      idle_count = 0;
    end else begin
      // request port: the ready driven now decides the transfer at the next edge
      preq_ready_next = ($urandom_range(99) < dma_ready_percent);
      preq_ready <= preq_ready_next;
      if (preq_valid && preq_ready_next) begin
        request.buffer = int'(preq_buf);
        request.level = int'(preq_page >> 24) - 1;
        request.index = int'(preq_page & 32'h00FF_FFFF);
        request.serial = request_serial++;
        request.beats_left.delete();
        for (int b = 0; b < 256; b++) begin
          request.beats_left.push_back(b);
        end
        request.corrupt = -1;
        request.duplicate = -1;
        request.extra = 0;
        request.held = dma_hold_leaves && request.level == 0 && request.serial < 5;
        if (request.level == dma_corrupt_level && request.index == dma_corrupt_index && dma_corrupt_count > 0) begin
          request.corrupt = $urandom_range(255);
          dma_corrupt_count--;
        end
        if (dma_duplicate_count > 0 && request.level == 0) begin
          request.duplicate = $urandom_range(254);
          request.beats_left.delete(request.duplicate + 1);
          request.beats_left.push_back(request.duplicate);
          dma_duplicate_count--;
        end
        if (dma_extra_count > 0) begin
          request.extra = 3;
          dma_extra_count--;
        end
        for (int i = 0; i < outstanding.size(); i++) begin
          if (outstanding[i].buffer == request.buffer && outstanding[i].beats_left.size() != 0) begin
            fail($sformatf("request for buffer %0d while its last request is still open", request.buffer));
          end
        end
        // a page has at most one live entry
        for (int e = 0; e < PENDING_ENTRIES; e++) begin
          if (e != request.buffer && u_miss_tracker.live[e]
              && u_miss_tracker.level[e] == LEVEL_BITS'(request.level)
              && u_miss_tracker.index[e] == INDEX_BITS'(request.index)) begin
            fail($sformatf("page %0d/%0d requested twice", request.level, request.index));
          end
        end
        outstanding.push_back(request);
        requests_seen++;
        if (verbose) begin
          $display("cycle %0d: request buffer %0d page %0d/%0d", cycle, request.buffer, request.level, request.index);
        end
        check_request_order(request.level, request.index);
      end

      // return port: a beat shown while pret_ready is high is taken at the next edge
      if (!sending) begin
        idle_count++;
        // extra beats follow the 256th at once, to meet the entry before it
        // leaves the receiving state
        for (int i = 0; i < outstanding.size(); i++) begin
          if (!sending && outstanding[i].beats_left.size() == 0 && outstanding[i].extra > 0) begin
            send_beat(i);
          end
        end
        if (outstanding.size() >= dma_wait_requests || idle_count > dma_wait_cycles) begin
          dma_open = 1'b1;
        end
        if (outstanding.size() == 0) begin
          dma_open = 1'b0;
        end
        if (dma_open && !sending) begin
          if ($urandom_range(99) < dma_beat_percent) begin
            pick = choose_request();
            if (pick >= 0) begin
              send_beat(pick);
            end
          end
        end
        if (!sending && $urandom_range(99) < dma_stray_percent) begin
          send_stray();
        end
      end
      pret_valid <= sending;
      if (sending && pret_ready) begin
        beats_sent++;
        if (sending_stray) begin
          strays_sent++;
        end
        sending = 1'b0;
        sending_stray = 1'b0;
      end
      for (int i = outstanding.size() - 1; i >= 0; i--) begin
        if (outstanding[i].beats_left.size() == 0 && outstanding[i].extra == 0) begin
          outstanding.delete(i);
        end
      end
    end
  end

  task automatic send_beat(input int i);
    int slot;
    int beat;
    logic [127:0] data;
    if (outstanding[i].beats_left.size() == 0) begin
      beat = $urandom_range(255);
      outstanding[i].extra--;
    end else begin
      slot = $urandom_range(outstanding[i].beats_left.size() - 1);
      beat = outstanding[i].beats_left[slot];
      outstanding[i].beats_left.delete(slot);
    end
    data = page_row(outstanding[i].level, outstanding[i].index, beat);
    if (beat == outstanding[i].corrupt) begin
      data[5] = ~data[5];
    end
    pret_buf <= BUFFER_BITS'(outstanding[i].buffer);
    pret_beat <= 8'(beat);
    pret_data <= data;
    sending = 1'b1;
    idle_count = 0;
  endtask

  // a stray goes to a buffer that is not counting and cannot start to in
  // the two cycles before the beat is checked
  task automatic send_stray();
    int buffer;
    buffer = $urandom_range(7);
    if (buffer < PENDING_ENTRIES) begin
      // FREE, QUEUED, RECEIVING and REJECTED
      if (u_miss_tracker.state[buffer] <= 3'd2 || u_miss_tracker.state[buffer] == 3'd7) begin
        return;
      end
    end
    pret_buf <= BUFFER_BITS'(buffer);
    pret_beat <= 8'($urandom_range(255));
    pret_data <= {4{$urandom()}};
    sending = 1'b1;
    sending_stray = 1'b1;
  endtask

  // a page is requested only when its parent is cached, tracked or the top
  bit check_order = 1'b1;

  task automatic check_request_order(input int level, input int index);
    if (!check_order || level == levels - 1) begin
      return;
    end
    if (!page_cached(level + 1, index >> 7) && !page_tracked(level + 1, index >> 7)) begin
      fail($sformatf("page %0d/%0d requested while its parent is neither cached nor tracked", level, index));
    end
  endtask

  //--------------------------------------------------------------------------
  // tree lanes

  typedef enum {TREE_IDLE, TREE_READ, TREE_HASH, TREE_LOOKUP_WAIT, TREE_LOOKUP, TREE_ANSWER, TREE_RESULT} tree_phase_t;

  tree_phase_t tree_phase [TREE_LANES];
  int tree_row [TREE_LANES];
  int tree_delay [TREE_LANES];
  int tree_buffer [TREE_LANES];
  int tree_level [TREE_LANES];
  int tree_index [TREE_LANES];
  bit tree_root [TREE_LANES];
  logic [255:0] tree_sum [TREE_LANES];
  logic [255:0] tree_expected [TREE_LANES];
  int tree_hold [TREE_LANES];
  int result_hold = 0;
  bit mismatch_coming = 1'b0;
  int tree_hash_min = 20;
  int tree_hash_max = 200;
  longint tree_results = 0;
  longint tree_mismatches = 0;

  always @(negedge clk) begin
    for (int t = 0; t < TREE_LANES; t++) begin
      if (rst) begin
        tree_phase[t] = TREE_IDLE;
        job_ready[t] <= 1'b0;
        buffer_read[t] <= 1'b0;
        result_valid[t] <= 1'b0;
        lookup_valid[TREE_LANE_ID0 + t] <= 1'b0;
      end else begin
        result_valid[t] <= 1'b0;
        case (tree_phase[t])
          TREE_IDLE: begin
            job_ready[t] <= 1'b1;
            if (job_valid[t]) begin
              tree_buffer[t] = int'(job_buffer);
              tree_level[t] = int'(job_level);
              tree_index[t] = int'(job_index);
              tree_root[t] = job_root;
              tree_row[t] = 0;
              tree_sum[t] = '0;
              tree_phase[t] = TREE_READ;
              if (!job_root && !page_cached(tree_level[t] + 1, tree_index[t] >> 7)) begin
                fail($sformatf("job for page %0d/%0d while its parent is not cached", tree_level[t], tree_index[t]));
              end
              if (job_root != (tree_level[t] == levels - 1)) begin
                fail("job_root disagrees with the level");
              end
            end
          end
          TREE_READ: begin
            job_ready[t] <= 1'b0;
            if (tree_row[t] >= 2) begin
              tree_sum[t] = tree_sum[t] ^ row_term(buffer_read_data[t], tree_row[t] - 2);
            end
            if (tree_row[t] < 256) begin
              buffer_read[t] <= 1'b1;
              buffer_read_buffer[t] <= BUFFER_BITS'(tree_buffer[t]);
              buffer_read_row[t] <= 8'(tree_row[t]);
            end else begin
              buffer_read[t] <= 1'b0;
            end
            tree_row[t]++;
            if (tree_row[t] == 258) begin
              tree_delay[t] = tree_hash_min + $urandom_range(tree_hash_max - tree_hash_min);
              tree_phase[t] = TREE_HASH;
            end
          end
          TREE_HASH: begin
            tree_delay[t]--;
            if (tree_delay[t] <= 0) begin
              if (tree_root[t]) begin
                tree_expected[t] = root_digest();
                tree_hold[t] = result_hold;
                tree_phase[t] = TREE_RESULT;
              end else begin
                lookup_valid[TREE_LANE_ID0 + t] <= 1'b1;
                lookup_level[TREE_LANE_ID0 + t] <= LEVEL_BITS'(tree_level[t] + 1);
                lookup_index[TREE_LANE_ID0 + t] <= INDEX_BITS'(tree_index[t] >> 7);
                lookup_entry[TREE_LANE_ID0 + t] <= ENTRY_BITS'(tree_index[t] & 127);
                lookups_issued++;
                tree_phase[t] = lookup_ready[TREE_LANE_ID0 + t] ? TREE_LOOKUP : TREE_LOOKUP_WAIT;
              end
            end
          end
          TREE_LOOKUP_WAIT: begin
            if (lookup_ready[TREE_LANE_ID0 + t]) begin
              tree_phase[t] = TREE_LOOKUP;
            end
          end
          TREE_LOOKUP: begin
            lookup_valid[TREE_LANE_ID0 + t] <= 1'b0;
            tree_phase[t] = TREE_ANSWER;
          end
          TREE_ANSWER: begin
            if (answer_valid && answer_id == REQUESTER_BITS'(TREE_LANE_ID0 + t)) begin
              if (answer_status != LOOKUP_HIT) begin
                fail($sformatf("tree lane %0d parent lookup answered %0d", t, answer_status));
              end
              tree_expected[t] = answer_digest;
              if (answer_digest != entry_digest(tree_level[t] + 1, tree_index[t] >> 7, tree_index[t] & 127)) begin
                fail($sformatf("tree lane %0d read a wrong parent digest", t));
              end
              tree_hold[t] = result_hold;
              tree_phase[t] = TREE_RESULT;
            end
          end
          TREE_RESULT: begin
            // a mismatch can be held back and announced, to aim lookups at it
            if (tree_hold[t] > 0 && tree_sum[t] != tree_expected[t]) begin
              tree_hold[t]--;
              mismatch_coming = 1'b1;
            end else begin
              result_valid[t] <= 1'b1;
              result_buffer[t] <= BUFFER_BITS'(tree_buffer[t]);
              result_match[t] <= (tree_sum[t] == tree_expected[t]);
              tree_results++;
              if (tree_sum[t] != tree_expected[t]) begin
                tree_mismatches++;
              end
              tree_phase[t] = TREE_IDLE;
            end
          end
          default: begin
            tree_phase[t] = TREE_IDLE;
          end
        endcase
      end
    end
  end

  //--------------------------------------------------------------------------
  // monitors

  bit waiting [REQUESTERS];
  bit wake_seen [REQUESTERS];
  bit wake_seen_pass [REQUESTERS];
  longint counted_hits = 0;
  longint counted_misses = 0;
  longint counted_requests = 0;
  longint counted_rejects = 0;
  longint counted_drops = 0;
  longint answers_fail = 0;
  longint answers_wait = 0;
  longint answers_hit = 0;

  always @(negedge clk) begin
    if (rst) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        waiting[r] = 1'b0;
      end
    end else begin
      counted_hits += longint'(count_hit);
      counted_misses += longint'(count_miss);
      counted_requests += longint'(count_page_request);
      counted_rejects += longint'(count_page_reject);
      counted_drops += longint'(count_return_drop);
      if (wake_valid) begin
        for (int r = 0; r < REQUESTERS; r++) begin
          if (wake_ids[r]) begin
            if (!waiting[r]) begin
              fail($sformatf("wake for requester %0d that is not waiting", r));
            end
            waiting[r] = 1'b0;
            wake_seen[r] = 1'b1;
            wake_seen_pass[r] = wake_pass;
          end
        end
      end
      if (answer_valid) begin
        if (waiting[answer_id]) begin
          fail($sformatf("answer for requester %0d while it waits for a wake", answer_id));
        end
        case (answer_status)
          LOOKUP_HIT: answers_hit++;
          LOOKUP_WAIT: begin
            answers_wait++;
            waiting[answer_id] = 1'b1;
          end
          LOOKUP_FAIL: answers_fail++;
          default: fail("answer status out of range");
        endcase
      end
    end
  end

  // where lookups of a page meet its last row write: compare cycle minus
  // the fill_done cycle
  longint last_fill_done = -1000;
  int last_fill_level = -1;
  int last_fill_index = -1;
  int race_offsets [int];
  longint race_commit [REQUESTERS];
  int race_level [REQUESTERS];
  int race_index [REQUESTERS];
  int victim_lookups = 0;
  int refill_lookups = 0;
  int victim_level = -1;
  int victim_index = -1;
  int refill_level = -1;
  int refill_index = -1;
  bit victim_refilling = 1'b0;

  longint complete_waiting = 0;
  longint held_by_reject = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (u_page_cache.compare_valid && reject_hold) begin
        held_by_reject++;
      end
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        if (u_miss_tracker.state[e] == 3'd3 && u_miss_tracker.pending_link[e]) begin
          complete_waiting++;
        end
      end
      if (fill_done) begin
        last_fill_done = cycle;
        last_fill_level = int'(u_miss_tracker.level[fill_entry]);
        last_fill_index = int'(u_miss_tracker.index[fill_entry]);
        victim_refilling = 1'b0;
        for (int r = 0; r < REQUESTERS; r++) begin
          if (race_commit[r] >= cycle - 6 && race_level[r] == last_fill_level && race_index[r] == last_fill_index) begin
            race_offsets[int'(race_commit[r] - cycle)] = 1;
          end
        end
      end
      if (u_page_cache.compare_commit) begin
        race_commit[u_page_cache.compare_id] = cycle;
        race_level[u_page_cache.compare_id] = int'(u_page_cache.compare_level);
        race_index[u_page_cache.compare_id] = int'(u_page_cache.compare_index);
        if (cycle - last_fill_done <= 6 && int'(u_page_cache.compare_level) == last_fill_level
            && int'(u_page_cache.compare_index) == last_fill_index) begin
          race_offsets[int'(cycle - last_fill_done)] = 1;
        end
        if (victim_refilling && int'(u_page_cache.compare_level) == victim_level
            && int'(u_page_cache.compare_index) == victim_index) begin
          victim_lookups++;
        end
        if (victim_refilling && int'(u_page_cache.compare_level) == refill_level
            && int'(u_page_cache.compare_index) == refill_index) begin
          refill_lookups++;
        end
      end
      if (fill_start) begin
        refill_level = int'(u_miss_tracker.level[fill_next_entry]);
        refill_index = int'(u_miss_tracker.index[fill_next_entry]);
        if (u_page_cache.tag_valid[victim_slot]) begin
          victim_level = int'(u_page_cache.tag_level[victim_slot]);
          victim_index = int'(u_page_cache.tag_index[victim_slot]);
          victim_refilling = 1'b1;
        end
        for (int r = 0; r < REQUESTERS; r++) begin
          if (u_page_cache.pin_valid[r] && u_page_cache.pin_slot[r] == victim_slot) begin
            fail("victim is pinned by a requester");
          end
        end
        for (int e = 0; e < PENDING_ENTRIES; e++) begin
          if (parent_pin_valid[e] && parent_pin_slot[e] == victim_slot) begin
            fail("victim is the parent of a tracker entry");
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // data lanes

  longint blocks_passed = 0;
  longint blocks_failed = 0;

  task automatic lookup(input int r, input int level, input int index, input int entry,
                        output logic [1:0] status, output logic [255:0] digest);
    lookup_valid[r] = 1'b1;
    lookup_level[r] = LEVEL_BITS'(level);
    lookup_index[r] = INDEX_BITS'(index);
    lookup_entry[r] = ENTRY_BITS'(entry);
    lookups_issued++;
    while (!lookup_ready[r]) begin
      @(negedge clk);
    end
    @(negedge clk);
    lookup_valid[r] = 1'b0;
    while (!(answer_valid && answer_id == REQUESTER_BITS'(r))) begin
      @(negedge clk);
    end
    status = answer_status;
    digest = answer_digest;
  endtask

  task automatic check_block(input int r, input int block, output bit passed);
    logic [1:0] status;
    logic [255:0] digest;
    logic [255:0] expected;
    expected = entry_digest(0, block >> 7, block & 127);
    lookup(r, 0, block >> 7, block & 127, status, digest);
    if (status == LOOKUP_WAIT) begin
      wake_seen[r] = 1'b0;
      do begin
        @(negedge clk);
      end while (!(wake_valid && wake_ids[r]));
      if (!wake_pass) begin
        passed = 1'b0;
        blocks_failed++;
        return;
      end
      @(negedge clk);
      lookup(r, 0, block >> 7, block & 127, status, digest);
      if (status != LOOKUP_HIT) begin
        fail($sformatf("lane %0d: repeated lookup after a pass wake answered %0d", r, status));
      end
    end
    if (status == LOOKUP_FAIL) begin
      passed = 1'b0;
      blocks_failed++;
      return;
    end
    if (digest != expected) begin
      fail($sformatf("lane %0d block %0d: wrong digest", r, block));
    end
    passed = 1'b1;
    blocks_passed++;
  endtask

  task automatic expect_block(input int r, input int block, input bit expected_pass);
    bit passed;
    check_block(r, block, passed);
    if (passed != expected_pass) begin
      fail($sformatf("lane %0d block %0d: %s, expected %s", r, block,
                     passed ? "pass" : "fail", expected_pass ? "pass" : "fail"));
    end
  endtask

  int lanes_running = 0;

  task automatic wait_lanes();
    while (lanes_running != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      if (tracker_idle && outstanding.size() == 0 && !sending && u_fill_engine.phase == 2'd0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic reset_design();
    @(negedge clk);
    rst = 1'b1;
    port_enable = 1'b0;
    wait_cycles(8);
    port_enable = 1'b1;
    rst = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_counters(input string where);
    if (counted_hits + counted_misses != lookups_issued) begin
      fail($sformatf("%s: %0d hits and %0d misses counted for %0d lookups", where, counted_hits, counted_misses, lookups_issued));
    end
    if (counted_requests != requests_seen) begin
      fail($sformatf("%s: %0d requests counted, %0d seen", where, counted_requests, requests_seen));
    end
    if (counted_drops != beats_sent - 256 * requests_seen) begin
      fail($sformatf("%s: %0d drops counted, %0d beats sent for %0d requests", where, counted_drops, beats_sent, requests_seen));
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      if (waiting[r]) begin
        fail($sformatf("%s: requester %0d still waits", where, r));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // tests

  // cold miss through three levels, then a sibling page and a repeat
  task automatic test_cold();
    configure(3, 4);
    expect_block(0, 5, 1'b1);
    if (requests_seen != 3) begin
      fail($sformatf("cold miss made %0d requests, expected 3", requests_seen));
    end
    expect_block(1, 130, 1'b1);
    if (requests_seen != 4) begin
      fail($sformatf("sibling miss made %0d requests in all, expected 4", requests_seen));
    end
    expect_block(2, 7, 1'b1);
    if (requests_seen != 4) begin
      fail("a cached page was requested again");
    end
    wait_idle();
  endtask

  // leaves complete before their parents and wait in their buffers
  task automatic test_leaves(input int level_count);
    int blocks[5];
    configure(level_count, level_count == 2 ? 128 : 4);
    dma_lowest_first = 1'b1;
    dma_wait_requests = 6;
    dma_wait_cycles = 400;
    if (level_count == 3) begin
      blocks = '{0, 128 * 1 + 3, 128 * 128 + 9, 128 * 129 + 1, 128 * 2 + 77};
    end else begin
      blocks = '{0, 128 * 1 + 3, 128 * 2 + 9, 128 * 3 + 1, 128 * 4 + 77};
    end
    fork
      expect_block(0, blocks[0], 1'b1);
      expect_block(1, blocks[1], 1'b1);
      expect_block(2, blocks[2], 1'b1);
      expect_block(3, blocks[3], 1'b1);
      expect_block(4, blocks[4], 1'b1);
    join
    wait_idle();
    if (complete_waiting == 0) begin
      fail("no complete page waited for its parent");
    end
    $display("%0d levels: complete pages waited %0d entry-cycles for their parents", level_count, complete_waiting);
    complete_waiting = 0;
    dma_lowest_first = 1'b0;
    dma_wait_requests = 0;
    dma_wait_cycles = 0;
  endtask

  // lookups in every cycle around the last row write of a fill; a lookup
  // shown in cycle c compares in cycle c + 3, and the last write comes seven
  // cycles after the read of buffer row 249
  task automatic test_last_write();
    int bases[4] = '{-3, 1, -2, 0};
    configure(3, 4);
    expect_block(0, 0, 1'b1);
    for (int round = 0; round < 4; round++) begin
      int page;
      page = round + 1;
      lanes_running++;
      fork
          begin
          expect_block(0, page * 128 + 1, 1'b1);
          lanes_running--;
        end
      join_none
      do begin
        @(negedge clk);
      end while (!(u_fill_engine.phase == 2'd2 && u_fill_engine.row == 7'd124
                   && u_miss_tracker.index[fill_entry] == INDEX_BITS'(page)
                   && u_miss_tracker.level[fill_entry] == '0));
      for (int lane = 1; lane < 5; lane++) begin
        automatic int own_lane = lane;
        automatic int delay = 4 + bases[round] + lane - 1;
        lanes_running++;
        fork
          begin
            wait_cycles(delay);
            expect_block(own_lane, page * 128 + 10 + own_lane, 1'b1);
            lanes_running--;
          end
        join_none
      end
      wait_lanes();
    end
    wait_idle();
    for (int offset = -3; offset <= 3; offset++) begin
      if (!race_offsets.exists(offset)) begin
        fail($sformatf("no lookup compared %0d cycles from its page's last row write", offset));
      end
    end
  endtask

  // more pages than slots, with lookups aimed at each victim slot while it
  // refills, both at its old page and at the page coming in
  task automatic refill_lane(input int lane);
    for (int n = 0; n < 60; n++) begin
      int block;
      if (victim_refilling && victim_level == 0 && $urandom_range(2) == 1) begin
        block = victim_index * 128 + int'($urandom_range(127));
      end else if (victim_refilling && refill_level == 0 && $urandom_range(1) == 1) begin
        block = refill_index * 128 + int'($urandom_range(127));
      end else begin
        block = int'($urandom_range(40 * 128 - 1));
      end
      expect_block(lane, block, 1'b1);
      wait_cycles($urandom_range(30));
    end
  endtask

  task automatic test_refill();
    configure(2, 128);
    for (int lane = 0; lane < 5; lane++) begin
      automatic int own_lane = lane;
      lanes_running++;
      fork
        begin
          refill_lane(own_lane);
          lanes_running--;
        end
      join_none
    end
    wait_lanes();
    wait_idle();
    if (victim_lookups == 0 || refill_lookups == 0) begin
      fail("no lookup reached a victim slot during its refill");
    end
    $display("lookups during a refill: %0d of the old page, %0d of the new one", victim_lookups, refill_lookups);
  endtask

  // stray, duplicate, extra and late page returns
  task automatic test_returns();
    configure(2, 128);
    expect_block(0, 0, 1'b1);
    dma_stray_percent = 30;
    dma_extra_count = 2;
    fork
      expect_block(1, 128 * 5 + 1, 1'b1);
      expect_block(2, 128 * 6 + 1, 1'b1);
      expect_block(3, 128 * 7 + 1, 1'b1);
    join
    wait_idle();
    // a duplicate beat costs its page
    dma_duplicate_count = 1;
    expect_block(1, 128 * 8 + 1, 1'b0);
    wait_idle();
    if (counted_rejects != 1) begin
      fail($sformatf("duplicate beat: %0d rejects counted, expected 1", counted_rejects));
    end
    expect_block(1, 128 * 8 + 1, 1'b1);
    dma_stray_percent = 0;
    wait_idle();
    if (strays_sent == 0) begin
      fail("no stray beat was sent");
    end
    $display("strays %0d, drops %0d", strays_sent, counted_drops);
  endtask

  // a rejected parent takes its pending children with it
  task automatic test_cascade();
    configure(3, 4);
    check_order = 1'b0;
    dma_corrupt_level = 1;
    dma_corrupt_index = 0;
    dma_corrupt_count = 1;
    dma_hold_leaves = 1'b1;
    result_hold = 3;
    fork
      expect_block(0, 1, 1'b0);
      expect_block(1, 128 + 1, 1'b0);
      expect_block(2, 256 + 1, 1'b0);
      begin
        // aim a lookup at the rejection: the pulse comes three cycles after
        // the announcement, the rejection two cycles after the pulse, and a
        // lookup compares three cycles after it is shown
        do begin
          @(negedge clk);
          #0.01;
        end while (!mismatch_coming);
        wait_cycles(2);
        fork
          begin
            bit passed;
            check_block(3, 1, passed);
          end
          begin
            bit passed;
            @(negedge clk);
            check_block(4, 1, passed);
          end
        join
      end
    join
    wait_cycles(10);
    if (counted_rejects != 4) begin
      fail($sformatf("cascade: %0d rejects counted, expected 4", counted_rejects));
    end
    if (tracker_idle) begin
      fail("tracker idle while rejected pages still wait for beats");
    end
    // late beats of the rejected children
    dma_hold_leaves = 1'b0;
    result_hold = 0;
    wait_idle();
    expect_block(0, 1, 1'b1);
    expect_block(1, 128 + 1, 1'b1);
    wait_idle();
    if (held_by_reject == 0) begin
      fail("no lookup met a rejection in its cycle");
    end
    check_order = 1'b1;
  endtask

  // a configuration load clears every tag
  task automatic test_clear();
    longint misses_before;
    configure(2, 128);
    fork
      expect_block(0, 1, 1'b1);
      expect_block(1, 128 + 1, 1'b1);
    join
    wait_idle();
    @(negedge clk);
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    if (u_page_cache.tag_valid != '0) begin
      fail("tags still valid after the clear");
    end
    misses_before = counted_misses;
    expect_block(0, 2, 1'b1);
    if (counted_misses != misses_before + 1) begin
      fail("the first lookup after a clear did not miss");
    end
    wait_idle();
  endtask

  // reset in mid-traffic while the beat counters hold stale counts
  task automatic test_reset();
    configure(3, 4);
    dma_beat_percent = 20;
    fork
      begin
        fork
          expect_block(0, 1, 1'b1);
          expect_block(1, 128 * 128 + 1, 1'b1);
          expect_block(2, 128 * 2 + 5, 1'b1);
        join_none
        do begin
          @(negedge clk);
        end while (!(u_pending_array.beat_count[2] > 50));
        disable fork;
      end
    join
    // no beat in flight, so the counter clock gate is closed when rst comes
    dma_beat_percent = 0;
    wait_cycles(5);
    if (u_pending_array.counter_enable) begin
      fail("the counter clock gate is open before the reset");
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      lookup_valid[r] = 1'b0;
    end
    reset_design();
    requests_seen = 0;
    beats_sent = 0;
    strays_sent = 0;
    lookups_issued = 0;
    counted_hits = 0;
    counted_misses = 0;
    counted_requests = 0;
    counted_rejects = 0;
    counted_drops = 0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (u_pending_array.beat_count[e] != 0) begin
        fail($sformatf("beat count %0d of buffer %0d survived the reset", u_pending_array.beat_count[e], e));
      end
    end
    dma_beat_percent = 60;
    fork
      expect_block(0, 1, 1'b1);
      expect_block(1, 128 * 128 + 1, 1'b1);
      expect_block(2, 128 * 2 + 5, 1'b1);
    join
    wait_idle();
  endtask

  // random traffic over more pages than slots
  task automatic stress_lane(input int lane);
    for (int n = 0; n < 120; n++) begin
      int block;
      if ($urandom_range(3) == 0) begin
        block = int'($urandom_range(512 * 128 - 1));
      end else begin
        block = int'($urandom_range(24 * 128 - 1)) + 128 * 128 * int'($urandom_range(1));
      end
      expect_block(lane, block, 1'b1);
      wait_cycles($urandom_range(20));
    end
  endtask

  task automatic test_stress();
    configure(3, 4);
    dma_stray_percent = 5;
    dma_ready_percent = 50;
    tree_hash_max = 400;
    for (int lane = 0; lane < 5; lane++) begin
      automatic int own_lane = lane;
      lanes_running++;
      fork
        begin
          stress_lane(own_lane);
          lanes_running--;
        end
      join_none
    end
    wait_lanes();
    dma_stray_percent = 0;
    wait_idle();
  endtask

  // the fill write loses its bank at random, as it can in B0
  logic deny_fill = 1'b0;
  bit deny_enabled = 1'b0;
  longint denied_writes = 0;

  always @(negedge clk) begin
    deny_fill <= deny_enabled && $urandom_range(99) < 40;
    if (u_fill_engine.fill_write && !fill_grant) begin
      denied_writes++;
    end
  end

  task automatic test_stall();
    force u_page_cache.u_bank_arbiter.fill_win = u_page_cache.u_bank_arbiter.fill_want & {BANKS{~deny_fill}};
    deny_enabled = 1'b1;
    test_refill();
    deny_enabled = 1'b0;
    release u_page_cache.u_bank_arbiter.fill_win;
    if (denied_writes == 0) begin
      fail("no fill write was held");
    end
    $display("fill writes held: %0d", denied_writes);
  endtask

  // Fill requests refused in a row at each bank, and the grants that came
  // after three refusals while a lookup asked for the same bank. The stall
  // test refuses fills at random, so the limits hold only where asked for.
  bit check_refusals = 1'b0;
  int fill_refused [BANKS];
  int longest_refusal = 0;
  longint aged_grants [BANKS];
  longint met_fill = 0;
  int lookup_refused = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < BANKS; k++) begin
        if (u_page_cache.u_bank_arbiter.fill_want[k] && u_page_cache.u_bank_arbiter.lookup_want[k]) begin
          met_fill++;
        end
        if (u_page_cache.u_bank_arbiter.fill_want[k] && !u_page_cache.u_bank_arbiter.fill_win[k]) begin
          fill_refused[k]++;
          if (fill_refused[k] > longest_refusal) begin
            longest_refusal = fill_refused[k];
          end
        end else begin
          if (u_page_cache.u_bank_arbiter.fill_win[k] && fill_refused[k] == 3 && u_page_cache.u_bank_arbiter.lookup_want[k]) begin
            aged_grants[k]++;
          end
          fill_refused[k] = 0;
        end
        if (u_page_cache.u_bank_arbiter.lookup_want[k] && !u_page_cache.u_bank_arbiter.lookup_win[k]) begin
          lookup_refused++;
        end else if (u_page_cache.u_bank_arbiter.lookup_want[k]) begin
          lookup_refused = 0;
        end
      end
      if (check_refusals && longest_refusal > 3) begin
        fail($sformatf("a fill was refused %0d requests in a row", longest_refusal));
      end
      if (check_refusals && lookup_refused > 1) begin
        fail("a lookup was refused twice in a row");
      end
    end
  end

  // Four lanes read one page in a loop while a page for the other slot of
  // its bank is filled. Each lane asks again as soon as it has its answer,
  // so their lookups come in bursts of four on one bank.
  bit hammer = 1'b0;

  task automatic hammer_lane(input int lane, input int index);
    logic [1:0] status;
    logic [255:0] digest;
    while (hammer) begin
      int entry;
      entry = int'($urandom_range(127));
      lookup(lane, 0, index, entry, status, digest);
      if (status != LOOKUP_HIT || digest != entry_digest(0, index, entry)) begin
        fail($sformatf("lane %0d: lookup of page 0/%0d entry %0d answered %0d", lane, index, entry, status));
      end
    end
  endtask

  task automatic test_contend();
    check_refusals = 1'b1;
    configure(2, 128);

    // the top page and page 0 take slots 0 and 1, page 1 takes slot 2
    expect_block(0, 5, 1'b1);
    expect_block(0, 128 + 5, 1'b1);
    wait_idle();

    hammer = 1'b1;
    for (int lane = 1; lane < 5; lane++) begin
      automatic int own_lane = lane;
      lanes_running++;
      fork
        begin
          hammer_lane(own_lane, 1);
          lanes_running--;
        end
      join_none
    end

    // page 2 fills slot 3, in the same bank as page 1
    expect_block(0, 2 * 128 + 7, 1'b1);
    hammer = 1'b0;
    wait_lanes();
    for (int entry = 0; entry < 128; entry++) begin
      expect_block(0, 2 * 128 + entry, 1'b1);
    end
    wait_idle();

    $display("fill met lookups in %0d bank-cycles, longest run of refusals %0d, grants after three refusals against a lookup by bank: %0d %0d %0d %0d %0d %0d %0d %0d",
             met_fill, longest_refusal, aged_grants[0], aged_grants[1], aged_grants[2], aged_grants[3],
             aged_grants[4], aged_grants[5], aged_grants[6], aged_grants[7]);
    if (met_fill == 0) begin
      fail("no lookup met the fill in its bank");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "cold";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    cfg_levels = 3'd3;
    for (int l = 0; l < MAX_LEVELS; l++) begin
      cfg_level_base[l] = PAGE_BITS'((l + 1) << 24);
    end
    reset_design();
    case (test_name)
      "cold": test_cold();
      "leaves": begin
        test_leaves(2);
        test_leaves(3);
      end
      "last_write": test_last_write();
      "refill": test_refill();
      "returns": test_returns();
      "cascade": test_cascade();
      "clear": test_clear();
      "reset": test_reset();
      "stress": test_stress();
      "stall": test_stall();
      "contend": test_contend();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_counters(test_name);
    $display("test %s: %0d cycles, %0d blocks passed, %0d failed, %0d requests, %0d rejects, %0d drops, answers hit %0d wait %0d fail %0d",
             test_name, cycle, blocks_passed, blocks_failed, requests_seen, counted_rejects, counted_drops,
             answers_hit, answers_wait, answers_fail);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
