// SHA-256 engine of one lane, hashing the salt and one 4 KB block or page.
// Each of the 65 compressions takes 64 round cycles and one cycle for the
// chaining addition, which also loads the next compression. The lane clocks
// the core through a clock gate driven by clock_enable, pulses start while
// done is high, and must deliver each 64-bit data word exactly two cycles
// after data_read. The core stops its clock at the first read of a
// compression until data_ready, and it stops again when it finishes, so done
// rises in the cycle after the final round and digest holds until the next
// start.
// Kept as a module through synthesis, so the lanes' compares are mapped apart from the
// round and are not given its depth (signoff setup report of run base-route).
(* keep_hierarchy *)
module htv_sha256_core
  import htv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   cancel,
  input  logic [DIGEST_BITS-1:0] salt,

  output logic                   clock_enable,
  output logic                   data_read,
  output logic                   data_short,
  input  logic                   data_ready,
  input  logic [63:0]            data_word,

  output logic                   done,
  output logic [DIGEST_BITS-1:0] digest,
  output logic [63:0]            chain_base,
  output logic [63:0]            chain_addend
);

  localparam logic [6:0] FIRST_BLOCK = 7'd0;
  localparam logic [6:0] LAST_BLOCK = 7'd64;
  localparam logic [6:0] PAST_END = 7'd65;
  localparam logic [6:0] LAST_STEP = 7'd64;

  // initial hash value, each ring rotated so that word 0 or 4 is at its head
  localparam logic [127:0] START_HIGH = {32'h6a09e667, 32'ha54ff53a, 32'h3c6ef372, 32'hbb67ae85};
  localparam logic [127:0] START_LOW = {32'h510e527f, 32'h5be0cd19, 32'h1f83d9ab, 32'h9b05688c};

  function automatic logic [31:0] rotate(input logic [31:0] value, input int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  function automatic logic [31:0] compress_sum(input logic [31:0] x, input logic [31:0] y,
                                               input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] compress_carry(input logic [31:0] x, input logic [31:0] y,
                                                 input logic [31:0] z);
    return {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
  endfunction

  // Step 0 is the chaining cycle and steps 1 to 64 are rounds 0 to 63. The
  // word counters run ahead of the step, because the words of a compression
  // enter the schedule from step 64 of the one before. Step 0 of block 65 is
  // the finished state, which is also the state after reset.
  logic [6:0] step;
  logic [6:0] step_next;
  logic [3:0] word_index;
  logic [6:0] word_block;

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] e;
  logic [31:0] f;
  logic [31:0] g;
  logic [31:0] hkw;
  logic [3:0][31:0] chain_high;
  logic [3:0][31:0] chain_low;
  logic [15:0][31:0] schedule;
  logic [31:0] low_half;

  // step decode
  logic message_step;
  logic first_block;
  logic last_block;
  logic past_end;
  logic finished;
  logic salt_source;
  logic pad_source;
  logic chain_step;
  logic chain_load;
  logic chain_first;

  assign first_block = (word_block == FIRST_BLOCK);
  assign last_block = (word_block == LAST_BLOCK);
  assign past_end = (word_block == PAST_END);
  assign finished = chain_load & past_end;
  assign salt_source = (first_block | past_end) & ~word_index[3];
  assign pad_source = last_block & word_index[3];
  assign chain_step = (step >= 7'd62) | chain_load;

  // Data words are fetched two steps ahead of the step that takes them, at
  // steps 62 and 64 for words 0 and 2 and at odd steps up to 11 for the rest.
  logic fetch_step;
  logic fetch_high;
  logic fetch_data;
  logic checkpoint;
  logic stall;

  assign fetch_step = (step == 7'd62) | (step == LAST_STEP) | (step[0] & (step <= 7'd11));
  assign fetch_high = (step >= 7'd5) & (step <= 7'd11);
  assign fetch_data = fetch_step & ~past_end & ~(first_block & ~fetch_high) & ~(last_block & fetch_high);
  assign checkpoint = fetch_data & (first_block ? (step == 7'd5) : (step == 7'd62));
  assign stall = checkpoint & ~data_ready;

  // handshake with the lane
  assign data_short = first_block | last_block;
  assign data_read = fetch_data & ~stall;
  assign done = finished;
  assign clock_enable = start | cancel | (~finished & ~stall);

  // sequencing, with the step decodes registered ahead of their step
  assign step_next = (rst | cancel | start | finished | (step == LAST_STEP)) ? 7'd0 : step + 7'd1;

  always_ff @(posedge clk) begin
    step <= step_next;
    chain_load <= (step_next == 7'd0);
    chain_first <= start & ~rst & ~cancel;
    message_step <= (step_next <= 7'd14) | (step_next == LAST_STEP);
  end

  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      word_index <= 4'd0;
      word_block <= PAST_END;
    end else if (start) begin
      word_index <= 4'd1;
      word_block <= FIRST_BLOCK;
    end else if (message_step & ~past_end) begin
      word_index <= word_index + 4'd1;
      if (word_index == 4'd15) begin
        word_block <= word_block + 7'd1;
      end
    end
  end

  // round constants, registered a step ahead
  logic [31:0] next_constant;
  logic [31:0] round_constant;

  always_comb begin
    case (step_next[5:0])
      6'd0: next_constant = 32'h428a2f98;
      6'd1: next_constant = 32'h71374491;
      6'd2: next_constant = 32'hb5c0fbcf;
      6'd3: next_constant = 32'he9b5dba5;
      6'd4: next_constant = 32'h3956c25b;
      6'd5: next_constant = 32'h59f111f1;
      6'd6: next_constant = 32'h923f82a4;
      6'd7: next_constant = 32'hab1c5ed5;
      6'd8: next_constant = 32'hd807aa98;
      6'd9: next_constant = 32'h12835b01;
      6'd10: next_constant = 32'h243185be;
      6'd11: next_constant = 32'h550c7dc3;
      6'd12: next_constant = 32'h72be5d74;
      6'd13: next_constant = 32'h80deb1fe;
      6'd14: next_constant = 32'h9bdc06a7;
      6'd15: next_constant = 32'hc19bf174;
      6'd16: next_constant = 32'he49b69c1;
      6'd17: next_constant = 32'hefbe4786;
      6'd18: next_constant = 32'h0fc19dc6;
      6'd19: next_constant = 32'h240ca1cc;
      6'd20: next_constant = 32'h2de92c6f;
      6'd21: next_constant = 32'h4a7484aa;
      6'd22: next_constant = 32'h5cb0a9dc;
      6'd23: next_constant = 32'h76f988da;
      6'd24: next_constant = 32'h983e5152;
      6'd25: next_constant = 32'ha831c66d;
      6'd26: next_constant = 32'hb00327c8;
      6'd27: next_constant = 32'hbf597fc7;
      6'd28: next_constant = 32'hc6e00bf3;
      6'd29: next_constant = 32'hd5a79147;
      6'd30: next_constant = 32'h06ca6351;
      6'd31: next_constant = 32'h14292967;
      6'd32: next_constant = 32'h27b70a85;
      6'd33: next_constant = 32'h2e1b2138;
      6'd34: next_constant = 32'h4d2c6dfc;
      6'd35: next_constant = 32'h53380d13;
      6'd36: next_constant = 32'h650a7354;
      6'd37: next_constant = 32'h766a0abb;
      6'd38: next_constant = 32'h81c2c92e;
      6'd39: next_constant = 32'h92722c85;
      6'd40: next_constant = 32'ha2bfe8a1;
      6'd41: next_constant = 32'ha81a664b;
      6'd42: next_constant = 32'hc24b8b70;
      6'd43: next_constant = 32'hc76c51a3;
      6'd44: next_constant = 32'hd192e819;
      6'd45: next_constant = 32'hd6990624;
      6'd46: next_constant = 32'hf40e3585;
      6'd47: next_constant = 32'h106aa070;
      6'd48: next_constant = 32'h19a4c116;
      6'd49: next_constant = 32'h1e376c08;
      6'd50: next_constant = 32'h2748774c;
      6'd51: next_constant = 32'h34b0bcb5;
      6'd52: next_constant = 32'h391c0cb3;
      6'd53: next_constant = 32'h4ed8aa4a;
      6'd54: next_constant = 32'h5b9cca4f;
      6'd55: next_constant = 32'h682e6ff3;
      6'd56: next_constant = 32'h748f82ee;
      6'd57: next_constant = 32'h78a5636f;
      6'd58: next_constant = 32'h84c87814;
      6'd59: next_constant = 32'h8cc70208;
      6'd60: next_constant = 32'h90befffa;
      6'd61: next_constant = 32'ha4506ceb;
      6'd62: next_constant = 32'hbef9a3f7;
      default: next_constant = 32'hc67178f2;
    endcase
  end

  always_ff @(posedge clk) begin
    round_constant <= next_constant;
  end

  // message words
  logic [31:0] salt_word;
  logic [31:0] pad_word;
  logic [31:0] message_word;

  always_comb begin
    salt_word = salt[255 - 32 * word_index[2:0] -: 32];

    case (word_index)
      4'd8: pad_word = 32'h80000000;
      4'd15: pad_word = 32'h00008100;
      default: pad_word = 32'h00000000;
    endcase

    if (salt_source) begin
      message_word = salt_word;
    end else if (pad_source) begin
      message_word = pad_word;
    end else if (word_index[0]) begin
      message_word = low_half;
    end else begin
      message_word = data_word[63:32];
    end
  end

  // message schedule, one word ahead of hkw
  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [31:0] schedule_sum;
  logic [31:0] schedule_carry;
  logic [31:0] expanded_sum;
  logic [31:0] expanded_carry;
  logic [31:0] expanded_word;

  assign small_sigma0 = rotate(schedule[1], 7) ^ rotate(schedule[1], 18) ^ (schedule[1] >> 3);
  assign small_sigma1 = rotate(schedule[14], 17) ^ rotate(schedule[14], 19) ^ (schedule[14] >> 10);
  assign schedule_sum = compress_sum(small_sigma1, schedule[9], small_sigma0);
  assign schedule_carry = compress_carry(small_sigma1, schedule[9], small_sigma0);
  assign expanded_sum = compress_sum(schedule_sum, schedule_carry, schedule[0]);
  assign expanded_carry = compress_carry(schedule_sum, schedule_carry, schedule[0]);
  assign expanded_word = expanded_sum + expanded_carry;

  always_ff @(posedge clk) begin
    schedule <= {message_step ? message_word : expanded_word, schedule[15:1]};
    low_half <= data_word[31:0];
  end

  // h + K + W for the next round. There is no h register, because the h of
  // the next round is g now, or the last chaining word in the chaining step.
  logic [31:0] hkw_base;
  logic [31:0] hkw_sum;
  logic [31:0] hkw_carry;

  assign hkw_base = chain_load ? chain_low[2] : g;
  assign hkw_sum = compress_sum(hkw_base, round_constant, schedule[15]);
  assign hkw_carry = compress_carry(hkw_base, round_constant, schedule[15]);

  always_ff @(posedge clk) begin
    hkw <= hkw_sum + hkw_carry;
  end

  // round
  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;
  logic [31:0] t1_sum;
  logic [31:0] t1_carry;
  logic [31:0] e_sum;
  logic [31:0] e_carry;
  logic [31:0] t2_sum;
  logic [31:0] t2_carry;
  logic [31:0] a_sum;
  logic [31:0] a_carry;
  logic [31:0] round_a;
  logic [31:0] round_e;

  assign big_sigma0 = rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22);
  assign big_sigma1 = rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25);
  assign choose = (e & f) | (~e & g);
  assign majority = (a & b) | (a & c) | (b & c);

  assign t1_sum = compress_sum(hkw, big_sigma1, choose);
  assign t1_carry = compress_carry(hkw, big_sigma1, choose);
  assign e_sum = compress_sum(t1_sum, t1_carry, d);
  assign e_carry = compress_carry(t1_sum, t1_carry, d);
  assign t2_sum = compress_sum(t1_sum, t1_carry, big_sigma0);
  assign t2_carry = compress_carry(t1_sum, t1_carry, big_sigma0);
  assign a_sum = compress_sum(t2_sum, t2_carry, majority);
  assign a_carry = compress_carry(t2_sum, t2_carry, majority);
  assign round_e = e_sum + e_carry;
  assign round_a = a_sum + a_carry;

  // Chaining addition. The final d to a are the values of a at steps 62 to
  // 64 and 0, and likewise for h to e, so each half of the chaining value is
  // a four-word ring that adds one word per step into its head. The rings
  // are clocked only in those steps.
  logic        chain_clk;
  logic [31:0] chain_a;
  logic [31:0] chain_e;
  logic [31:0] addend_a;
  logic [31:0] addend_e;

  htv_clock_gate u_chain_gate (
    .clk(clk),
    .enable(chain_step | start | rst),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  assign addend_a = chain_first ? 32'd0 : a;
  assign addend_e = chain_first ? 32'd0 : e;
  assign chain_a = chain_high[3] + addend_a;
  assign chain_e = chain_low[3] + addend_e;

  always_ff @(posedge chain_clk) begin
    if (start) begin
      chain_high <= START_HIGH;
      chain_low <= START_LOW;
    end else begin
      chain_high <= {chain_high[2:0], chain_a};
      chain_low <= {chain_low[2:0], chain_e};
    end
  end

  // working variables
  always_ff @(posedge clk) begin
    if (chain_load) begin
      a <= chain_a;
      b <= chain_high[0];
      c <= chain_high[1];
      d <= chain_high[2];
      e <= chain_e;
      f <= chain_low[0];
      g <= chain_low[1];
    end else begin
      a <= round_a;
      b <= a;
      c <= b;
      d <= c;
      e <= round_e;
      f <= e;
      g <= f;
    end
  end

  // While finished the core is not clocked, so this stays the digest.
  assign digest = {chain_a, chain_high[0], chain_high[1], chain_high[2],
                   chain_e, chain_low[0], chain_low[1], chain_low[2]};

  // operands of digest words 0 and 4, for compares that skip the addition
  assign chain_base = {chain_high[3], chain_low[3]};
  assign chain_addend = {addend_a, addend_e};

endmodule
