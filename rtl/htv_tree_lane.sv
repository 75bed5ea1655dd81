// Tree hash lane. It takes a complete page from the tracker, hashes the salt
// and the 256 rows of its pending buffer, and compares the result with the
// parent digest, which is the root register for the top page and otherwise
// an entry of the cached parent page. The match or mismatch goes back to the
// tracker as a one-cycle result.
// Kept as a module through synthesis, for the same reason as the data lane's compare.
(* keep_hierarchy *)
module htv_tree_lane
  import htv_pkg::*;
#(
  parameter int REQUESTER = TREE_LANE_ID0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [DIGEST_BITS-1:0]    cfg_salt,
  input  logic [DIGEST_BITS-1:0]    cfg_root,

  input  logic                      job_valid,
  output logic                      job_ready,
  input  logic [BUFFER_BITS-1:0]    job_buffer,
  input  logic [LEVEL_BITS-1:0]     job_level,
  input  logic [INDEX_BITS-1:0]     job_index,
  input  logic                      job_root,

  output logic                      result_valid,
  output logic [BUFFER_BITS-1:0]    result_buffer,
  output logic                      result_match,

  output logic                      buffer_read,
  output logic [BUFFER_BITS-1:0]    buffer_read_buffer,
  output logic [7:0]                buffer_read_row,
  input  logic [127:0]              buffer_read_data,

  output logic                      lookup_valid,
  input  logic                      lookup_ready,
  output logic [LEVEL_BITS-1:0]     lookup_level,
  output logic [INDEX_BITS-1:0]     lookup_index,
  output logic [ENTRY_BITS-1:0]     lookup_entry,
  input  logic                      answer_valid,
  input  logic [REQUESTER_BITS-1:0] answer_id,
  input  logic [1:0]                answer_status,
  input  logic [DIGEST_BITS-1:0]    answer_digest
);

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_SEND,
    LOOKUP_PENDING
  } lookup_state_t;

  logic                   busy;
  lookup_state_t          lookup_state;
  logic [DIGEST_BITS-1:0] parent;
  logic                   failed;
  logic                   row_half;
  logic [1:0]             half_arriving;

  logic                   core_clk;
  logic                   core_clock_enable;
  logic                   core_read;
  logic                   core_done;
  logic [63:0]            core_word;
  logic [DIGEST_BITS-1:0] core_digest;
  logic [63:0]            core_chain_base;
  logic [63:0]            core_chain_addend;
  logic                   core_match;

  logic                   take_job;
  logic                   answered;

  assign take_job = job_valid & ~busy;
  assign answered = answer_valid & (answer_id == REQUESTER_BITS'(REQUESTER));
  assign job_ready = ~busy;

  // job
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (take_job) begin
      busy <= 1'b1;
    end else if (result_valid) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_job) begin
      result_buffer <= job_buffer;
      lookup_level <= job_level + 3'd1;
      lookup_index <= INDEX_BITS'(job_index[INDEX_BITS-1:ENTRY_BITS]);
      lookup_entry <= job_index[ENTRY_BITS-1:0];
    end
  end

  // Parent lookup. It always hits, because the tracker offers a page only
  // once its parent is cached, so any other answer counts as a mismatch.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_state <= LOOKUP_IDLE;
    end else if (take_job & job_root) begin
      lookup_state <= LOOKUP_IDLE;
    end else if (take_job) begin
      lookup_state <= LOOKUP_SEND;
    end else if ((lookup_state == LOOKUP_SEND) & lookup_ready) begin
      lookup_state <= LOOKUP_PENDING;
    end else if ((lookup_state == LOOKUP_PENDING) & answered) begin
      lookup_state <= LOOKUP_IDLE;
    end
  end

  assign lookup_valid = (lookup_state == LOOKUP_SEND);

  // The parent digest loads once per page, from the root register or the
  // lookup answer, so it has its own clock gate.
  logic parent_clk;

  htv_clock_gate u_parent_gate (
    .clk(clk),
    .enable(take_job | answered | rst),
    .test_enable(scan_en),
    .gated_clk(parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    parent <= take_job ? cfg_root : answer_digest;
  end

  always_ff @(posedge clk) begin
    if (rst | take_job) begin
      failed <= 1'b0;
    end else if (answered & (answer_status != LOOKUP_HIT)) begin
      failed <= 1'b1;
    end
  end

  // Words 0 and 4 of the digest are compared as sums, so the compare runs beside the chaining
  // addition instead of after it.
  assign core_match = sum_equals(core_chain_base[63:32], core_chain_addend[63:32], parent[255:224])
                    & (core_digest[223:128] == parent[223:128])
                    & sum_equals(core_chain_base[31:0], core_chain_addend[31:0], parent[127:96])
                    & (core_digest[95:0] == parent[95:0]);

  // result, once the core has finished and holds the digest
  assign result_valid = busy & (lookup_state == LOOKUP_IDLE) & core_done;
  assign result_match = ~failed & core_match;

  // Page rows. Each row is read twice, for its high and then its low half,
  // which costs less than holding the low half for the next request.
  always_ff @(posedge clk) begin
    if (rst | take_job) begin
      row_half <= 1'b0;
      buffer_read_row <= '0;
      half_arriving <= '0;
    end else begin
      if (core_read) begin
        row_half <= ~row_half;
      end

      if (core_read & row_half) begin
        buffer_read_row <= buffer_read_row + 8'd1;
      end

      half_arriving <= {half_arriving[0], row_half};
    end
  end

  assign buffer_read = core_read;
  assign buffer_read_buffer = result_buffer;
  assign core_word = half_arriving[1] ? buffer_read_data[63:0] : buffer_read_data[127:64];

  // hash core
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
    .start(take_job),
    .cancel(1'b0),
    .salt(cfg_salt),
    .clock_enable(core_clock_enable),
    .data_read(core_read),
    .data_short(),
    .data_ready(1'b1),
    .data_word(core_word),
    .done(core_done),
    .digest(core_digest),
    .chain_base(core_chain_base),
    .chain_addend(core_chain_addend)
  );

endmodule
