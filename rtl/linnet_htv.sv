// Linnet-HTV hash-tree verification engine
module linnet_htv
  import htv_pkg::*;
#(
  parameter int DATA_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [40:0]  s_axis_tuser,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [7:0]   verdict_tag,
  output logic         verdict_pass,

  output logic         preq_valid,
  input  logic         preq_ready,
  output logic [2:0]   preq_buf,
  output logic [31:0]  preq_page,

  input  logic         pret_valid,
  output logic         pret_ready,
  input  logic [2:0]   pret_buf,
  input  logic [7:0]   pret_beat,
  input  logic [127:0] pret_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RESET_STAGES = 4;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // core reset
  logic                    port_enable;
  logic [RESET_STAGES-1:0] reset_stage;
  logic                    rst;

  htv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .released(port_enable)
  );

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[RESET_STAGES-2:0], ~port_enable};
  end

  assign rst = reset_stage[RESET_STAGES-1];

  // ring reset
  logic                    ring_port_enable;
  logic [RESET_STAGES-1:0] ring_reset_stage;
  logic                    ring_rst;

  htv_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .released(ring_port_enable)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= {ring_reset_stage[RESET_STAGES-2:0], ~ring_port_enable};
  end

  assign ring_rst = ring_reset_stage[RESET_STAGES-1];

  // configuration
  logic                                 cfg_enable;
  logic                                 cfg_clear;
  logic [DIGEST_BITS-1:0]               cfg_root;
  logic [DIGEST_BITS-1:0]               cfg_salt;
  logic [LEVEL_BITS-1:0]                cfg_levels;
  logic [BLOCK_BITS-1:0]                cfg_block_count;
  logic [MAX_LEVELS-1:0][PAGE_BITS-1:0] cfg_level_base;

  logic                                 ring_enable;
  logic [DIGEST_BITS-1:0]               ring_root;
  logic [DIGEST_BITS-1:0]               ring_salt;
  logic [LEVEL_BITS-1:0]                ring_levels;
  logic [BLOCK_BITS-1:0]                ring_block_count;
  logic [MAX_LEVELS-1:0][PAGE_BITS-1:0] ring_level_base;
  logic                                 core_enable;
  logic                                 core_quiescent;

  // status
  logic stream_idle;
  logic lanes_idle;
  logic queue_idle;
  logic tracker_idle;

  // events
  logic count_pass;
  logic count_fail;
  logic count_stream_drop;
  logic count_return_drop;
  logic count_page_request;
  logic count_page_reject;
  logic count_hit;
  logic count_miss;

  // distributor and lanes
  logic [DATA_LANES-1:0]              lane_free;
  logic [DATA_LANES-1:0]              claim;
  logic [TAG_BITS-1:0]                claim_tag;
  logic [BLOCK_BITS-1:0]              claim_block;
  logic [DATA_LANES-1:0]              block_end;
  logic                               block_framed;
  logic [DATA_LANES-1:0]              block_abort;
  logic [DATA_LANES-1:0]              fifo_write;
  logic [63:0]                        fifo_write_data;
  logic [DATA_LANES-1:0][7:0]         fifo_space;
  logic [DATA_LANES-1:0]              fifo_read;
  logic [DATA_LANES-1:0][63:0]        fifo_read_data;
  logic [DATA_LANES-1:0][7:0]         fifo_count;
  logic [DATA_LANES-1:0]              fifo_flush;

  // verdict sources: data lanes, then the distributor
  logic [DATA_LANES:0]                verdict_request;
  logic [DATA_LANES:0][TAG_BITS-1:0]  verdict_request_tag;
  logic [DATA_LANES:0]                verdict_request_pass;
  logic [DATA_LANES:0]                verdict_request_hit;
  logic [DATA_LANES:0]                verdict_grant;
  logic                               tag_release;
  logic [TAG_BITS-1:0]                tag_release_tag;

  // lookups, by requester id
  logic [REQUESTERS-1:0]                  lookup_valid;
  logic [REQUESTERS-1:0]                  lookup_ready;
  logic [REQUESTERS-1:0][LEVEL_BITS-1:0]  lookup_level;
  logic [REQUESTERS-1:0][INDEX_BITS-1:0]  lookup_index;
  logic [REQUESTERS-1:0][ENTRY_BITS-1:0]  lookup_entry;
  logic                                   answer_valid;
  logic [REQUESTER_BITS-1:0]              answer_id;
  logic [1:0]                             answer_status;
  logic [DIGEST_BITS-1:0]                 answer_digest;
  logic                                   wake_valid;
  logic [REQUESTERS-1:0]                  wake_ids;
  logic                                   wake_pass;

  // tree lanes
  logic [TREE_LANES-1:0]                  job_valid;
  logic [TREE_LANES-1:0]                  job_ready;
  logic [BUFFER_BITS-1:0]                 job_buffer;
  logic [LEVEL_BITS-1:0]                  job_level;
  logic [INDEX_BITS-1:0]                  job_index;
  logic                                   job_root;
  logic [TREE_LANES-1:0]                  result_valid;
  logic [TREE_LANES-1:0][BUFFER_BITS-1:0] result_buffer;
  logic [TREE_LANES-1:0]                  result_match;
  logic [TREE_LANES-1:0]                  buffer_read;
  logic [TREE_LANES-1:0][BUFFER_BITS-1:0] buffer_read_buffer;
  logic [TREE_LANES-1:0][7:0]             buffer_read_row;
  logic [TREE_LANES-1:0][127:0]           buffer_read_data;

  // cache, tracker and fill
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
  logic                                       victim_found;
  logic [SLOT_BITS-1:0]                       victim_slot;
  logic                                       fill_request;
  logic [ENTRY_BITS-1:0]                      fill_row;
  logic [DIGEST_BITS-1:0]                     fill_data;
  logic                                       fill_grant;
  logic                                       fill_read;
  logic [BUFFER_BITS-1:0]                     fill_read_buffer;
  logic [7:0]                                 fill_read_row;
  logic [127:0]                               fill_read_data;
  logic [REQUESTERS-1:0]                      release_waiters;
  logic [PENDING_ENTRIES-1:0]                 entry_counting;
  logic [PENDING_ENTRIES-1:0]                 entry_clear;
  logic [PENDING_ENTRIES-1:0]                 beats_done;

  // stream distributor
  htv_stream_dist #(
    .DATA_LANES(DATA_LANES)
  ) u_stream_dist (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .cfg_enable(cfg_enable),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .lane_free(lane_free),
    .claim(claim),
    .claim_tag(claim_tag),
    .claim_block(claim_block),
    .block_end(block_end),
    .block_framed(block_framed),
    .block_abort(block_abort),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data),
    .fifo_space(fifo_space),
    .verdict_request(verdict_request[DATA_LANES]),
    .verdict_request_tag(verdict_request_tag[DATA_LANES]),
    .verdict_request_pass(verdict_request_pass[DATA_LANES]),
    .verdict_request_hit(verdict_request_hit[DATA_LANES]),
    .verdict_grant(verdict_grant[DATA_LANES]),
    .tag_release(tag_release),
    .tag_release_tag(tag_release_tag),
    .stream_idle(stream_idle),
    .count_stream_drop(count_stream_drop)
  );

  // data lanes
  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_lane
    htv_lane_fifo u_fifo (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .write(fifo_write[lane]),
      .write_data(fifo_write_data),
      .space(fifo_space[lane]),
      .read(fifo_read[lane]),
      .read_data(fifo_read_data[lane]),
      .count(fifo_count[lane]),
      .flush(fifo_flush[lane])
    );

    htv_data_lane #(
      .REQUESTER(lane)
    ) u_data_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cfg_salt(cfg_salt),
      .cfg_block_count(cfg_block_count),
      .lane_free(lane_free[lane]),
      .claim(claim[lane]),
      .claim_tag(claim_tag),
      .claim_block(claim_block),
      .block_end(block_end[lane]),
      .block_framed(block_framed),
      .block_abort(block_abort[lane]),
      .fifo_read(fifo_read[lane]),
      .fifo_read_data(fifo_read_data[lane]),
      .fifo_count(fifo_count[lane]),
      .fifo_flush(fifo_flush[lane]),
      .lookup_valid(lookup_valid[lane]),
      .lookup_ready(lookup_ready[lane]),
      .lookup_level(lookup_level[lane]),
      .lookup_index(lookup_index[lane]),
      .lookup_entry(lookup_entry[lane]),
      .answer_valid(answer_valid),
      .answer_id(answer_id),
      .answer_status(answer_status),
      .answer_digest(answer_digest),
      .wake_valid(wake_valid),
      .wake_ids(wake_ids),
      .wake_pass(wake_pass),
      .verdict_request(verdict_request[lane]),
      .verdict_request_tag(verdict_request_tag[lane]),
      .verdict_request_pass(verdict_request_pass[lane]),
      .verdict_request_hit(verdict_request_hit[lane]),
      .verdict_grant(verdict_grant[lane])
    );
  end

  // requester ids left free by a smaller lane count
  for (genvar id = DATA_LANES; id < TREE_LANE_ID0; id++) begin : g_unused_requester
    assign lookup_valid[id] = 1'b0;
    assign lookup_level[id] = '0;
    assign lookup_index[id] = '0;
    assign lookup_entry[id] = '0;
  end

  assign lanes_idle = &lane_free;

  // tree lanes
  for (genvar tree = 0; tree < TREE_LANES; tree++) begin : g_tree
    htv_tree_lane #(
      .REQUESTER(TREE_LANE_ID0 + tree)
    ) u_tree_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cfg_salt(cfg_salt),
      .cfg_root(cfg_root),
      .job_valid(job_valid[tree]),
      .job_ready(job_ready[tree]),
      .job_buffer(job_buffer),
      .job_level(job_level),
      .job_index(job_index),
      .job_root(job_root),
      .result_valid(result_valid[tree]),
      .result_buffer(result_buffer[tree]),
      .result_match(result_match[tree]),
      .buffer_read(buffer_read[tree]),
      .buffer_read_buffer(buffer_read_buffer[tree]),
      .buffer_read_row(buffer_read_row[tree]),
      .buffer_read_data(buffer_read_data[tree]),
      .lookup_valid(lookup_valid[TREE_LANE_ID0 + tree]),
      .lookup_ready(lookup_ready[TREE_LANE_ID0 + tree]),
      .lookup_level(lookup_level[TREE_LANE_ID0 + tree]),
      .lookup_index(lookup_index[TREE_LANE_ID0 + tree]),
      .lookup_entry(lookup_entry[TREE_LANE_ID0 + tree]),
      .answer_valid(answer_valid),
      .answer_id(answer_id),
      .answer_status(answer_status),
      .answer_digest(answer_digest)
    );
  end

  // page cache
  htv_page_cache u_page_cache (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .cfg_clear(cfg_clear),
    .cfg_levels(cfg_levels),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_level(lookup_level),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry),
    .answer_valid(answer_valid),
    .answer_id(answer_id),
    .answer_status(answer_status),
    .answer_digest(answer_digest),
    .match_level(match_level),
    .match_index(match_index),
    .match_advance(match_advance),
    .probe_level(probe_level),
    .probe_index(probe_index),
    .probe_pending(probe_pending),
    .reject_hold(reject_hold),
    .parent_pending(parent_pending),
    .entry_free(entry_free),
    .probe_join(probe_join),
    .probe_allocate(probe_allocate),
    .probe_requester(probe_requester),
    .probe_waiter(probe_waiter),
    .probe_parent_root(probe_parent_root),
    .probe_parent_cached(probe_parent_cached),
    .probe_parent_slot(probe_parent_slot),
    .parent_pin_valid(parent_pin_valid),
    .parent_pin_slot(parent_pin_slot),
    .fill_start(fill_start),
    .fill_tag_write(fill_tag_write),
    .fill_level(fill_level),
    .fill_index(fill_index),
    .victim_found(victim_found),
    .victim_slot(victim_slot),
    .fill_request(fill_request),
    .fill_slot(fill_slot),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .fill_done(fill_done),
    .release_waiters(release_waiters),
    .count_hit(count_hit),
    .count_miss(count_miss)
  );

  // miss tracker
  htv_miss_tracker u_miss_tracker (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .cfg_clear(cfg_clear),
    .cfg_level_base(cfg_level_base),
    .match_level(match_level),
    .match_index(match_index),
    .match_advance(match_advance),
    .probe_level(probe_level),
    .probe_index(probe_index),
    .probe_pending(probe_pending),
    .reject_hold(reject_hold),
    .parent_pending(parent_pending),
    .entry_free(entry_free),
    .probe_join(probe_join),
    .probe_allocate(probe_allocate),
    .probe_requester(probe_requester),
    .probe_waiter(probe_waiter),
    .probe_parent_root(probe_parent_root),
    .probe_parent_cached(probe_parent_cached),
    .probe_parent_slot(probe_parent_slot),
    .parent_pin_valid(parent_pin_valid),
    .parent_pin_slot(parent_pin_slot),
    .fill_pending(fill_pending),
    .fill_next_entry(fill_next_entry),
    .fill_level(fill_level),
    .fill_index(fill_index),
    .fill_start(fill_start),
    .fill_entry(fill_entry),
    .fill_slot(fill_slot),
    .fill_done(fill_done),
    .release_waiters(release_waiters),
    .entry_counting(entry_counting),
    .entry_clear(entry_clear),
    .beats_done(beats_done),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_buffer(job_buffer),
    .job_level(job_level),
    .job_index(job_index),
    .job_root(job_root),
    .result_valid(result_valid),
    .result_buffer(result_buffer),
    .result_match(result_match),
    .preq_valid(preq_valid),
    .preq_ready(preq_ready),
    .preq_buf(preq_buf),
    .preq_page(preq_page),
    .wake_valid(wake_valid),
    .wake_ids(wake_ids),
    .wake_pass(wake_pass),
    .tracker_idle(tracker_idle),
    .count_page_request(count_page_request),
    .count_page_reject(count_page_reject)
  );

  // pending buffers
  htv_pending_array u_pending_array (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pret_valid(pret_valid),
    .pret_ready(pret_ready),
    .pret_buf(pret_buf),
    .pret_beat(pret_beat),
    .pret_data(pret_data),
    .entry_counting(entry_counting),
    .entry_clear(entry_clear),
    .beats_done(beats_done),
    .count_return_drop(count_return_drop),
    .buffer_read(buffer_read),
    .buffer_read_buffer(buffer_read_buffer),
    .buffer_read_row(buffer_read_row),
    .buffer_read_data(buffer_read_data),
    .fill_read(fill_read),
    .fill_read_buffer(fill_read_buffer),
    .fill_read_row(fill_read_row),
    .fill_read_data(fill_read_data)
  );

  // fill engine
  htv_fill_engine u_fill_engine (
    .clk(clk),
    .rst(rst),
    .cfg_clear(cfg_clear),
    .fill_pending(fill_pending),
    .fill_next_entry(fill_next_entry),
    .victim_found(victim_found),
    .victim_slot(victim_slot),
    .fill_start(fill_start),
    .fill_entry(fill_entry),
    .fill_slot(fill_slot),
    .fill_tag_write(fill_tag_write),
    .fill_read(fill_read),
    .fill_read_buffer(fill_read_buffer),
    .fill_read_row(fill_read_row),
    .fill_read_data(fill_read_data),
    .fill_request(fill_request),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .fill_done(fill_done)
  );

  // verdicts
  htv_verdict_queue #(
    .SOURCES(DATA_LANES + 1)
  ) u_verdict_queue (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .verdict_request(verdict_request),
    .verdict_request_tag(verdict_request_tag),
    .verdict_request_pass(verdict_request_pass),
    .verdict_request_hit(verdict_request_hit),
    .verdict_grant(verdict_grant),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_tag(verdict_tag),
    .verdict_pass(verdict_pass),
    .tag_release(tag_release),
    .tag_release_tag(tag_release_tag),
    .count_pass(count_pass),
    .count_fail(count_fail),
    .queue_idle(queue_idle)
  );

  // configuration shadow and counters
  htv_config_shadow u_config_shadow (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_enable(ring_enable),
    .ring_root(ring_root),
    .ring_salt(ring_salt),
    .ring_levels(ring_levels),
    .ring_block_count(ring_block_count),
    .ring_level_base(ring_level_base),
    .stream_idle(stream_idle),
    .lanes_idle(lanes_idle),
    .queue_idle(queue_idle),
    .tracker_idle(tracker_idle),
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

  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [255:0] snapshot;

  htv_counters u_counters (
    .clk(clk),
    .rst(rst),
    .count_pass(count_pass),
    .count_fail(count_fail),
    .count_stream_drop(count_stream_drop),
    .count_return_drop(count_return_drop),
    .count_page_request(count_page_request),
    .count_page_reject(count_page_reject),
    .count_hit(count_hit),
    .count_miss(count_miss),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  // register ring
  htv_ring_node #(
    .DATA_LANES(DATA_LANES)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .port_enable(ring_port_enable),
    .scan_en(scan_en),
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

endmodule
