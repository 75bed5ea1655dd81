// Miss tracker: six entries, one per pending buffer, each holding a page on
// its way from the page request to the cache. The lookup pipeline of the page
// cache allocates entries top-down and joins requesters to their waiting
// lists. Complete pages go to the tree lanes once their parent is verified,
// and a page leaves either with its last row write or when it is rejected,
// which rejects every pending descendant with it in the same cycle. The page
// cache compares no lookup in a rejection cycle.
module htv_miss_tracker
  import htv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       port_enable,
  input  logic                                       cfg_clear,
  input  logic [MAX_LEVELS-1:0][PAGE_BITS-1:0]       cfg_level_base,

  // probe from the page cache match and compare stages
  input  logic [LEVEL_BITS-1:0]                      match_level,
  input  logic [INDEX_BITS-1:0]                      match_index,
  input  logic                                       match_advance,
  input  logic [LEVEL_BITS-1:0]                      probe_level,
  input  logic [INDEX_BITS-1:0]                      probe_index,
  output logic                                       probe_pending,
  output logic                                       parent_pending,
  output logic                                       reject_hold,
  output logic                                       entry_free,
  input  logic                                       probe_join,
  input  logic                                       probe_allocate,
  input  logic [REQUESTER_BITS-1:0]                  probe_requester,
  input  logic                                       probe_waiter,
  input  logic                                       probe_parent_root,
  input  logic                                       probe_parent_cached,
  input  logic [SLOT_BITS-1:0]                       probe_parent_slot,
  output logic [PENDING_ENTRIES-1:0]                 parent_pin_valid,
  output logic [PENDING_ENTRIES-1:0][SLOT_BITS-1:0]  parent_pin_slot,

  // fill engine
  output logic                                       fill_pending,
  output logic [BUFFER_BITS-1:0]                     fill_next_entry,
  output logic [LEVEL_BITS-1:0]                      fill_level,
  output logic [INDEX_BITS-1:0]                      fill_index,
  input  logic                                       fill_start,
  input  logic [BUFFER_BITS-1:0]                     fill_entry,
  input  logic [SLOT_BITS-1:0]                       fill_slot,
  input  logic                                       fill_done,
  output logic [REQUESTERS-1:0]                      release_waiters,

  // pending buffers
  output logic [PENDING_ENTRIES-1:0]                 entry_counting,
  output logic [PENDING_ENTRIES-1:0]                 entry_clear,
  input  logic [PENDING_ENTRIES-1:0]                 beats_done,

  // tree lanes
  output logic [TREE_LANES-1:0]                      job_valid,
  input  logic [TREE_LANES-1:0]                      job_ready,
  output logic [BUFFER_BITS-1:0]                     job_buffer,
  output logic [LEVEL_BITS-1:0]                      job_level,
  output logic [INDEX_BITS-1:0]                      job_index,
  output logic                                       job_root,
  input  logic [TREE_LANES-1:0]                      result_valid,
  input  logic [TREE_LANES-1:0][BUFFER_BITS-1:0]     result_buffer,
  input  logic [TREE_LANES-1:0]                      result_match,

  // page request port
  output logic                                       preq_valid,
  input  logic                                       preq_ready,
  output logic [BUFFER_BITS-1:0]                     preq_buf,
  output logic [PAGE_BITS-1:0]                       preq_page,

  // wake broadcast
  output logic                                       wake_valid,
  output logic [REQUESTERS-1:0]                      wake_ids,
  output logic                                       wake_pass,

  output logic                                       tracker_idle,
  output logic                                       count_page_request,
  output logic                                       count_page_reject
);

  typedef enum logic [2:0] {
    FREE,
    QUEUED,
    RECEIVING,
    COMPLETE,
    HASHING,
    FILL_WAIT,
    FILLING,
    REJECTED
  } entry_state_t;

  entry_state_t [PENDING_ENTRIES-1:0]                state;
  logic [PENDING_ENTRIES-1:0][LEVEL_BITS-1:0]        level;
  logic [PENDING_ENTRIES-1:0][INDEX_BITS-1:0]        index;
  logic [PENDING_ENTRIES-1:0][REQUESTERS-1:0]        waiters;
  logic [PENDING_ENTRIES-1:0]                        parent_root;
  logic [PENDING_ENTRIES-1:0]                        parent_cached;
  // slot of a cached parent, or entry of a pending one
  logic [PENDING_ENTRIES-1:0][SLOT_BITS-1:0]         parent_ref;
  logic [PENDING_ENTRIES-1:0][BUFFER_BITS-1:0]       parent_buffer;
  logic [PENDING_ENTRIES-1:0]                        mismatch;

  logic [PENDING_ENTRIES-1:0] free;
  logic [PENDING_ENTRIES-1:0] live;
  logic [PENDING_ENTRIES-1:0] pending_link;
  logic [PENDING_ENTRIES-1:0] probe_equal;
  logic [PENDING_ENTRIES-1:0] parent_equal;
  logic [PENDING_ENTRIES-1:0] probe_equal_held;
  logic [PENDING_ENTRIES-1:0] parent_equal_held;
  logic [PENDING_ENTRIES-1:0] allocated_held;
  logic                       same_probe;
  logic                       same_parent;
  logic                       same_probe_held;
  logic                       same_parent_held;
  logic [PENDING_ENTRIES-1:0] probe_match;
  logic [PENDING_ENTRIES-1:0] parent_match;
  logic [PENDING_ENTRIES-1:0] join_entry;
  logic [PENDING_ENTRIES-1:0] allocate_entry;
  logic [BUFFER_BITS-1:0]     parent_entry;
  logic [LEVEL_BITS-1:0]      match_parent_level;
  logic [INDEX_BITS-1:0]      match_parent_index;

  logic                       reject_go;
  logic [PENDING_ENTRIES-1:0] rejected_tree;
  logic [PENDING_ENTRIES-1:0] rejected_step;
  logic [PENDING_ENTRIES-1:0] rejected_now;
  logic [REQUESTERS-1:0]      rejected_waiters;
  logic [2:0]                 reject_backlog;
  logic [2:0]                 reject_added;

  logic [PENDING_ENTRIES-1:0] fill_candidates;
  logic [PENDING_ENTRIES-1:0] job_candidates;
  logic [PENDING_ENTRIES-1:0] job_best;
  logic [PENDING_ENTRIES-1:0] request_candidates;
  logic [PENDING_ENTRIES-1:0] request_best;

  logic                       offer_valid;
  logic [BUFFER_BITS-1:0]     offer_entry;
  logic                       offer_lane;
  logic [TREE_LANES-1:0]      ready_seen;
  logic                       job_taken;
  logic [BUFFER_BITS-1:0]     job_best_entry;

  logic                       request_valid;
  logic [BUFFER_BITS-1:0]     request_entry;
  logic                       request_load;
  logic                       request_move;
  logic                       operand_valid;
  logic [BUFFER_BITS-1:0]     operand_entry;
  logic [PAGE_BITS-1:0]       operand_base;
  logic [INDEX_BITS-1:0]      operand_index;
  logic                       operand_move;
  logic [BUFFER_BITS-1:0]     request_best_entry;
  logic [PAGE_BITS-1:0]       request_base;
  logic                       preq_full;
  logic                       preq_accept;

  // The wake leaves five cycles after the release or the reject, one more than the longest a
  // WAIT answer takes after its join (bank, access, read mux and answer stages, and one access
  // stall behind a read that lost its bank). A lane therefore has its WAIT before its wake.
  localparam int WAKE_STAGES = 5;

  logic [WAKE_STAGES-1:0]                  wake_stage;
  logic [WAKE_STAGES-1:0][REQUESTERS-1:0]  wake_stage_ids;
  logic [WAKE_STAGES-1:0]                  wake_stage_pass;

  logic [TREE_LANES-1:0]                   result_seen;
  logic [TREE_LANES-1:0][BUFFER_BITS-1:0]  result_seen_buffer;
  logic [TREE_LANES-1:0]                   result_seen_match;

  // highest level first, then the lowest entry number
  function automatic logic [PENDING_ENTRIES-1:0] topmost(
    input logic [PENDING_ENTRIES-1:0] candidates,
    input logic [PENDING_ENTRIES-1:0][LEVEL_BITS-1:0] levels
  );
    logic [PENDING_ENTRIES-1:0] best;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      best[i] = candidates[i];
      for (int j = 0; j < PENDING_ENTRIES; j++) begin
        if (j < i && candidates[j] && levels[j] >= levels[i]) begin
          best[i] = 1'b0;
        end
        if (j > i && candidates[j] && levels[j] > levels[i]) begin
          best[i] = 1'b0;
        end
      end
    end
    return best;
  endfunction

  function automatic logic [BUFFER_BITS-1:0] encode(input logic [PENDING_ENTRIES-1:0] one_hot);
    logic [BUFFER_BITS-1:0] number;
    number = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (one_hot[e]) begin
        number = number | BUFFER_BITS'(e);
      end
    end
    return number;
  endfunction

  // entry classes
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_class
    assign free[e] = state[e] == FREE;
    assign live[e] = state[e] != FREE && state[e] != REJECTED;
    assign pending_link[e] = live[e] && !parent_root[e] && !parent_cached[e];
    assign entry_counting[e] = state[e] == RECEIVING || state[e] == REJECTED;
    assign fill_candidates[e] = state[e] == FILL_WAIT;
    assign job_candidates[e] = state[e] == COMPLETE && (parent_root[e] || parent_cached[e]);
    assign request_candidates[e] = state[e] == QUEUED && !rejected_now[e];
    assign parent_pin_valid[e] = parent_cached[e] && !parent_root[e]
                               && (state[e] == QUEUED || state[e] == RECEIVING
                                   || state[e] == COMPLETE || state[e] == HASHING);
    assign parent_pin_slot[e] = parent_ref[e];
    assign parent_buffer[e] = parent_ref[e][BUFFER_BITS-1:0];
  end

  assign entry_free = |free;

  // rejection, with every pending descendant in the same cycle
  assign reject_go = |mismatch && !fill_done;
  assign reject_hold = reject_go;

  always_comb begin
    rejected_tree = mismatch;
    for (int step = 1; step < MAX_LEVELS; step++) begin
      rejected_step = rejected_tree;
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        if (pending_link[e] && rejected_step[parent_buffer[e]]) begin
          rejected_tree[e] = 1'b1;
        end
      end
    end
  end

  assign rejected_now = reject_go ? rejected_tree : '0;

  always_comb begin
    rejected_waiters = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (rejected_now[e]) begin
        rejected_waiters = rejected_waiters | waiters[e];
      end
    end
  end

  // probe compare, in two stages like the tag compare of the page cache.
  // The fields are compared in the match stage. An entry allocated by the
  // lookup ahead, in the cycle this one moves on, still held its old page
  // then, so its result is replaced by a compare with that lookup's probe.
  assign match_parent_level = match_level + 3'd1;
  assign match_parent_index = match_index >> 7;

  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_match
    assign probe_equal[e] = level[e] == match_level && index[e] == match_index;
    assign parent_equal[e] = level[e] == match_parent_level && index[e] == match_parent_index;
  end

  assign same_probe = match_level == probe_level && match_index == probe_index;
  assign same_parent = match_parent_level == probe_level && match_parent_index == probe_index;

  always_ff @(posedge clk) begin
    if (match_advance) begin
      probe_equal_held <= probe_equal;
      parent_equal_held <= parent_equal;
      allocated_held <= allocate_entry;
      same_probe_held <= same_probe;
      same_parent_held <= same_parent;
    end
  end

  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_compare
    assign probe_match[e] = live[e]
                          && (allocated_held[e] ? same_probe_held : probe_equal_held[e]);
    assign parent_match[e] = live[e]
                           && (allocated_held[e] ? same_parent_held : parent_equal_held[e]);
  end

  assign probe_pending = |probe_match;
  assign parent_pending = |parent_match;
  assign parent_entry = encode(parent_match);
  assign join_entry = probe_join ? probe_match : '0;

  // lowest free entry
  always_comb begin
    allocate_entry = '0;
    for (int e = PENDING_ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        allocate_entry = '0;
        allocate_entry[e] = probe_allocate;
      end
    end
  end

  assign entry_clear = allocate_entry;

  // fill queue: lowest entry first
  always_comb begin
    fill_next_entry = '0;
    for (int e = PENDING_ENTRIES - 1; e >= 0; e--) begin
      if (fill_candidates[e]) begin
        fill_next_entry = BUFFER_BITS'(e);
      end
    end
  end

  assign fill_pending = |fill_candidates;
  assign fill_level = level[fill_entry];
  assign fill_index = index[fill_entry];
  assign release_waiters = waiters[fill_entry];

  // tree lane offer
  assign job_best = topmost(job_candidates, level);
  assign job_best_entry = encode(job_best);
  assign job_taken = offer_valid && job_ready[offer_lane];

  for (genvar t = 0; t < TREE_LANES; t++) begin : g_job
    assign job_valid[t] = offer_valid && offer_lane == t;
  end

  // The offer is renewed every cycle that it is not taken, toward a lane that
  // showed ready in the last cycle. A taken offer leaves one idle cycle, so
  // the entry it named is never offered twice.
  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      offer_valid <= 1'b0;
      ready_seen <= '0;
    end else begin
      ready_seen <= job_ready;
      offer_valid <= !job_taken && |job_candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (!job_taken) begin
      offer_entry <= job_best_entry;
      offer_lane <= !ready_seen[0] && ready_seen[1];
    end
  end

  assign job_buffer = offer_entry;
  assign job_level = level[offer_entry];
  assign job_index = index[offer_entry];
  assign job_root = parent_root[offer_entry];

  // tree lane results
  always_ff @(posedge clk) begin
    if (rst) begin
      result_seen <= '0;
    end else begin
      result_seen <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_seen_buffer <= result_buffer;
    result_seen_match <= result_match;
  end

  // page request: the chosen entry, then its base and index, then the sum
  // in the boundary register
  assign request_best = topmost(request_candidates, level);
  assign request_best_entry = encode(request_best);
  assign preq_accept = preq_full && port_enable && preq_ready;
  assign operand_move = operand_valid && !preq_full;
  assign request_move = request_valid && (!operand_valid || operand_move);
  assign request_load = |request_candidates && (!request_valid || request_move);

  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      request_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= 1'b1;
      end else if (request_move) begin
        request_valid <= 1'b0;
      end
      if (request_move) begin
        operand_valid <= 1'b1;
      end else if (operand_move) begin
        operand_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    request_base = '0;
    for (int l = 0; l < MAX_LEVELS; l++) begin
      if (level[request_entry] == l) begin
        request_base = cfg_level_base[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_entry <= request_best_entry;
    end
    if (request_move) begin
      operand_entry <= request_entry;
      operand_base <= request_base;
      operand_index <= index[request_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preq_full <= 1'b0;
      count_page_request <= 1'b0;
    end else begin
      count_page_request <= preq_accept;
      if (operand_move) begin
        preq_full <= 1'b1;
      end else if (preq_accept) begin
        preq_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_move) begin
      preq_buf <= operand_entry;
      preq_page <= operand_base + PAGE_BITS'(operand_index);
    end
  end

  assign preq_valid = preq_full && port_enable;

  // entry state
  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        state[e] <= FREE;
      end
      mismatch <= '0;
    end else begin
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        if (rejected_now[e]) begin
          mismatch[e] <= 1'b0;
          if (state[e] == QUEUED || beats_done[e]) begin
            state[e] <= FREE;
          end else begin
            state[e] <= REJECTED;
          end
        end else begin
          case (state[e])
            FREE: begin
              if (allocate_entry[e]) begin
                state[e] <= QUEUED;
              end
            end
            QUEUED: begin
              if (request_load && request_best[e]) begin
                state[e] <= RECEIVING;
              end
            end
            RECEIVING: begin
              if (beats_done[e]) begin
                state[e] <= COMPLETE;
              end
            end
            COMPLETE: begin
              if (job_taken && offer_entry == e) begin
                state[e] <= HASHING;
              end
            end
            HASHING: begin
              for (int t = 0; t < TREE_LANES; t++) begin
                if (result_seen[t] && result_seen_buffer[t] == e) begin
                  if (result_seen_match[t]) begin
                    state[e] <= FILL_WAIT;
                  end else begin
                    mismatch[e] <= 1'b1;
                  end
                end
              end
            end
            FILL_WAIT: begin
              if (fill_start && fill_next_entry == e) begin
                state[e] <= FILLING;
              end
            end
            FILLING: begin
              if (fill_done && fill_entry == e) begin
                state[e] <= FREE;
              end
            end
            REJECTED: begin
              if (beats_done[e]) begin
                state[e] <= FREE;
              end
            end
            default: begin
              state[e] <= FREE;
            end
          endcase
        end
      end
    end
  end

  // page, parent link and waiting list
  // Give each entry its own process with a constant entry index, because
  // Icarus rejects a loop index in front of a further select.
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (allocate_entry[e]) begin
        level[e] <= probe_level;
        index[e] <= probe_index;
        parent_root[e] <= probe_parent_root;
        parent_cached[e] <= !probe_parent_root && probe_parent_cached;
        parent_ref[e] <= probe_parent_cached ? probe_parent_slot : SLOT_BITS'(parent_entry);
        waiters[e] <= '0;
        waiters[e][probe_requester] <= probe_waiter;
      end else begin
        if (join_entry[e]) begin
          waiters[e][probe_requester] <= 1'b1;
        end
        if (fill_done && pending_link[e] && parent_buffer[e] == fill_entry) begin
          parent_cached[e] <= 1'b1;
          parent_ref[e] <= fill_slot;
        end
      end
    end
  end

  // wake broadcast
  // The broadcast is delayed by two more cycles, so that it always reaches a
  // requester after the WAIT answer of a lookup that joined one cycle before.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_stage <= '0;
    end else begin
      if (fill_done) begin
        wake_stage[0] <= |release_waiters;
      end else begin
        wake_stage[0] <= reject_go && |rejected_waiters;
      end
      wake_stage[WAKE_STAGES-1:1] <= wake_stage[WAKE_STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      wake_stage_ids[0] <= release_waiters;
      wake_stage_pass[0] <= 1'b1;
    end else begin
      wake_stage_ids[0] <= rejected_waiters;
      wake_stage_pass[0] <= 1'b0;
    end
    wake_stage_ids[WAKE_STAGES-1:1] <= wake_stage_ids[WAKE_STAGES-2:0];
    wake_stage_pass[WAKE_STAGES-1:1] <= wake_stage_pass[WAKE_STAGES-2:0];
  end

  assign wake_valid = wake_stage[WAKE_STAGES-1];
  assign wake_ids = wake_stage_ids[WAKE_STAGES-1];
  assign wake_pass = wake_stage_pass[WAKE_STAGES-1];

  // one count pulse for each rejected page, cascades included
  always_comb begin
    reject_added = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      reject_added = reject_added + 3'(rejected_now[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_backlog <= '0;
      count_page_reject <= 1'b0;
    end else begin
      count_page_reject <= reject_backlog != 0;
      reject_backlog <= reject_backlog + reject_added - 3'(reject_backlog != 0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_idle <= 1'b0;
    end else begin
      tracker_idle <= &free;
    end
  end

endmodule
