// Page DMA model that answers page requests

localparam int FAULT_NONE = 0;
localparam int FAULT_CORRUPT = 1;
localparam int FAULT_DUPLICATE = 2;
localparam int FAULT_LATE = 3;
localparam int FAULT_HOLD = 4;

localparam int ORDER_SEQUENTIAL = 0;
localparam int ORDER_RANDOM = 1;
localparam int ORDER_REVERSE = 2;

localparam int PICK_OLDEST = 0;
localparam int PICK_RANDOM = 1;
localparam int PICK_NEWEST = 2;

// return policy
int dma_order = ORDER_SEQUENTIAL;
int dma_pick = PICK_OLDEST;
int dma_delay_min = 2;
int dma_delay_max = 2;
int dma_gap_percent = 0;
int preq_ready_percent = 100;
bit preq_hold = 0;
bit dma_allow_duplicates = 0;

// one request per buffer
bit          dma_active [6];
longint      dma_page [6];
int          dma_level [6];
longint      dma_index [6];
int          dma_sent [6];
int          dma_beat_order [6][256];
longint      dma_start [6];
int          dma_fault [6];
int          dma_fault_row [6];
int          dma_hold_at [6];
longint      dma_done_cycle [6];
longint      dma_seq [6];
longint      dma_request_count = 0;

// planned faults, matched to the next request of a page number
typedef struct {
  longint page;
  int     fault;
  int     row;
} dma_plan_t;

dma_plan_t dma_plans [$];

// beats sent outside any request: strays, late beats and fragments after a reset
typedef struct {
  int           buffer;
  int           beat;
  logic [127:0] data;
  bit           dropped;
  longint       at_cycle;
} dma_extra_t;

dma_extra_t dma_extras [$];

// pages requested since the last shadow load or reset
bit     dma_requested [longint];
longint page_requests = 0;
longint return_drops = 0;
bit     dma_presenting = 0;
int     dma_present_buffer;
bit     dma_present_extra;
bit     preq_waiting = 0;
logic [2:0]  preq_last_buf;
logic [31:0] preq_last_page;

class dma;

  static task automatic plan(int level, longint index, int fault, int row);
    dma_plan_t plan;

    plan.page = tree::page_number(level, index);
    plan.fault = fault;
    plan.row = row;
    dma_plans.push_back(plan);
  endtask

  static function automatic logic [127:0] row_data(int buffer, int row);
    logic [127:0] value;
    longint key;

    key = page_key(dma_level[buffer], dma_index[buffer]);
    if (tree_page.exists(key)) begin
      value = tree_rows[key + row];
    end else begin
      value = tree::filler_row(dma_page[buffer], row);
    end
    if (dma_fault[buffer] == FAULT_CORRUPT && row == dma_fault_row[buffer]) begin
      value[37] = ~value[37];
    end
    return value;
  endfunction

  static function automatic bit busy();
    for (int b = 0; b < 6; b++) begin
      if (dma_active[b]) begin
        return 1;
      end
    end
    return dma_extras.size() > 0 || dma_presenting;
  endfunction

  // let a held request send the rest of its beats
  static task automatic release_page(int level, longint index);
    for (int b = 0; b < 6; b++) begin
      if (dma_active[b] && dma_level[b] == level && dma_index[b] == index) begin
        dma_hold_at[b] = 256;
      end
    end
  endtask

  static function automatic int buffer_of(int level, longint index);
    for (int b = 0; b < 6; b++) begin
      if (dma_active[b] && dma_level[b] == level && dma_index[b] == index) begin
        return b;
      end
    end
    return -1;
  endfunction

  static task automatic send_extra(int buffer, int beat, logic [127:0] data, bit dropped, int delay);
    dma_extra_t extra;

    extra.buffer = buffer;
    extra.beat = beat;
    extra.data = data;
    extra.dropped = dropped;
    extra.at_cycle = cycle + delay;
    dma_extras.push_back(extra);
  endtask

  static task automatic new_request(int buffer, longint page);
    int level;
    longint index;
    int swap;
    int other;

    level = -1;
    for (int l = 0; l < cfg_levels; l++) begin
      longint offset;
      offset = longint'(32'(page - cfg_base[l]));
      if (offset < (((cfg_block_count - 1) >> (7 * (l + 1))) + 1) && offset < tree::level_pages(l)) begin
        level = l;
        index = offset;
      end
    end
    if (level < 0) begin
      fail($sformatf("request for page %08h, which no block in range can need", page));
    end
    if (buffer > 5) begin
      fail($sformatf("request names pending buffer %0d", buffer));
    end
    if (dma_active[buffer]) begin
      fail($sformatf("request for page %08h names buffer %0d, which still has %0d beats to come",
                     page, buffer, 256 - dma_sent[buffer]));
    end
    if (level < cfg_levels - 1 && !dma_requested.exists(page_key(level + 1, index >> 7))) begin
      fail($sformatf("page %0d of level %0d requested before its parent", index, level));
    end
    if (!dma_allow_duplicates) begin
      for (int b = 0; b < 6; b++) begin
        if (dma_active[b] && dma_page[b] == page) begin
          fail($sformatf("page %08h requested again while buffer %0d still receives it", page, b));
        end
      end
    end

    dma_requested[page_key(level, index)] = 1;
    dma_active[buffer] = 1;
    dma_page[buffer] = page;
    dma_level[buffer] = level;
    dma_index[buffer] = index;
    dma_sent[buffer] = 0;
    dma_start[buffer] = cycle + rand_range(dma_delay_min, dma_delay_max);
    dma_seq[buffer] = dma_request_count;
    dma_request_count++;
    // a hold may come on top of one other fault
    dma_fault[buffer] = FAULT_NONE;
    dma_hold_at[buffer] = 256;
    foreach (dma_plans[i]) begin
      if (dma_plans[i].page == page && dma_plans[i].fault == FAULT_HOLD) begin
        dma_hold_at[buffer] = dma_plans[i].row;
        dma_plans.delete(i);
        break;
      end
    end
    foreach (dma_plans[i]) begin
      if (dma_plans[i].page == page && dma_plans[i].fault != FAULT_HOLD) begin
        dma_fault[buffer] = dma_plans[i].fault;
        dma_fault_row[buffer] = dma_plans[i].row;
        dma_plans.delete(i);
        break;
      end
    end

    for (int row = 0; row < 256; row++) begin
      dma_beat_order[buffer][row] = dma_order == ORDER_REVERSE ? 255 - row : row;
    end
    if (dma_order == ORDER_RANDOM) begin
      for (int row = 255; row > 0; row--) begin
        other = rand_range(0, row);
        swap = dma_beat_order[buffer][row];
        dma_beat_order[buffer][row] = dma_beat_order[buffer][other];
        dma_beat_order[buffer][other] = swap;
      end
    end

    // a duplicate sends one row twice in place of another, which then comes late
    if (dma_fault[buffer] == FAULT_DUPLICATE) begin
      for (int i = 0; i < 256; i++) begin
        if (dma_beat_order[buffer][i] == dma_fault_row[buffer]) begin
          other = i == 255 ? 0 : i + 1;
          swap = dma_beat_order[buffer][other];
          dma_beat_order[buffer][other] = dma_fault_row[buffer];
          dma_fault_row[buffer] = swap;
          break;
        end
      end
    end
    page_requests++;
  endtask

  static function automatic int choose();
    int choice;
    int ready [$];

    for (int b = 0; b < 6; b++) begin
      if (dma_active[b] && dma_start[b] <= cycle && dma_sent[b] < dma_hold_at[b]) begin
        ready.push_back(b);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    choice = ready[0];
    foreach (ready[i]) begin
      if (dma_pick == PICK_OLDEST && dma_seq[ready[i]] < dma_seq[choice]) begin
        choice = ready[i];
      end
      if (dma_pick == PICK_NEWEST && dma_seq[ready[i]] > dma_seq[choice]) begin
        choice = ready[i];
      end
    end
    if (dma_pick == PICK_RANDOM) begin
      choice = ready[rand_range(0, ready.size() - 1)];
    end
    return choice;
  endfunction

  static task automatic beat_taken();
    if (dma_present_extra) begin
      dma_extra_t extra;
      extra = dma_extras.pop_front();
      if (extra.dropped) begin
        return_drops++;
      end
    end else begin
      int b;
      b = dma_present_buffer;
      dma_sent[b]++;
      if (dma_sent[b] == 256) begin
        dma_active[b] = 0;
        dma_done_cycle[b] = cycle;
        if (dma_fault[b] == FAULT_DUPLICATE) begin
          dma::send_extra(b, dma_fault_row[b], dma::row_data(b, dma_fault_row[b]), 1, rand_range(1, 40));
        end
        if (dma_fault[b] == FAULT_LATE) begin
          dma::send_extra(b, dma_fault_row[b], ~dma::row_data(b, dma_fault_row[b]), 1, rand_range(0, 40));
        end
      end
    end
    dma_presenting = 0;
  endtask

  // forget every request at a core reset, keeping a few beats as fragments if asked
  static task automatic core_reset(int fragments);
    int kept;

    kept = 0;
    if (dma_presenting && dma_present_extra) begin
      dma_extras[0].dropped = 1;
    end
    for (int b = 0; b < 6; b++) begin
      if (dma_active[b] && kept < fragments) begin
        for (int i = dma_sent[b]; i < 256 && kept < fragments; i++) begin
          dma::send_extra(b, dma_beat_order[b][i], dma::row_data(b, dma_beat_order[b][i]), 1, 0);
          kept++;
        end
      end
      dma_active[b] = 0;
    end
    if (dma_presenting && !dma_present_extra) begin
      if (fragments > 0) begin
        dma_extra_t extra;
        extra.buffer = dma_present_buffer;
        extra.beat = int'(pret_beat_next);
        extra.data = pret_data_next;
        extra.dropped = 1;
        extra.at_cycle = 0;
        dma_extras.push_front(extra);
        dma_present_extra = 1;
      end else begin
        dma_presenting = 0;
        pret_valid_next = 1'b0;
      end
    end
    dma_requested.delete();
    dma_plans.delete();
    preq_waiting = 0;
  endtask

  static task automatic clock();
    if (port_checks_on) begin
      if (!rst_n && (preq_valid || pret_ready)) begin
        fail("page port valid or ready high while rst_n is low");
      end

      if (preq_waiting && !!rst_n && (!preq_valid || preq_buf != preq_last_buf ||
                                               preq_page != preq_last_page)) begin
        fail("page request changed or withdrew before preq_ready");
      end
      preq_waiting = 0;
      if (preq_valid && !!rst_n) begin
        if (preq_ready) begin
          dma::new_request(int'(preq_buf), longint'(preq_page));
        end else begin
          preq_waiting = 1;
          preq_last_buf = preq_buf;
          preq_last_page = preq_page;
        end
      end

      if (rst_n && rst_n_released > 8 && !pret_ready) begin
        fail("pret_ready low with the core out of reset");
      end
      if (pret_valid && pret_ready && !!rst_n) begin
        dma::beat_taken();
      end
    end

    preq_ready_next = !preq_hold && chance(preq_ready_percent);

    if (!dma_presenting) begin
      int b;
      pret_valid_next = 1'b0;
      if (!chance(dma_gap_percent)) begin
        if (dma_extras.size() > 0 && dma_extras[0].at_cycle <= cycle) begin
          dma_presenting = 1;
          dma_present_extra = 1;
          pret_valid_next = 1'b1;
          pret_buf_next = 3'(dma_extras[0].buffer);
          pret_beat_next = 8'(dma_extras[0].beat);
          pret_data_next = dma_extras[0].data;
        end else begin
          b = dma::choose();
          if (b >= 0) begin
            dma_presenting = 1;
            dma_present_extra = 0;
            dma_present_buffer = b;
            pret_valid_next = 1'b1;
            pret_buf_next = 3'(b);
            pret_beat_next = 8'(dma_beat_order[b][dma_sent[b]]);
            pret_data_next = dma::row_data(b, dma_beat_order[b][dma_sent[b]]);
          end
        end
      end
    end
  endtask

endclass
