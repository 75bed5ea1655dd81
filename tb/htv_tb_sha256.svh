// SHA-256 over the salt and one 4 KB page or block

localparam logic [31:0] SHA_K [64] = '{
  32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
  32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
  32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
  32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
  32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
  32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
  32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
  32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
};

localparam logic [255:0] SHA_IV =
  256'h6a09e667_bb67ae85_3c6ef372_a54ff53a_510e527f_9b05688c_1f83d9ab_5be0cd19;

// salt and 4096 bytes pad to one chunk of 32 data bytes, 0x80 and the length in bits
localparam logic [255:0] SHA_TAIL = {32'h80000000, 160'h0, 64'd33024};

logic [127:0] hash_rows [256];

class sha256;

  static function automatic logic [31:0] rotr(logic [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  // Kept as one function rather than inlined, because Verilator would
  // otherwise unroll its rounds into every chunk of every caller.
  static function automatic logic [255:0] compress(logic [255:0] state, logic [511:0] chunk);
    logic [31:0] w [64];
    logic [31:0] a, b, c, d, e, f, g, h, t1, t2, s0, s1;
    /* verilator no_inline_task */

    for (int t = 0; t < 16; t++) begin
      w[t] = chunk[511 - 32 * t -: 32];
    end
    for (int t = 16; t < 64; t++) begin
      s0 = sha256::rotr(w[t - 15], 7) ^ sha256::rotr(w[t - 15], 18) ^ (w[t - 15] >> 3);
      s1 = sha256::rotr(w[t - 2], 17) ^ sha256::rotr(w[t - 2], 19) ^ (w[t - 2] >> 10);
      w[t] = w[t - 16] + s0 + w[t - 7] + s1;
    end

    {a, b, c, d, e, f, g, h} = state;
    for (int t = 0; t < 64; t++) begin
      t1 = h + (sha256::rotr(e, 6) ^ sha256::rotr(e, 11) ^ sha256::rotr(e, 25)) + ((e & f) ^ (~e & g)) + SHA_K[t] + w[t];
      t2 = (sha256::rotr(a, 2) ^ sha256::rotr(a, 13) ^ sha256::rotr(a, 22)) + ((a & b) ^ (a & c) ^ (b & c));
      h = g;
      g = f;
      f = e;
      e = d + t1;
      d = c;
      c = b;
      b = a;
      a = t1 + t2;
    end

    return {state[255:224] + a, state[223:192] + b, state[191:160] + c, state[159:128] + d,
            state[127:96] + e, state[95:64] + f, state[63:32] + g, state[31:0] + h};
  endfunction

  // digest of the salt followed by 256 rows
  static function automatic logic [255:0] digest(logic [255:0] salt, logic [127:0] rows [256]);
    logic [255:0] state;
    /* verilator no_inline_task */

    state = sha256::compress(SHA_IV, {salt, rows[0], rows[1]});
    for (int k = 1; k < 64; k++) begin
      state = sha256::compress(state, {rows[4 * k - 2], rows[4 * k - 1], rows[4 * k], rows[4 * k + 1]});
    end
    return sha256::compress(state, {rows[254], rows[255], SHA_TAIL});
  endfunction

  static function automatic logic [255:0] digest_rows(logic [255:0] salt);
    return sha256::digest(salt, hash_rows);
  endfunction

  // known answers from the reference model
  static task automatic self_check();
    logic [255:0] abc;
    logic [255:0] salt;

    abc = sha256::compress(SHA_IV, {24'h616263, 8'h80, 416'h0, 64'd24});
    if (abc !== 256'hba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad) begin
      fail("bench SHA-256 of abc is wrong");
    end

    for (int i = 0; i < 32; i++) begin
      salt[255 - 8 * i -: 8] = 8'(i);
    end
    tree::make_block(300, 0);
    if (sha256::digest(salt, gen_rows) !== 256'h2b087f570f329b12734897cf94ba3769bacb05e01a5ab2e178e7ea142834222b) begin
      fail("bench block generator or SHA-256 disagrees with the reference model");
    end
  endtask

endclass
