// Unit test of htv_data_lane with a behavioural FIFO, page cache and verdict sink
`timescale 1ns/1ps

module data_lane_tb
  import htv_pkg::*;
;

  localparam int CASES = 6;
  localparam int WORDS = 512;
  localparam int LANE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic [255:0] salts [CASES];
  logic [255:0] digests [CASES];
  logic [63:0] words [CASES * WORDS];

  // lane ports
  logic [255:0] cfg_salt;
  logic [31:0] cfg_block_count = 32'd100000;
  logic lane_free;
  logic claim = 1'b0;
  logic [7:0] claim_tag;
  logic [31:0] claim_block;
  logic block_end = 1'b0;
  logic block_framed = 1'b0;
  logic block_abort = 1'b0;
  logic fifo_read;
  logic [63:0] fifo_read_data;
  logic [7:0] fifo_count;
  logic fifo_flush;
  logic lookup_valid;
  logic lookup_ready = 1'b1;
  logic [2:0] lookup_level;
  logic [24:0] lookup_index;
  logic [6:0] lookup_entry;
  logic answer_valid = 1'b0;
  logic [2:0] answer_id;
  logic [1:0] answer_status;
  logic [255:0] answer_digest;
  logic wake_valid = 1'b0;
  logic [6:0] wake_ids;
  logic wake_pass;
  logic verdict_request;
  logic [7:0] verdict_request_tag;
  logic verdict_request_pass;
  logic verdict_request_hit;
  logic verdict_grant;

  htv_data_lane #(
    .REQUESTER(LANE)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg_salt(cfg_salt),
    .cfg_block_count(cfg_block_count),
    .lane_free(lane_free),
    .claim(claim),
    .claim_tag(claim_tag),
    .claim_block(claim_block),
    .block_end(block_end),
    .block_framed(block_framed),
    .block_abort(block_abort),
    .fifo_read(fifo_read),
    .fifo_read_data(fifo_read_data),
    .fifo_count(fifo_count),
    .fifo_flush(fifo_flush),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_level(lookup_level),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry),
    .answer_valid(answer_valid),
    .answer_id(answer_id),
    .answer_status(answer_status),
    .answer_digest(answer_digest),
    .wake_valid(wake_valid),
    .wake_ids(wake_ids),
    .wake_pass(wake_pass),
    .verdict_request(verdict_request),
    .verdict_request_tag(verdict_request_tag),
    .verdict_request_pass(verdict_request_pass),
    .verdict_request_hit(verdict_request_hit),
    .verdict_grant(verdict_grant)
  );

  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FIFO with two cycles of read latency
  logic [63:0] fifo_memory [128];
  int unsigned write_pointer;
  int unsigned read_pointer;
  int unsigned held;
  logic fifo_write = 1'b0;
  logic [63:0] fifo_write_data;
  logic [1:0] read_stage;
  logic [63:0] read_word;

  assign fifo_count = 8'(held);

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 0;
      read_pointer <= 0;
      held <= 0;
      read_stage <= 2'b00;
    end else begin
      if (fifo_read && held == 0) begin
        $display("ERROR: FIFO read while empty at cycle %0d", cycle);
        errors++;
      end
      if (fifo_write && held == 128) begin
        $display("ERROR: bench wrote a full FIFO");
        errors++;
      end
      if (fifo_write) begin
        fifo_memory[write_pointer % 128] <= fifo_write_data;
        write_pointer <= write_pointer + 1;
      end
      if (fifo_flush) begin
        read_pointer <= write_pointer + (fifo_write ? 1 : 0);
        held <= fifo_write ? 1 : 0;
      end else begin
        if (fifo_read) begin
          read_pointer <= read_pointer + 1;
        end
        held <= held + (fifo_write ? 1 : 0) - (fifo_read ? 1 : 0);
      end
      read_stage <= {read_stage[0], fifo_read & ~fifo_flush};
      read_word <= fifo_memory[read_pointer % 128];
    end
  end

  always @(posedge clk) begin
    if (read_stage[0]) begin
      fifo_read_data <= read_word;
    end else begin
      fifo_read_data <= {$urandom, $urandom};
    end
  end

  // page cache: answers after a delay, wakes after a longer one
  int unsigned answer_delay;
  logic [1:0] first_status;
  logic wake_result;
  int unsigned wake_delay;
  logic [255:0] served_digest;
  int lookups;
  int answer_countdown;
  int wake_countdown;
  logic [1:0] pending_status;
  logic [31:0] expected_block;

  always @(posedge clk) begin
    answer_valid <= 1'b0;
    wake_valid <= 1'b0;
    if (rst) begin
      answer_countdown <= -1;
      wake_countdown <= -1;
    end else begin
      if (lookup_valid && lookup_ready) begin
        if (lookup_level != 3'd0 || lookup_index != expected_block[31:7] || lookup_entry != expected_block[6:0]) begin
          $display("ERROR: lookup of level %0d page %0d entry %0d", lookup_level, lookup_index, lookup_entry);
          errors++;
        end
        if (answer_countdown >= 0) begin
          $display("ERROR: second lookup outstanding");
          errors++;
        end
        pending_status <= (lookups == 0) ? first_status : LOOKUP_HIT;
        lookups <= lookups + 1;
        answer_countdown <= answer_delay;
      end
      if (answer_countdown > 0) begin
        answer_countdown <= answer_countdown - 1;
      end else if (answer_countdown == 0) begin
        answer_countdown <= -1;
        answer_valid <= 1'b1;
        answer_id <= 3'(LANE);
        answer_status <= pending_status;
        answer_digest <= served_digest;
        if (pending_status == LOOKUP_WAIT) begin
          wake_countdown <= wake_delay;
        end
      end
      if (wake_countdown > 0) begin
        wake_countdown <= wake_countdown - 1;
      end else if (wake_countdown == 0) begin
        wake_countdown <= -1;
        wake_valid <= 1'b1;
        wake_ids <= 7'(1 << LANE);
        wake_pass <= wake_result;
      end
    end
  end

  // verdict sink
  int unsigned grant_delay;
  int unsigned grant_wait;
  int verdicts;
  logic [7:0] last_tag;
  logic last_pass;
  logic last_hit;
  longint unsigned last_verdict_cycle;
  longint unsigned first_request_cycle;
  logic requesting;
  logic [9:0] held_request;

  assign verdict_grant = verdict_request && (grant_wait >= grant_delay);

  always @(posedge clk) begin
    if (rst) begin
      grant_wait <= 0;
      requesting <= 1'b0;
    end else if (verdict_request) begin
      if (!requesting) begin
        first_request_cycle <= cycle;
        held_request <= {verdict_request_tag, verdict_request_pass, verdict_request_hit};
      end else if (held_request != {verdict_request_tag, verdict_request_pass, verdict_request_hit}) begin
        $display("ERROR: verdict request changed while waiting for its grant");
        errors++;
      end
      requesting <= !verdict_grant;
      grant_wait <= verdict_grant ? 0 : grant_wait + 1;
      if (verdict_grant) begin
        verdicts <= verdicts + 1;
        last_tag <= verdict_request_tag;
        last_pass <= verdict_request_pass;
        last_hit <= verdict_request_hit;
        last_verdict_cycle <= cycle;
      end
    end
  end

  // the hash finishes when the core's done rises
  logic core_done_before;
  longint unsigned done_cycle;

  always @(posedge clk) begin
    core_done_before <= dut.u_core.done;
    if (dut.u_core.done && !core_done_before) begin
      done_cycle <= cycle;
    end
  end

  // source of one block, as the distributor writes it
  logic source_stop = 1'b0;

  task automatic send_block(input int unsigned number, input logic [7:0] tag, input logic [31:0] block,
                            input logic framed, input int unsigned stop_after, input int unsigned pace);
    int unsigned written = 0;
    while (!lane_free) begin
      @(negedge clk);
    end
    claim = 1'b1;
    claim_tag = tag;
    claim_block = block;
    while (written < WORDS && (stop_after == 0 || written < stop_after)) begin
      if (source_stop) begin
        claim = 1'b0;
        return;
      end
      if (held < 120) begin
        fifo_write = 1'b1;
        fifo_write_data = words[number * WORDS + written];
        written++;
      end
      @(negedge clk);
      claim = 1'b0;
      fifo_write = 1'b0;
      repeat (pace - 1) @(negedge clk);
    end
    if (stop_after != 0) begin
      block_abort = 1'b1;
    end else begin
      block_end = 1'b1;
      block_framed = framed;
    end
    @(negedge clk);
    block_abort = 1'b0;
    block_end = 1'b0;
  endtask

  // one block through the lane, with its expected outcome
  longint unsigned claim_cycle;

  task automatic run_block(input string name, input int unsigned number, input logic [31:0] block,
                           input logic [1:0] status, input int unsigned delay, input logic wake_ok,
                           input int unsigned wake_after, input logic correct, input logic framed,
                           input int unsigned stop_after, input int unsigned pace,
                           input logic pass, input logic hit);
    int verdicts_before;
    int timeout = 0;
    verdicts_before = verdicts;
    cfg_salt = salts[number];
    first_status = status;
    answer_delay = delay;
    wake_result = wake_ok;
    wake_delay = wake_after;
    served_digest = correct ? digests[number] : digests[number] ^ 256'h1;
    expected_block = block;
    lookups = 0;
    @(negedge clk);
    claim_cycle = cycle;
    send_block(number, 8'(number * 17 + 3), block, framed, stop_after, pace);
    while (verdicts == verdicts_before) begin
      @(negedge clk);
      timeout++;
      if (timeout > 30000) begin
        $display("ERROR: %s: no verdict", name);
        errors++;
        return;
      end
    end
    if (last_tag != 8'(number * 17 + 3) || last_pass != pass || last_hit != hit) begin
      $display("ERROR: %s: verdict tag %0d pass %0d hit %0d, expected pass %0d hit %0d",
               name, last_tag, last_pass, last_hit, pass, hit);
      errors++;
    end
    if (hit && first_request_cycle != done_cycle) begin
      $display("ERROR: %s: hit verdict requested %0d cycles after done rose", name,
               first_request_cycle - done_cycle);
      errors++;
    end
    @(negedge clk);
    if (!lane_free) begin
      $display("ERROR: %s: lane not free after its verdict", name);
      errors++;
    end
    if (held != 0) begin
      $display("ERROR: %s: %0d words left in the FIFO", name, held);
      errors++;
    end
    $display("%s: verdict pass %0d hit %0d, %0d cycles from claim to verdict request", name,
             last_pass, last_hit, first_request_cycle - claim_cycle);
  endtask

  // lookups that must not happen
  logic lookup_forbidden = 1'b0;

  always @(posedge clk) begin
    if (lookup_forbidden && lookup_valid) begin
      $display("ERROR: lookup for a block beyond the block count");
      errors++;
      lookup_forbidden <= 1'b0;
    end
  end

  initial begin
    $readmemh("tests/cases/sha256/salts.hex", salts);
    $readmemh("tests/cases/sha256/digests.hex", digests);
    $readmemh("tests/cases/sha256/words.hex", words);
    grant_delay = 0;
    verdicts = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    //        name               case block  status       delay wake  after  right framed stop pace pass hit
    run_block("hit",               0, 1000,  LOOKUP_HIT,     4, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b1, 1'b1);
    $display("FIGURE lane_block_cycles %0d", first_request_cycle - claim_cycle);
    run_block("hit_mismatch",      1, 129,   LOOKUP_HIT,    30, 1'b0,    0, 1'b0, 1'b1,   0,   1, 1'b0, 1'b1);
    run_block("wake_before_end",   2, 7,     LOOKUP_WAIT,    3, 1'b1, 1500, 1'b1, 1'b1,   0,   1, 1'b1, 1'b1);
    run_block("wake_after_end",    3, 77777, LOOKUP_WAIT,    3, 1'b1, 5000, 1'b1, 1'b1,   0,   1, 1'b1, 1'b0);
    run_block("wake_reject",       4, 300,   LOOKUP_WAIT,    3, 1'b0,  800, 1'b1, 1'b1,   0,   1, 1'b0, 1'b0);
    run_block("lookup_fail",       5, 301,   LOOKUP_FAIL,    9, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b0, 1'b0);
    run_block("unframed",          0, 302,   LOOKUP_HIT,     2, 1'b0,    0, 1'b1, 1'b0,   0,   1, 1'b0, 1'b1);
    run_block("slow_source",       1, 303,   LOOKUP_HIT,     2, 1'b0,    0, 1'b1, 1'b1,   0,  11, 1'b1, 1'b1);

    // a late grant holds the request steady
    grant_delay = 7;
    run_block("late_grant",        2, 304,   LOOKUP_HIT,     2, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b1, 1'b1);
    grant_delay = 0;

    // a late answer arrives after the final round
    run_block("late_answer",       3, 305,   LOOKUP_HIT,  4400, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b1, 1'b0);

    // beyond the block count: no lookup, and the beats are still taken
    cfg_block_count = 32'd5000;
    lookup_forbidden = 1'b1;
    run_block("out_of_range",      4, 5000,  LOOKUP_HIT,     2, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b0, 1'b0);
    lookup_forbidden = 1'b0;
    cfg_block_count = 32'd100000;

    // truncated blocks keep the lane until the lookup and its wake are answered
    run_block("abort_asleep",      5, 400,   LOOKUP_WAIT,    3, 1'b1, 2500, 1'b1, 1'b1, 100,   1, 1'b0, 1'b0);
    if (lookups != 2) begin
      $display("ERROR: abort_asleep: %0d lookups, expected the repeat after the wake", lookups);
      errors++;
    end
    if (last_verdict_cycle < claim_cycle + 2500) begin
      $display("ERROR: abort_asleep: verdict before the wake");
      errors++;
    end
    run_block("abort_pending",     0, 401,   LOOKUP_HIT,   600, 1'b0,    0, 1'b1, 1'b1,  40,   1, 1'b0, 1'b0);
    run_block("abort_first_beat",  1, 402,   LOOKUP_HIT,     2, 1'b0,    0, 1'b1, 1'b1,   2,   1, 1'b0, 1'b0);

    // a stray wake for this requester while the next block's lookup is pending
    fork
      run_block("stray_wake",      2, 403,   LOOKUP_HIT,   200, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b1, 1'b1);
      begin
        repeat (60) @(negedge clk);
        wake_ids = 7'(1 << LANE);
        wake_pass = 1'b0;
        wake_valid = 1'b1;
        @(negedge clk);
        wake_valid = 1'b0;
      end
    join

    // reset in mid-block, then a block right after
    fork
      begin
        claim_block = 32'd404;
        expected_block = 32'd404;
        first_status = LOOKUP_HIT;
        answer_delay = 3;
        send_block(3, 8'd9, 32'd404, 1'b1, 0, 1);
      end
      begin
        repeat (300) @(negedge clk);
        source_stop = 1'b1;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        source_stop = 1'b0;
      end
    join
    if (!lane_free) begin
      $display("ERROR: lane busy after reset");
      errors++;
    end
    run_block("after_reset",       4, 405,   LOOKUP_HIT,     2, 1'b0,    0, 1'b1, 1'b1,   0,   1, 1'b1, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
