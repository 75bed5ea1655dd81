// Data hash lane. A claimed block is hashed from the lane FIFO while its leaf
// digest is looked up in the page cache, and the verdict is requested once the
// hash, the lookup and the block's framing are all known. When the digest is
// already held at the final round, the compare shares the next cycle with the
// chaining addition and the verdict is requested in that cycle as a hit.
// Kept as a module through synthesis. Flattened, the 256-bit compare was mapped as a
// chain of OR gates behind the SHA round's depth and missed setup at the verdict queue
// (signoff setup report of run base-route).
(* keep_hierarchy *)
module htv_data_lane
  import htv_pkg::*;
#(
  parameter int REQUESTER = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [DIGEST_BITS-1:0]    cfg_salt,
  input  logic [BLOCK_BITS-1:0]     cfg_block_count,

  output logic                      lane_free,
  input  logic                      claim,
  input  logic [TAG_BITS-1:0]       claim_tag,
  input  logic [BLOCK_BITS-1:0]     claim_block,
  input  logic                      block_end,
  input  logic                      block_framed,
  input  logic                      block_abort,

  output logic                      fifo_read,
  input  logic [63:0]               fifo_read_data,
  input  logic [7:0]                fifo_count,
  output logic                      fifo_flush,

  output logic                      lookup_valid,
  input  logic                      lookup_ready,
  output logic [LEVEL_BITS-1:0]     lookup_level,
  output logic [INDEX_BITS-1:0]     lookup_index,
  output logic [ENTRY_BITS-1:0]     lookup_entry,
  input  logic                      answer_valid,
  input  logic [REQUESTER_BITS-1:0] answer_id,
  input  logic [1:0]                answer_status,
  input  logic [DIGEST_BITS-1:0]    answer_digest,
  input  logic                      wake_valid,
  input  logic [REQUESTERS-1:0]     wake_ids,
  input  logic                      wake_pass,

  output logic                      verdict_request,
  output logic [TAG_BITS-1:0]       verdict_request_tag,
  output logic                      verdict_request_pass,
  output logic                      verdict_request_hit,
  input  logic                      verdict_grant
);

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_SEND,
    LOOKUP_PENDING,
    LOOKUP_ASLEEP
  } lookup_state_t;

  logic                   busy;
  logic [BLOCK_BITS-1:0]  block;
  lookup_state_t          lookup_state;
  logic [DIGEST_BITS-1:0] expected;
  logic                   expected_valid;
  logic                   failed;
  logic                   ended;
  logic                   finished_seen;
  logic                   hit;

  logic                   core_clk;
  logic                   core_clock_enable;
  logic                   core_read;
  logic                   core_short;
  logic                   core_done;
  logic [DIGEST_BITS-1:0] core_digest;
  logic [63:0]            core_chain_base;
  logic [63:0]            core_chain_addend;
  logic                   core_match;

  logic                   core_ready;
  logic                   take_claim;
  logic                   in_range;
  logic                   answered;
  logic                   answer_hit;
  logic                   answer_fail;
  logic                   woken;
  logic                   resolved;
  logic                   granted;

  assign take_claim = claim & ~busy;
  assign in_range = claim_block < cfg_block_count;
  assign answered = answer_valid & (answer_id == REQUESTER_BITS'(REQUESTER));
  assign answer_hit = answered & (answer_status == LOOKUP_HIT);
  assign answer_fail = answered & (answer_status != LOOKUP_HIT) & (answer_status != LOOKUP_WAIT);
  assign woken = wake_valid & wake_ids[REQUESTER];
  assign resolved = (lookup_state == LOOKUP_IDLE);
  assign granted = verdict_request & verdict_grant;

  // block ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (take_claim) begin
      busy <= 1'b1;
    end else if (granted) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_claim) begin
      verdict_request_tag <= claim_tag;
      block <= claim_block;
    end
  end

  assign lane_free = ~busy;

  // Leaf lookup. A lane that was aborted or has failed still sees its lookup
  // through to the end, wake and repeated lookup included, so that the cache
  // never answers or wakes a later block for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_state <= LOOKUP_IDLE;
    end else if (take_claim & in_range) begin
      lookup_state <= LOOKUP_SEND;
    end else if (take_claim) begin
      lookup_state <= LOOKUP_IDLE;
    end else begin
      case (lookup_state)
        LOOKUP_SEND: begin
          if (lookup_ready) begin
            lookup_state <= LOOKUP_PENDING;
          end
        end
        LOOKUP_PENDING: begin
          if (answered & (answer_status == LOOKUP_WAIT)) begin
            lookup_state <= LOOKUP_ASLEEP;
          end else if (answered) begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
        LOOKUP_ASLEEP: begin
          if (woken & wake_pass) begin
            lookup_state <= LOOKUP_SEND;
          end else if (woken) begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign lookup_valid = (lookup_state == LOOKUP_SEND);
  assign lookup_level = '0;
  assign lookup_index = block[BLOCK_BITS-1:ENTRY_BITS];
  assign lookup_entry = block[ENTRY_BITS-1:0];

  // Expected digest. It loads once per block, so it has its own clock gate
  // rather than a hold multiplexer on each of its 256 flops.
  logic expected_clk;

  htv_clock_gate u_expected_gate (
    .clk(clk),
    .enable(answer_hit | rst),
    .test_enable(scan_en),
    .gated_clk(expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected <= answer_digest;
  end

  always_ff @(posedge clk) begin
    if (rst | take_claim) begin
      expected_valid <= 1'b0;
    end else if (answer_hit) begin
      expected_valid <= 1'b1;
    end
  end

  // block outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= 1'b0;
      ended <= 1'b0;
      finished_seen <= 1'b0;
      hit <= 1'b0;
    end else if (take_claim) begin
      failed <= ~in_range | block_abort;
      ended <= block_abort;
      finished_seen <= block_abort;
      hit <= 1'b0;
    end else begin
      if (block_abort | (block_end & ~block_framed)) begin
        failed <= 1'b1;
      end else if (answer_fail) begin
        failed <= 1'b1;
      end else if (woken & ~wake_pass & (lookup_state == LOOKUP_ASLEEP)) begin
        failed <= 1'b1;
      end

      if (block_abort | block_end) begin
        ended <= 1'b1;
      end

      if (block_abort) begin
        finished_seen <= 1'b1;
        hit <= 1'b0;
      end else if (core_done & ~finished_seen) begin
        finished_seen <= 1'b1;
        hit <= expected_valid;
      end
    end
  end

  // Verdict. The core's done rises in the cycle after the final round and
  // stays high, and right after an abort it is already high.
  assign verdict_request = busy & ended & resolved & core_done;
  // Words 0 and 4 of the digest are compared as sums, so the compare runs beside the chaining
  // addition instead of after it.
  assign core_match = sum_equals(core_chain_base[63:32], core_chain_addend[63:32], expected[255:224])
                    & (core_digest[223:128] == expected[223:128])
                    & sum_equals(core_chain_base[31:0], core_chain_addend[31:0], expected[127:96])
                    & (core_digest[95:0] == expected[95:0]);
  assign verdict_request_pass = ~failed & core_match;
  assign verdict_request_hit = finished_seen ? hit : expected_valid;

  // FIFO
  assign fifo_read = core_read & ~block_abort;
  assign fifo_flush = block_abort;

  // hash core
  assign core_ready = fifo_count >= (core_short ? 8'd4 : 8'd8);

  htv_clock_gate u_core_gate (
    .clk(clk),
    .enable(core_clock_enable | rst),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  htv_sha256_core u_core (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(take_claim),
    .cancel(block_abort),
    .salt(cfg_salt),
    .clock_enable(core_clock_enable),
    .data_read(core_read),
    .data_short(core_short),
    .data_ready(core_ready),
    .data_word(fifo_read_data),
    .done(core_done),
    .digest(core_digest),
    .chain_base(core_chain_base),
    .chain_addend(core_chain_addend)
  );

endmodule
