// Unit test of htv_tree_lane with a behavioural pending buffer and page cache
`timescale 1ns/1ps

module tree_lane_tb
  import htv_pkg::*;
;

  localparam int CASES = 6;
  localparam int WORDS = 512;
  localparam int REQUESTER = TREE_LANE_ID0 + 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic [255:0] salts [CASES];
  logic [255:0] digests [CASES];
  logic [63:0] words [CASES * WORDS];

  logic [255:0] cfg_salt;
  logic [255:0] cfg_root;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [2:0] job_buffer;
  logic [2:0] job_level;
  logic [24:0] job_index;
  logic job_root;
  logic result_valid;
  logic [2:0] result_buffer;
  logic result_match;
  logic buffer_read;
  logic [2:0] buffer_read_buffer;
  logic [7:0] buffer_read_row;
  logic [127:0] buffer_read_data;
  logic lookup_valid;
  logic lookup_ready = 1'b1;
  logic [2:0] lookup_level;
  logic [24:0] lookup_index;
  logic [6:0] lookup_entry;
  logic answer_valid = 1'b0;
  logic [2:0] answer_id;
  logic [1:0] answer_status;
  logic [255:0] answer_digest;

  htv_tree_lane #(
    .REQUESTER(REQUESTER)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg_salt(cfg_salt),
    .cfg_root(cfg_root),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_buffer(job_buffer),
    .job_level(job_level),
    .job_index(job_index),
    .job_root(job_root),
    .result_valid(result_valid),
    .result_buffer(result_buffer),
    .result_match(result_match),
    .buffer_read(buffer_read),
    .buffer_read_buffer(buffer_read_buffer),
    .buffer_read_row(buffer_read_row),
    .buffer_read_data(buffer_read_data),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_level(lookup_level),
    .lookup_index(lookup_index),
    .lookup_entry(lookup_entry),
    .answer_valid(answer_valid),
    .answer_id(answer_id),
    .answer_status(answer_status),
    .answer_digest(answer_digest)
  );

  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pending buffer: the page of the current case, two cycles of read latency,
  // each row read twice in order
  int unsigned current_case;
  logic [2:0] current_buffer;
  logic [1:0] read_stage;
  logic [127:0] read_row;
  logic [8:0] next_read;

  always @(posedge clk) begin
    if (rst) begin
      read_stage <= 2'b00;
      next_read <= 9'd0;
    end else begin
      read_stage <= {read_stage[0], buffer_read};
      if (buffer_read) begin
        if ((buffer_read_buffer != current_buffer || buffer_read_row != next_read[8:1]) && errors < 20) begin
          $display("ERROR: read of buffer %0d row %0d, expected buffer %0d row %0d",
                   buffer_read_buffer, buffer_read_row, current_buffer, next_read[8:1]);
          errors++;
        end
        next_read <= next_read + 9'd1;
        read_row <= {words[current_case * WORDS + 2 * buffer_read_row],
                     words[current_case * WORDS + 2 * buffer_read_row + 1]};
      end
    end
  end

  always @(posedge clk) begin
    if (read_stage[0]) begin
      buffer_read_data <= read_row;
    end else begin
      buffer_read_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // page cache
  int unsigned answer_delay;
  logic [255:0] served_digest;
  logic [2:0] expected_level;
  logic [24:0] expected_index;
  logic [6:0] expected_entry;
  logic lookup_expected;
  int answer_countdown;

  always @(posedge clk) begin
    answer_valid <= 1'b0;
    if (rst) begin
      answer_countdown <= -1;
    end else begin
      if (lookup_valid && lookup_ready) begin
        if (!lookup_expected || lookup_level != expected_level || lookup_index != expected_index
            || lookup_entry != expected_entry) begin
          $display("ERROR: lookup of level %0d page %0d entry %0d", lookup_level, lookup_index, lookup_entry);
          errors++;
        end
        answer_countdown <= answer_delay;
      end
      if (answer_countdown > 0) begin
        answer_countdown <= answer_countdown - 1;
      end else if (answer_countdown == 0) begin
        answer_countdown <= -1;
        answer_valid <= 1'b1;
        answer_id <= 3'(REQUESTER);
        answer_status <= LOOKUP_HIT;
        answer_digest <= served_digest;
      end
    end
  end

  // a result to some other requester must be ignored
  task automatic foreign_answer();
    @(negedge clk);
    answer_id = 3'(REQUESTER - 1);
    answer_status = LOOKUP_FAIL;
    answer_valid = 1'b1;
    @(negedge clk);
    answer_valid = 1'b0;
  endtask

  int results = 0;
  logic last_match;
  logic [2:0] last_buffer;
  longint unsigned result_cycle;
  longint unsigned job_cycles;

  always @(posedge clk) begin
    if (result_valid) begin
      results <= results + 1;
      last_match <= result_match;
      last_buffer <= result_buffer;
      result_cycle <= cycle;
    end
  end

  task automatic run_job(input string name, input int unsigned number, input logic [2:0] buffer,
                         input logic [2:0] level, input logic [24:0] index, input logic root,
                         input logic correct, input int unsigned delay, input logic match);
    int results_before;
    int timeout = 0;
    longint unsigned start_cycle;
    results_before = results;
    current_case = number;
    current_buffer = buffer;
    cfg_salt = salts[number];
    cfg_root = (root && correct) ? digests[number] : ~digests[number];
    served_digest = correct ? digests[number] : digests[number] ^ (256'h1 << 200);
    answer_delay = delay;
    lookup_expected = !root;
    expected_level = level + 3'd1;
    expected_index = index >> 7;
    expected_entry = index[6:0];
    next_read = 9'd0;
    job_valid = 1'b1;
    job_buffer = buffer;
    job_level = level;
    job_index = index;
    job_root = root;
    while (!job_ready) begin
      @(negedge clk);
    end
    start_cycle = cycle;
    @(negedge clk);
    job_valid = 1'b0;
    job_buffer = 3'bx;
    job_index = 'x;
    while (results == results_before) begin
      @(negedge clk);
      timeout++;
      if (timeout > 30000) begin
        $display("ERROR: %s: no result", name);
        errors++;
        return;
      end
    end
    if (last_match != match || last_buffer != buffer) begin
      $display("ERROR: %s: result buffer %0d match %0d, expected buffer %0d match %0d", name,
               last_buffer, last_match, buffer, match);
      errors++;
    end
    if (next_read != 9'd0) begin
      $display("ERROR: %s: %0d reads short of the page", name, 512 - next_read);
      errors++;
    end
    job_cycles = result_cycle - start_cycle;
    $display("%s: match %0d, %0d cycles from job to result", name, last_match, job_cycles);
  endtask

  initial begin
    $readmemh("tests/cases/sha256/salts.hex", salts);
    $readmemh("tests/cases/sha256/digests.hex", digests);
    $readmemh("tests/cases/sha256/words.hex", words);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    //      name             case buffer level index       root  right  delay match
    run_job("root",             0, 3'd5, 3'd2, 25'd0,      1'b1, 1'b1,    0, 1'b1);
    $display("FIGURE tree_lane_page_cycles %0d", job_cycles);
    run_job("root_mismatch",    1, 3'd0, 3'd0, 25'd0,      1'b1, 1'b0,    0, 1'b0);
    run_job("parent",           2, 3'd3, 3'd0, 25'd200001, 1'b0, 1'b1,   12, 1'b1);
    run_job("parent_mismatch",  3, 3'd1, 3'd4, 25'd127,    1'b0, 1'b0,    5, 1'b0);
    run_job("parent_late",      4, 3'd2, 3'd1, 25'd128,    1'b0, 1'b1, 4500, 1'b1);

    // answers to another requester and a slow cache port
    fork
      run_job("foreign_answer", 5, 3'd4, 3'd0, 25'h1ffffff, 1'b0, 1'b1, 300, 1'b1);
      begin
        lookup_ready = 1'b0;
        repeat (40) @(negedge clk);
        lookup_ready = 1'b1;
        repeat (100) @(negedge clk);
        foreign_answer();
      end
    join

    // reset in mid-page, then a page right after
    current_case = 0;
    current_buffer = 3'd1;
    job_valid = 1'b1;
    job_buffer = 3'd1;
    job_root = 1'b1;
    @(negedge clk);
    job_valid = 1'b0;
    repeat (1000) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    if (!job_ready) begin
      $display("ERROR: lane busy after reset");
      errors++;
    end
    run_job("after_reset",      1, 3'd1, 3'd0, 25'd9,      1'b0, 1'b1,    3, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
