// Register ring driver and monitor

localparam int REG_CONTROL = 'h00;
localparam int REG_STATUS = 'h01;
localparam int REG_LEVELS = 'h02;
localparam int REG_BLOCK_COUNT = 'h03;
localparam int REG_LANES = 'h04;
localparam int REG_ROOT = 'h08;
localparam int REG_SALT = 'h10;
localparam int REG_LEVEL_BASE = 'h18;
localparam int REG_COUNTERS = 'h20;

localparam int COUNT_PASSED = 0;
localparam int COUNT_FAILED = 1;
localparam int COUNT_STREAM_DROPS = 2;
localparam int COUNT_RETURN_DROPS = 3;
localparam int COUNT_PAGE_REQUESTS = 4;
localparam int COUNT_PAGE_REJECTS = 5;
localparam int COUNT_CACHE_HITS = 6;
localparam int COUNT_CACHE_MISSES = 7;

localparam int STATUS_ENABLE = 0;
localparam int STATUS_QUIESCENT = 1;
localparam int STATUS_RESET = 2;
localparam int STATUS_LOCKED = 3;

localparam logic [1:0] OP_WRITE = 2'd1;
localparam logic [1:0] OP_READ = 2'd2;

function automatic logic [31:0] ring_header(logic [1:0] op, int hops, int addr);
  return {op, 6'(hops), 8'h00, 16'(addr)};
endfunction

// words waiting to be driven, and frames waiting to come back
logic [32:0] ring_words [$];
longint      ring_cycle = 0;

typedef struct {
  int          seq;
  logic [31:0] header;
  logic [31:0] data;
  bit          may_drop;
  longint      header_cycle;
  longint      data_cycle;
} ring_frame_t;

ring_frame_t ring_expect [$];
int          ring_next_seq = 0;
logic [31:0] ring_result_header [int];
logic [31:0] ring_result_data [int];
bit          ring_result_lost [int];
bit          ring_out_in_frame = 0;
logic [31:0] ring_out_header;
int          ring_latency = -1;
bit          ring_checks_on = 0;

// value of every writable register as the ring should hold it
logic [31:0] reg_model [int];

// words seen on ring_out while the bench probes the end of a ring reset
bit          ring_probing = 0;
logic [31:0] ring_probe_words [$];

always @(posedge ring_clk) begin
  ring::monitor_clock();
  ring::drive_clock();
  ring_in_valid <= ring_in_valid_next;
  ring_in_data <= ring_in_data_next;
  ring_cycle <= ring_cycle + 1;
end

class ring;

  static task automatic reg_model_clear();
    reg_model.delete();
    reg_model[REG_CONTROL] = 0;
    reg_model[REG_LEVELS] = 0;
    reg_model[REG_BLOCK_COUNT] = 0;
    for (int i = 0; i < 8; i++) begin
      reg_model[REG_ROOT + i] = 0;
      reg_model[REG_SALT + i] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      reg_model[REG_LEVEL_BASE + i] = 0;
    end
  endtask

  static task automatic drive_clock();
    if (ring_words.size() > 0) begin
      logic [32:0] word;
      word = ring_words.pop_front();
      ring_in_valid_next = word[32];
      ring_in_data_next = word[31:0];
      if (word[32]) begin
        for (int i = 0; i < ring_expect.size(); i++) begin
          if (ring_expect[i].header_cycle < 0) begin
            ring_expect[i].header_cycle = ring_cycle;
            break;
          end
          if (ring_expect[i].data_cycle < 0) begin
            ring_expect[i].data_cycle = ring_cycle;
            break;
          end
        end
      end
    end else begin
      ring_in_valid_next = 1'b0;
      ring_in_data_next = 32'h0;
    end
  endtask

  static function automatic logic [31:0] passed_header(logic [31:0] header);
    if (header[31:30] == 2'd0 || header[31:30] == 2'd3 || header[23]) begin
      return header;
    end
    if (header[29:24] != 0) begin
      return {header[31:30], header[29:24] - 6'd1, header[23:0]};
    end
    return {header[31:24], 1'b1, header[22:0]};
  endfunction

  static function automatic bit header_matches(logic [31:0] sent, logic [31:0] seen);
    logic [31:0] expected;

    expected = ring::passed_header(sent);
    if (sent[31:30] == 2'd0 || sent[31:30] == 2'd3 || sent[23] || sent[29:24] != 0) begin
      return seen == expected;
    end
    return seen[31:23] == expected[31:23] && seen[20:0] == expected[20:0];
  endfunction

  static task automatic monitor_clock();
    if (ring_checks_on && !ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end
    if (ring_checks_on && ring_rst_n && ring_out_valid && ring_probing) begin
      ring_probe_words.push_back(ring_out_data);
    end else if (ring_checks_on && ring_rst_n && ring_out_valid) begin
      if (!ring_out_in_frame) begin
        while (ring_expect.size() > 0 && ring_expect[0].may_drop &&
               !ring::header_matches(ring_expect[0].header, ring_out_data)) begin
          ring_result_lost[ring_expect[0].seq] = 1;
          void'(ring_expect.pop_front());
        end
        if (ring_expect.size() == 0) begin
          fail($sformatf("ring word %08h with no frame outstanding", ring_out_data));
        end
        if (!ring::header_matches(ring_expect[0].header, ring_out_data)) begin
          fail($sformatf("ring header %08h returned as %08h", ring_expect[0].header, ring_out_data));
        end
        if (ring_latency < 0) begin
          ring_latency = int'(ring_cycle - ring_expect[0].header_cycle);
        end else if (ring_cycle - ring_expect[0].header_cycle != ring_latency) begin
          fail($sformatf("ring header took %0d cycles, earlier words %0d",
                         ring_cycle - ring_expect[0].header_cycle, ring_latency));
        end
        ring_out_header = ring_out_data;
        ring_out_in_frame = 1;
      end else begin
        ring_frame_t frame;
        frame = ring_expect.pop_front();
        if (ring_cycle - frame.data_cycle != ring_latency) begin
          fail("ring data word did not keep the header's latency");
        end
        if (frame.header[31:30] == OP_WRITE && ring_out_header[23] && !frame.header[23] &&
            ring_out_data != frame.data) begin
          fail("ring write changed its data word");
        end
        if (ring_out_header[22] && ring_out_data != 0) begin
          fail("NOT_READY read returned nonzero data");
        end
        if (frame.header[31:30] == OP_WRITE && ring_out_header[22]) begin
          fail("NOT_READY set on a write");
        end
        if (frame.header[31:30] == OP_READ && ring_out_header[21]) begin
          fail("REFUSED set on a read");
        end
        if (ring::passed_header(frame.header) == frame.header && ring_out_data != frame.data) begin
          fail("ring changed the data word of a frame it did not execute");
        end
        ring_result_header[frame.seq] = ring_out_header;
        ring_result_data[frame.seq] = ring_out_data;
        ring_out_in_frame = 0;
      end
    end
  endtask

  static task automatic post(logic [31:0] header, logic [31:0] data, int gap, bit may_drop, output int seq);
    ring_frame_t frame;

    seq = ring_next_seq;
    ring_next_seq++;
    frame.seq = seq;
    frame.header = header;
    frame.data = data;
    frame.may_drop = may_drop;
    frame.header_cycle = -1;
    frame.data_cycle = -1;
    ring_expect.push_back(frame);
    ring_words.push_back({1'b1, header});
    repeat (gap) ring_words.push_back(33'h0);
    ring_words.push_back({1'b1, data});
  endtask

  static task automatic wait_frame(int seq, output bit lost);
    longint limit;

    limit = ring_cycle + 200;
    while (!ring_result_header.exists(seq) && !ring_result_lost.exists(seq)) begin
      if (ring_cycle > limit) begin
        fail($sformatf("ring frame %0d never came back", seq));
      end

      // a frame that may be dropped whole and left no word behind it
      if (ring_expect.size() > 0 && ring_expect[0].seq == seq && ring_expect[0].may_drop &&
          ring_expect[0].data_cycle >= 0 && ring_cycle > ring_expect[0].data_cycle + 8 && !ring_out_in_frame) begin
        ring_result_lost[seq] = 1;
        void'(ring_expect.pop_front());
      end
      @(posedge ring_clk);
    end
    lost = ring_result_lost.exists(seq);
  endtask

  // A reset of the ring loses every frame on it. The words driven during the
  // reset are register writes, which must be dropped and never executed.
  static task automatic flush();
    foreach (ring_expect[i]) begin
      ring_result_lost[ring_expect[i].seq] = 1;
    end
    ring_expect.delete();
    ring_words.delete();
    ring_out_in_frame = 0;
    for (int i = rand_range(0, 2); i > 0; i--) begin
      ring_words.push_back({1'b1, ring_header(OP_WRITE, 0, rand_range(0, 1) == 0 ? REG_CONTROL : REG_ROOT)});
      ring_words.push_back({1'b1, 32'h0000_0001});
    end
  endtask

  static task automatic frame(logic [31:0] header, logic [31:0] data, output logic [31:0] out_header,
                            output logic [31:0] out_data);
    int seq;
    bit lost;

    ring::post(header, data, 0, 0, seq);
    ring::wait_frame(seq, lost);
    out_header = ring_result_header[seq];
    out_data = ring_result_data[seq];
  endtask

  static task automatic reg_read(int addr, output logic [31:0] value, output bit not_ready);
    logic [31:0] header;

    ring::frame(ring_header(OP_READ, 0, addr), 32'h0, header, value);
    not_ready = header[22];
  endtask

  static task automatic reg_write_result(int addr, logic [31:0] value, output bit refused);
    logic [31:0] header;
    logic [31:0] data;

    ring::frame(ring_header(OP_WRITE, 0, addr), value, header, data);
    refused = header[21];
    if (!refused && reg_model.exists(addr)) begin
      reg_model[addr] = value;
    end
  endtask

  static task automatic reg_write(int addr, logic [31:0] value, bit expect_refused);
    bit refused;

    ring::reg_write_result(addr, value, refused);
    if (refused != expect_refused) begin
      fail($sformatf("ring write of %08h to register %02h was %0s", value, addr,
                     refused ? "refused" : "accepted"));
    end
  endtask

  static task automatic reg_check(int addr, logic [31:0] expected);
    logic [31:0] value;
    bit not_ready;

    ring::reg_read(addr, value, not_ready);
    if (value !== expected || not_ready) begin
      fail($sformatf("register %02h reads %08h, expected %08h", addr, value, expected));
    end
  endtask

  static task automatic read_status(output logic [31:0] status);
    bit not_ready;

    ring::reg_read(REG_STATUS, status, not_ready);
  endtask

  // poll STATUS until a bit has a value
  static task automatic wait_status(int bit_number, bit value, int limit_reads);
    logic [31:0] status;

    for (int i = 0; i < limit_reads; i++) begin
      ring::read_status(status);
      if (status[bit_number] == value) begin
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("STATUS bit %0d never became %0d (last %08h)", bit_number, value, status));
  endtask

  // write every configuration register, posted back to back
  static task automatic write_configuration(bit expect_refused);
    int          seqs [$];
    int          addrs [$];
    logic [31:0] values [$];
    int          seq;
    bit          lost;

    addrs.push_back(REG_LEVELS);
    values.push_back(32'(cfg_levels));
    addrs.push_back(REG_BLOCK_COUNT);
    values.push_back(32'(cfg_block_count));
    for (int i = 0; i < 8; i++) begin
      addrs.push_back(REG_ROOT + i);
      values.push_back(cfg_root[255 - 32 * i -: 32]);
      addrs.push_back(REG_SALT + i);
      values.push_back(cfg_salt[255 - 32 * i -: 32]);
    end
    for (int i = 0; i < 6; i++) begin
      addrs.push_back(REG_LEVEL_BASE + i);
      values.push_back(cfg_base[i]);
    end

    foreach (addrs[i]) begin
      ring::post(ring_header(OP_WRITE, 0, addrs[i]), values[i], 0, 0, seq);
      seqs.push_back(seq);
    end
    foreach (seqs[i]) begin
      ring::wait_frame(seqs[i], lost);
      if (ring_result_header[seqs[i]][21] != expect_refused) begin
        fail($sformatf("configuration write to %02h was %0s", addrs[i],
                       ring_result_header[seqs[i]][21] ? "refused" : "accepted"));
      end
      if (!expect_refused) begin
        reg_model[addrs[i]] = values[i];
      end
    end
  endtask

  // read back every writable register against the model
  static task automatic check_registers();
    int seqs [$];
    int addrs [$];
    int seq;
    bit lost;

    foreach (reg_model[addr]) begin
      ring::post(ring_header(OP_READ, 0, addr), 32'h0, 0, 0, seq);
      seqs.push_back(seq);
      addrs.push_back(addr);
    end
    foreach (seqs[i]) begin
      ring::wait_frame(seqs[i], lost);
      if (ring_result_data[seqs[i]] !== reg_model[addrs[i]]) begin
        fail($sformatf("register %02h reads %08h, expected %08h", addrs[i], ring_result_data[seqs[i]],
                       reg_model[addrs[i]]));
      end
    end
  endtask

  // all eight counters; ready is 0 when any read came back NOT_READY
  static task automatic read_counters(output logic [31:0] counts [8], output bit ready);
    int seqs [8];
    bit lost;

    for (int i = 0; i < 8; i++) begin
      ring::post(ring_header(OP_READ, 0, REG_COUNTERS + i), 32'h0, 0, 0, seqs[i]);
    end
    ready = 1;
    for (int i = 0; i < 8; i++) begin
      ring::wait_frame(seqs[i], lost);
      counts[i] = ring_result_data[seqs[i]];
      if (ring_result_header[seqs[i]][22]) begin
        ready = 0;
      end
    end
  endtask

endclass
