// Page cache: slot tags, lookup pipeline, victim choice and the eight banks.
// A requester holds its lookup on its port, and a round-robin pick sends one
// a cycle through the tag match, the decision, the bank read and the read
// mux to the answer bus. A miss walks up the tree one level per pass with
// the miss tracker until the topmost missing page can be allocated, then
// walks back down, and only leaves its port once its own page is pending.
module htv_page_cache
  import htv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_mode,
  input  logic                                       cfg_clear,
  input  logic [LEVEL_BITS-1:0]                      cfg_levels,

  // requester ports
  input  logic [REQUESTERS-1:0]                      lookup_valid,
  output logic [REQUESTERS-1:0]                      lookup_ready,
  input  logic [REQUESTERS-1:0][LEVEL_BITS-1:0]      lookup_level,
  input  logic [REQUESTERS-1:0][INDEX_BITS-1:0]      lookup_index,
  input  logic [REQUESTERS-1:0][ENTRY_BITS-1:0]      lookup_entry,

  output logic                                       answer_valid,
  output logic [REQUESTER_BITS-1:0]                  answer_id,
  output logic [1:0]                                 answer_status,
  output logic [DIGEST_BITS-1:0]                     answer_digest,

  // probe toward the miss tracker: the match stage, then the compare stage
  output logic [LEVEL_BITS-1:0]                      match_level,
  output logic [INDEX_BITS-1:0]                      match_index,
  output logic                                       match_advance,
  output logic [LEVEL_BITS-1:0]                      probe_level,
  output logic [INDEX_BITS-1:0]                      probe_index,
  input  logic                                       probe_pending,
  input  logic                                       parent_pending,
  input  logic                                       reject_hold,
  input  logic                                       entry_free,
  output logic                                       probe_join,
  output logic                                       probe_allocate,
  output logic [REQUESTER_BITS-1:0]                  probe_requester,
  output logic                                       probe_waiter,
  output logic                                       probe_parent_root,
  output logic                                       probe_parent_cached,
  output logic [SLOT_BITS-1:0]                       probe_parent_slot,

  // slots that tracker entries still need as their parent
  input  logic [PENDING_ENTRIES-1:0]                 parent_pin_valid,
  input  logic [PENDING_ENTRIES-1:0][SLOT_BITS-1:0]  parent_pin_slot,

  // fill
  input  logic                                       fill_start,
  input  logic                                       fill_tag_write,
  input  logic [LEVEL_BITS-1:0]                      fill_level,
  input  logic [INDEX_BITS-1:0]                      fill_index,
  output logic                                       victim_found,
  output logic [SLOT_BITS-1:0]                       victim_slot,
  input  logic                                       fill_request,
  input  logic [SLOT_BITS-1:0]                       fill_slot,
  input  logic [ENTRY_BITS-1:0]                      fill_row,
  input  logic [DIGEST_BITS-1:0]                     fill_data,
  output logic                                       fill_grant,
  input  logic                                       fill_done,
  input  logic [REQUESTERS-1:0]                      release_waiters,

  output logic                                       count_hit,
  output logic                                       count_miss
);

  // slot tags
  logic [SLOTS-1:0]                  tag_valid;
  logic [SLOTS-1:0][LEVEL_BITS-1:0]  tag_level;
  logic [SLOTS-1:0][INDEX_BITS-1:0]  tag_index;

  // walk state of each requester
  logic [REQUESTERS-1:0]                      request_seen;
  logic                                       entry_free_seen;
  logic [REQUESTERS-1:0]                      request_in_flight;
  logic [REQUESTERS-1:0]                      request_blocked;
  logic [REQUESTERS-1:0]                      request_retried;
  logic [REQUESTERS-1:0][2:0]                 request_depth;
  logic [REQUESTERS-1:0]                      pin_valid;
  logic [REQUESTERS-1:0][SLOT_BITS-1:0]       pin_slot;

  // match stage
  logic                       match_valid;
  logic [REQUESTER_BITS-1:0]  match_id;
  logic [LEVEL_BITS-1:0]      match_lookup_level;
  logic [INDEX_BITS-1:0]      match_lookup_index;
  logic [ENTRY_BITS-1:0]      match_entry;
  logic [2:0]                 match_depth;
  logic                       match_top;
  logic                       match_first;
  logic                       match_load;
  logic [LEVEL_BITS-1:0]      top_level;
  logic [LEVEL_BITS-1:0]      match_parent_level;
  logic [INDEX_BITS-1:0]      match_parent_index;
  logic [SLOTS-1:0]           probe_equal;
  logic [SLOTS-1:0]           parent_equal;

  // compare stage
  logic                       compare_valid;
  logic [REQUESTER_BITS-1:0]  compare_id;
  logic [LEVEL_BITS-1:0]      compare_level;
  logic [INDEX_BITS-1:0]      compare_index;
  logic [ENTRY_BITS-1:0]      compare_entry;
  logic [2:0]                 compare_depth;
  logic                       compare_top;
  logic                       compare_first;
  logic [SLOTS-1:0]           compare_probe_equal;
  logic [SLOTS-1:0]           compare_parent_equal;

  // bank stage
  logic                       bank_valid;
  logic [REQUESTER_BITS-1:0]  bank_id;
  logic [1:0]                 bank_status;
  logic                       bank_read;
  logic [2:0]                 bank_number;
  logic [7:0]                 bank_row;

  // access stage
  logic                       access_valid;
  logic [REQUESTER_BITS-1:0]  access_id;
  logic [1:0]                 access_status;
  logic                       access_read;
  logic [2:0]                 access_number;
  logic [7:0]                 access_row;

  // read mux stage
  logic                       mux_valid;
  logic [REQUESTER_BITS-1:0]  mux_id;
  logic [1:0]                 mux_status;
  logic [BANKS-1:0]           mux_select;

  // requester pick
  logic [REQUESTERS-1:0]      eligible;
  logic [REQUESTERS-1:0]      eligible_after;
  logic [REQUESTERS-1:0]      pick_mask;
  logic [REQUESTERS-1:0]      pick;
  logic [REQUESTER_BITS-1:0]  pick_id;
  logic                       pick_any;

  // tag compare
  logic [SLOTS-1:0]           effective_valid;
  logic [SLOTS-1:0]           probe_hit_slots;
  logic [SLOTS-1:0]           parent_hit_slots;
  logic                       probe_hit;
  logic                       parent_hit;
  logic [SLOT_BITS-1:0]       probe_slot;
  logic [SLOT_BITS-1:0]       parent_slot;

  // decision
  logic access_stall;
  logic compare_commit;
  logic parent_known;
  logic absent;
  logic decide_hit;
  logic decide_join;
  logic decide_allocate;
  logic decide_block;
  logic decide_up;
  logic decide_down;
  logic decide_answer;

  // victim choice
  logic [SLOTS-1:0]           pinned;
  logic [SLOTS-1:0]           victim;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0]           used;

  // banks
  logic                       lookup_request;
  logic [2:0]                 lookup_bank;
  logic [7:0]                 lookup_row;
  logic                       lookup_grant;
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0][7:0]      bank_address;
  logic [BANKS-1:0][DIGEST_BITS-1:0] bank_read_data;
  logic [DIGEST_BITS-1:0]     read_mux;

  // walk state
  // A lookup leaves its port in the cycle after its answer is decided, so
  // the requester stays out of the pick until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_ready <= '0;
      request_seen <= '0;
      entry_free_seen <= 1'b0;
      request_in_flight <= '0;
      request_blocked <= '0;
      request_retried <= '0;
      request_depth <= '0;
    end else begin
      request_seen <= lookup_valid;
      entry_free_seen <= entry_free;
      for (int r = 0; r < REQUESTERS; r++) begin
        lookup_ready[r] <= compare_commit && compare_id == r && decide_answer;

        if (lookup_ready[r]) begin
          request_in_flight[r] <= 1'b0;
          request_blocked[r] <= 1'b0;
          request_retried[r] <= 1'b0;
          request_depth[r] <= '0;
        end

        if (match_load && pick[r]) begin
          request_in_flight[r] <= 1'b1;
        end

        if (compare_commit && compare_id == r && !decide_answer) begin
          request_in_flight[r] <= 1'b0;
          request_blocked[r] <= decide_block;
          request_retried[r] <= 1'b1;
          if (decide_up) begin
            request_depth[r] <= request_depth[r] + 3'd1;
          end else if (decide_down || decide_allocate) begin
            request_depth[r] <= request_depth[r] - 3'd1;
          end
        end
      end
    end
  end

  // requester pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (fill_done && release_waiters[r]) begin
          pin_valid[r] <= 1'b1;
          pin_slot[r] <= fill_slot;
        end else if (compare_commit && compare_id == r && decide_answer) begin
          pin_valid[r] <= decide_hit;
          pin_slot[r] <= probe_slot;
        end else if (access_valid && access_read && lookup_grant && access_id == r) begin
          pin_valid[r] <= 1'b0;
        end
      end
    end
  end

  // round-robin pick
  // The pick works on registered valids, to keep the lane wires out of it.
  // A valid that dropped after its ready pulse is still seen for one cycle,
  // so the live valid is checked again when the compare stage loads.
  assign top_level = cfg_levels - 3'd1;
  assign eligible = request_seen & ~request_in_flight & ~(request_blocked & {REQUESTERS{~entry_free_seen}});
  assign eligible_after = eligible & pick_mask;

  always_comb begin
    pick = '0;
    pick_id = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (eligible[r]) begin
        pick = '0;
        pick[r] = 1'b1;
        pick_id = REQUESTER_BITS'(r);
      end
    end
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (eligible_after[r]) begin
        pick = '0;
        pick[r] = 1'b1;
        pick_id = REQUESTER_BITS'(r);
      end
    end
  end

  assign pick_any = |eligible;
  assign match_load = pick_any && lookup_valid[pick_id] && (!match_valid || match_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_mask <= '0;
    end else if (match_load) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        pick_mask[r] <= (r > pick_id);
      end
    end
  end

  // match stage: the tag fields are compared here and the result is
  // registered, so the compare stage only adds the valid bits
  assign match_advance = match_valid && (!compare_valid || compare_commit);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else if (match_load) begin
      match_valid <= 1'b1;
    end else if (match_advance) begin
      match_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (match_load) begin
      match_id <= pick_id;
      match_lookup_level <= lookup_level[pick_id];
      match_lookup_index <= lookup_index[pick_id];
      match_entry <= lookup_entry[pick_id];
      match_depth <= request_depth[pick_id];
      match_first <= !request_retried[pick_id];
    end
  end

  // probe address: the ancestor match_depth levels up
  assign match_level = match_lookup_level + match_depth;
  assign match_index = match_lookup_index >> (7 * match_depth);
  assign match_top = match_level >= top_level;

  assign match_parent_level = match_level + 3'd1;
  assign match_parent_index = match_index >> 7;

  // A tag whose fields change between the two stages is a victim being
  // refilled, and its valid bit is already clear.
  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign probe_equal[s] = tag_level[s] == match_level && tag_index[s] == match_index;
    assign parent_equal[s] = tag_level[s] == match_parent_level && tag_index[s] == match_parent_index;
  end

  // compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else if (match_advance) begin
      compare_valid <= 1'b1;
    end else if (compare_commit) begin
      compare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (match_advance) begin
      compare_id <= match_id;
      compare_level <= match_level;
      compare_index <= match_index;
      compare_entry <= match_entry;
      compare_depth <= match_depth;
      compare_top <= match_top;
      compare_first <= match_first;
      compare_probe_equal <= probe_equal;
      compare_parent_equal <= parent_equal;
    end
  end

  // A slot whose last row is written in this cycle counts as valid already,
  // so a lookup that meets the completing page is answered as a hit.
  for (genvar s = 0; s < SLOTS; s++) begin : g_compare
    assign effective_valid[s] = tag_valid[s] | (fill_done && fill_slot == s);
    assign probe_hit_slots[s] = effective_valid[s] && compare_probe_equal[s];
    assign parent_hit_slots[s] = effective_valid[s] && compare_parent_equal[s];
  end

  assign probe_hit = |probe_hit_slots;
  assign parent_hit = |parent_hit_slots;

  always_comb begin
    probe_slot = '0;
    parent_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (probe_hit_slots[s]) begin
        probe_slot = probe_slot | SLOT_BITS'(s);
      end
      if (parent_hit_slots[s]) begin
        parent_slot = parent_slot | SLOT_BITS'(s);
      end
    end
  end

  // decision
  // A lookup is not compared while the tracker rejects pages, so it either
  // joins a waiting list before the fail broadcast samples it or misses after.
  assign access_stall = access_valid && access_read && !lookup_grant;
  assign compare_commit = compare_valid && !access_stall && !reject_hold;

  assign parent_known = compare_top || parent_hit || parent_pending;
  assign decide_hit = compare_depth == 0 && probe_hit;
  assign decide_join = compare_depth == 0 && !probe_hit && probe_pending;
  assign absent = !probe_hit && !probe_pending;
  assign decide_allocate = absent && parent_known && entry_free;
  assign decide_block = absent && parent_known && !entry_free;
  assign decide_up = absent && !parent_known;
  assign decide_down = compare_depth != 0 && !absent;
  assign decide_answer = decide_hit || decide_join || (decide_allocate && compare_depth == 0);

  assign probe_level = compare_level;
  assign probe_index = compare_index;
  assign probe_join = compare_commit && decide_join;
  assign probe_allocate = compare_commit && decide_allocate;
  assign probe_requester = compare_id;
  assign probe_waiter = compare_depth == 0;
  assign probe_parent_root = compare_top;
  assign probe_parent_cached = parent_hit;
  assign probe_parent_slot = parent_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_hit <= compare_commit && compare_first && probe_hit;
      count_miss <= compare_commit && compare_first && !probe_hit;
    end
  end

  // bank stage
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 1'b0;
    end else if (!access_stall) begin
      bank_valid <= compare_commit && decide_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_stall) begin
      bank_id <= compare_id;
      bank_status <= decide_hit ? LOOKUP_HIT : LOOKUP_WAIT;
      bank_read <= compare_valid && decide_hit;
      bank_number <= probe_slot[SLOT_BITS-1:1];
      bank_row <= {probe_slot[0], compare_entry};
    end
  end

  // access stage
  // The arbiter chooses a cycle ahead, so a read in the bank stage asks for
  // its bank and is read in the access stage if granted. A read that lost
  // asks again, and holds the stages behind it.
  assign lookup_request = access_stall || (bank_valid && bank_read);
  assign lookup_bank = access_stall ? access_number : bank_number;
  assign lookup_row = access_stall ? access_row : bank_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else if (!access_stall) begin
      access_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_stall) begin
      access_id <= bank_id;
      access_status <= bank_status;
      access_read <= bank_read;
      access_number <= bank_number;
      access_row <= bank_row;
    end
  end

  // read mux stage
  always_ff @(posedge clk) begin
    if (rst) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= access_valid && !access_stall;
    end
  end

  always_ff @(posedge clk) begin
    mux_id <= access_id;
    mux_status <= access_status;
    for (int k = 0; k < BANKS; k++) begin
      mux_select[k] <= access_valid && access_read && access_number == k;
    end
  end

  always_comb begin
    read_mux = '0;
    for (int k = 0; k < BANKS; k++) begin
      read_mux = read_mux | (bank_read_data[k] & {DIGEST_BITS{mux_select[k]}});
    end
  end

  // answer bus
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_id <= mux_id;
    answer_status <= mux_status;
    answer_digest <= read_mux;
  end

  // pinned slots
  always_comb begin
    pinned = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (pin_valid[r]) begin
        pinned[pin_slot[r]] = 1'b1;
      end
    end
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (parent_pin_valid[e]) begin
        pinned[parent_pin_slot[e]] = 1'b1;
      end
    end
  end

  // victim: the least recently used slot that is not pinned
  // Give each slot its own process with a constant row index, because Icarus
  // rejects two loop indices on a packed array.
  for (genvar i = 0; i < SLOTS; i++) begin : g_victim
    always_comb begin
      victim[i] = !pinned[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && !pinned[j] && !older[i][j]) begin
          victim[i] = 1'b0;
        end
      end
    end
  end

  // A victim that the compare stage matches is not taken in this cycle,
  // because the hit or the new child pins it only from the next cycle. The
  // valid bits are left out of this test to keep it off the fill_done path.
  assign victim_found = !(&pinned)
                      && !(compare_valid && |(victim & (compare_probe_equal | compare_parent_equal)));

  always_comb begin
    victim_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (victim[s]) begin
        victim_slot = victim_slot | SLOT_BITS'(s);
      end
    end
  end

  // age order: older[i][j] is set when slot i was used before slot j
  for (genvar s = 0; s < SLOTS; s++) begin : g_used
    assign used[s] = (compare_commit && decide_hit && probe_hit_slots[s])
                   || (fill_done && fill_slot == s);
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < SLOTS; j++) begin : g_age_pair
      logic age_bit;

      always_ff @(posedge clk) begin
        if (rst) begin
          age_bit <= 1'b1;
        end else if (used[i]) begin
          age_bit <= 1'b0;
        end else if (used[j]) begin
          age_bit <= 1'b1;
        end
      end

      assign older[i][j] = age_bit;
      assign older[j][i] = ~age_bit;
    end
  end

  // slot tags
  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      tag_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fill_start && victim[s]) begin
          tag_valid[s] <= 1'b0;
        end else if (fill_done && fill_slot == s) begin
          tag_valid[s] <= 1'b1;
        end
      end
    end
  end

  // the new page's tag is written in the cycle after its valid bit cleared
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (fill_tag_write && fill_slot == s) begin
        tag_level[s] <= fill_level;
        tag_index[s] <= fill_index;
      end
    end
  end

  // banks
  htv_bank_arbiter u_bank_arbiter (
    .clk            (clk),
    .rst            (rst),
    .lookup_request (lookup_request),
    .lookup_bank    (lookup_bank),
    .lookup_row     (lookup_row),
    .fill_request   (fill_request),
    .fill_bank      (fill_slot[SLOT_BITS-1:1]),
    .fill_row       ({fill_slot[0], fill_row}),
    .lookup_grant   (lookup_grant),
    .fill_grant     (fill_grant),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address)
  );

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    htv_cache_bank u_cache_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (fill_data),
      .read_data  (bank_read_data[k])
    );
  end

endmodule
