// Known-answer test of htv_sha256_core behind its clock gate
`timescale 1ns/1ps

module core_tb;

  import htv_pkg::*;

  localparam int CASES = 6;
  localparam int WORDS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic cancel = 1'b0;
  logic [255:0] salt;
  logic clock_enable;
  logic data_read;
  logic data_short;
  logic data_ready;
  logic [63:0] data_word;
  logic done;
  logic [255:0] digest;
  logic [63:0] chain_base;
  logic [63:0] chain_addend;
  logic core_clk;

  logic [255:0] salts [CASES];
  logic [255:0] digests [CASES];
  logic [63:0] words [CASES * WORDS];

  always #0.625 clk = ~clk;

  htv_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable | rst),
    .test_enable(1'b0),
    .gated_clk(core_clk)
  );

  htv_sha256_core dut (
    .clk(core_clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .cancel(cancel),
    .salt(salt),
    .clock_enable(clock_enable),
    .data_read(data_read),
    .data_short(data_short),
    .data_ready(data_ready),
    .data_word(data_word),
    .done(done),
    .digest(digest),
    .chain_base(chain_base),
    .chain_addend(chain_addend)
  );

  // word source: words become available at a set pace, as a FIFO would fill
  int unsigned current_case;
  int unsigned arrived;
  int unsigned taken;
  int unsigned pace;
  int unsigned pace_count;
  logic read_delay;
  int unsigned read_pointer;
  int errors = 0;

  assign data_ready = (arrived - taken) >= (data_short ? 32'd4 : 32'd8);

  always @(posedge clk) begin
    if (rst | start) begin
      arrived <= 0;
      pace_count <= 0;
    end else if (arrived < WORDS) begin
      if (pace_count + 1 >= pace) begin
        arrived <= arrived + 1;
        pace_count <= 0;
      end else begin
        pace_count <= pace_count + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | start) begin
      taken <= 0;
      read_delay <= 1'b0;
      read_pointer <= 0;
    end else begin
      if (data_read) begin
        if (taken >= arrived) begin
          $display("ERROR: read of an absent word %0d", taken);
          errors++;
        end
        taken <= taken + 1;
      end
      read_delay <= data_read;
    end
  end

  // present each word exactly two cycles after its read, garbage otherwise
  always @(posedge clk) begin
    if (read_delay) begin
      data_word <= words[current_case * WORDS + read_pointer];
      read_pointer <= read_pointer + 1;
    end else begin
      data_word <= {$urandom, $urandom};
    end
  end

  // one message, optionally cancelled after a number of cycles
  task automatic hash_case(input int unsigned number, input int unsigned word_pace,
                           input int unsigned cancel_after);
    int unsigned cycles;
    current_case = number;
    pace = word_pace;
    salt = salts[number];
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      if (cancel_after != 0 && cycles == cancel_after) begin
        cancel = 1'b1;
        @(negedge clk);
        cancel = 1'b0;
        if (!done) begin
          $display("ERROR: core not idle after cancel");
          errors++;
        end
        return;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 40000) begin
        $display("ERROR: case %0d never finished", number);
        errors++;
        return;
      end
    end
    if (digest !== digests[number]) begin
      $display("ERROR: case %0d pace %0d digest %h expected %h", number, word_pace, digest, digests[number]);
      errors++;
    end
    // operands of words 0 and 4, which the lanes compare as sums
    if (chain_base[63:32] + chain_addend[63:32] !== digest[255:224] ||
        chain_base[31:0] + chain_addend[31:0] !== digest[127:96]) begin
      $display("ERROR: case %0d operands %h %h do not add up to the digest", number, chain_base, chain_addend);
      errors++;
    end
    if (!sum_equals(chain_base[63:32], chain_addend[63:32], digests[number][255:224]) ||
        !sum_equals(chain_base[31:0], chain_addend[31:0], digests[number][127:96]) ||
        sum_equals(chain_base[63:32], chain_addend[63:32], digests[number][255:224] ^ 32'h80000000) ||
        sum_equals(chain_base[31:0], chain_addend[31:0], digests[number][127:96] + 32'd1)) begin
      $display("ERROR: case %0d sum compare wrong", number);
      errors++;
    end
    repeat (5) @(negedge clk);
    if (!done || digest !== digests[number]) begin
      $display("ERROR: case %0d digest not held after done", number);
      errors++;
    end
    if (taken != WORDS) begin
      $display("ERROR: case %0d took %0d words", number, taken);
      errors++;
    end
    $display("case %0d pace %0d: %0d cycles from start to done", number, word_pace, cycles);
    if (number == 0 && word_pace == 1) begin
      $display("FIGURE core_cycles %0d", cycles);
    end
  endtask

  initial begin
    $readmemh("tests/cases/sha256/salts.hex", salts);
    $readmemh("tests/cases/sha256/digests.hex", digests);
    $readmemh("tests/cases/sha256/words.hex", words);
    pace = 1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int number = 0; number < CASES; number++) begin
      hash_case(number, 1, 0);
    end

    // slow sources stall the core at its checkpoints
    hash_case(3, 9, 0);
    hash_case(4, 23, 0);

    // cancel mid-message, then a full message
    hash_case(5, 1, 1500);
    repeat (5) @(negedge clk);
    hash_case(5, 1, 0);

    // reset mid-message, then a full message
    hash_case(1, 1, 900);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (200) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    if (!done) begin
      $display("ERROR: core not idle after reset");
      errors++;
    end
    hash_case(2, 1, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
