// Shared sizes and codes
package htv_pkg;

  localparam int DIGEST_BITS = 256;
  localparam int TAG_BITS = 8;
  localparam int BLOCK_BITS = 32;
  localparam int PAGE_BITS = 32;
  localparam int INDEX_BITS = 25;
  localparam int LEVEL_BITS = 3;
  localparam int ENTRY_BITS = 7;
  localparam int MAX_LEVELS = 6;

  // requesters of the page cache: data lanes 0 to 4, tree lanes 5 and 6
  localparam int MAX_DATA_LANES = 5;
  localparam int TREE_LANES = 2;
  localparam int REQUESTERS = MAX_DATA_LANES + TREE_LANES;
  localparam int REQUESTER_BITS = 3;
  localparam int TREE_LANE_ID0 = MAX_DATA_LANES;

  localparam int PENDING_ENTRIES = 6;
  localparam int BUFFER_BITS = 3;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int BANKS = 8;

  localparam int BEATS_PER_BLOCK = 256;
  localparam int FIFO_WORDS = 128;

  // lookup answers
  localparam logic [1:0] LOOKUP_HIT = 2'd0;
  localparam logic [1:0] LOOKUP_WAIT = 2'd1;
  localparam logic [1:0] LOOKUP_FAIL = 2'd2;

  // latencies between units
  localparam int FIFO_READ_LATENCY = 2;
  localparam int BUFFER_READ_LATENCY = 2;

  // Tells whether x + y equals k without a carry chain. The carry that k needs into each bit must
  // be the one that x, y and k give out of the bit below, so the lanes' final compare does not wait
  // for the chaining addition of the last word (900 MHz setup report of run grade-900).
  function automatic logic sum_equals(input logic [31:0] x, input logic [31:0] y, input logic [31:0] k);
    return (x ^ y ^ k) == {(x[30:0] & y[30:0]) | ((x[30:0] | y[30:0]) & ~k[30:0]), 1'b0};
  endfunction

endpackage
