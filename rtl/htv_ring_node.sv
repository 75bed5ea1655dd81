// Register ring node. Every ring word leaves one cycle after it arrives. A
// frame addressed to this node (OP read or write, HOPS 0, DONE 0) is executed:
// its header leaves with DONE and any refusal or not-ready flag, which are
// decided from the header alone, and its data word is replaced by the read
// value or written to the register. Counters arrive as a snapshot that a
// four-phase handshake with the core renews continuously.
module htv_ring_node
  import htv_pkg::*;
#(
  parameter int DATA_LANES = 4
) (
  input  logic                                 ring_clk,
  input  logic                                 ring_rst,
  input  logic                                 port_enable,
  input  logic                                 scan_en,

  input  logic                                 ring_in_valid,
  input  logic [31:0]                          ring_in_data,
  output logic                                 ring_out_valid,
  output logic [31:0]                          ring_out_data,

  output logic                                 ring_enable,
  output logic [DIGEST_BITS-1:0]               ring_root,
  output logic [DIGEST_BITS-1:0]               ring_salt,
  output logic [LEVEL_BITS-1:0]                ring_levels,
  output logic [BLOCK_BITS-1:0]                ring_block_count,
  output logic [MAX_LEVELS-1:0][PAGE_BITS-1:0] ring_level_base,

  input  logic                                 core_enable,
  input  logic                                 core_quiescent,
  input  logic                                 core_reset,

  output logic                                 snapshot_request,
  input  logic                                 snapshot_acknowledge,
  input  logic [255:0]                         snapshot
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  localparam int ADDRESS_CONTROL = 'h00;
  localparam int ADDRESS_STATUS = 'h01;
  localparam int ADDRESS_LEVELS = 'h02;
  localparam int ADDRESS_BLOCK_COUNT = 'h03;
  localparam int ADDRESS_LANES = 'h04;
  localparam int ADDRESS_ROOT = 'h08;
  localparam int ADDRESS_SALT = 'h10;
  localparam int ADDRESS_LEVEL_BASE = 'h18;

  // locked configuration words, all at addresses below 0x20
  function automatic logic is_config(int address);
    return (address == ADDRESS_LEVELS) || (address == ADDRESS_BLOCK_COUNT)
         || ((address >= ADDRESS_ROOT) && (address < ADDRESS_LEVEL_BASE + MAX_LEVELS));
  endfunction

  function automatic logic [31:0] config_mask(int address);
    return (address == ADDRESS_LEVELS) ? 32'h7 : 32'hFFFF_FFFF;
  endfunction

  // core status, seen through synchronizers
  logic enable_seen;
  logic quiescent_seen;
  logic reset_seen;
  logic acknowledge_seen;

  htv_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(ring_clk),
    .async_in({core_enable, core_quiescent, core_reset, snapshot_acknowledge}),
    .sync_out({enable_seen, quiescent_seen, reset_seen, acknowledge_seen})
  );

  logic locked;
  logic snapshot_valid;

  assign locked = ring_enable | enable_seen | ~quiescent_seen;

  // frame decode
  logic        word_valid;
  logic        expect_data;
  logic [1:0]  header_op;
  logic [5:0]  header_hops;
  logic        header_done;
  logic [15:0] header_address;
  logic        active;
  logic        execute;
  logic        execute_read;
  logic        execute_write;
  logic        low_address;
  logic        counter_address;
  logic        refused;
  logic        not_ready;

  assign word_valid = ring_in_valid & port_enable;
  assign header_op = ring_in_data[31:30];
  assign header_hops = ring_in_data[29:24];
  assign header_done = ring_in_data[23];
  assign header_address = ring_in_data[15:0];

  assign active = word_valid & ~expect_data & ~header_done & ((header_op == OP_WRITE) | (header_op == OP_READ));
  assign execute = active & (header_hops == 6'd0);
  assign execute_read = execute & (header_op == OP_READ);
  assign execute_write = execute & (header_op == OP_WRITE);
  assign low_address = header_address[15:5] == 11'd0;
  assign counter_address = header_address[15:3] == 13'h0004;

  // The header leaves before the data word arrives, so a CONTROL write is
  // judged as if it changes enable. A write of the present value changes
  // nothing either way.
  always_comb begin
    refused = 1'b0;
    if (execute_write & low_address) begin
      if (header_address[4:0] == 5'(ADDRESS_CONTROL)) begin
        refused = ring_enable ? ~enable_seen : locked;
      end else if (is_config(int'(header_address[4:0]))) begin
        refused = locked;
      end
    end
  end

  assign not_ready = execute_read & counter_address & ~snapshot_valid;

  // register file
  logic [31:0] register_word [32];
  logic [7:0][31:0] counter_copy;
  logic        write_pending;
  logic [4:0]  write_address;
  logic        write_strobe;

  assign write_strobe = word_valid & expect_data & write_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_enable <= 1'b0;
    end else if (write_strobe & (write_address == 5'(ADDRESS_CONTROL))) begin
      ring_enable <= ring_in_data[0];
    end
  end

  for (genvar address = 0; address < 32; address++) begin : g_word
    if (is_config(address)) begin : g_config
      logic        word_clk;
      logic [31:0] value;

      htv_clock_gate u_word_gate (
        .clk(ring_clk),
        .enable(ring_rst | (write_strobe & (write_address == 5'(address)))),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (ring_rst) begin
          value <= '0;
        end else begin
          value <= ring_in_data & config_mask(address);
        end
      end

      assign register_word[address] = value;
    end else if (address == ADDRESS_CONTROL) begin : g_control
      assign register_word[address] = {31'd0, ring_enable};
    end else if (address == ADDRESS_STATUS) begin : g_status
      assign register_word[address] = {27'd0, snapshot_valid, locked, reset_seen, quiescent_seen, enable_seen};
    end else if (address == ADDRESS_LANES) begin : g_lanes
      assign register_word[address] = 32'(DATA_LANES);
    end else begin : g_unused
      assign register_word[address] = '0;
    end
  end

  // configuration to the core, byte 0 in the top bits
  for (genvar word = 0; word < 8; word++) begin : g_digest
    assign ring_root[255 - 32 * word -: 32] = register_word[ADDRESS_ROOT + word];
    assign ring_salt[255 - 32 * word -: 32] = register_word[ADDRESS_SALT + word];
  end

  for (genvar level = 0; level < MAX_LEVELS; level++) begin : g_level_base
    assign ring_level_base[level] = register_word[ADDRESS_LEVEL_BASE + level];
  end

  assign ring_levels = register_word[ADDRESS_LEVELS][LEVEL_BITS-1:0];
  assign ring_block_count = register_word[ADDRESS_BLOCK_COUNT];

  // read value, taken with the header
  logic [31:0] read_value;
  logic [31:0] header_read;
  logic        read_pending;

  always_comb begin
    header_read = '0;
    if (low_address) begin
      header_read = register_word[header_address[4:0]];
    end else if (counter_address & snapshot_valid) begin
      header_read = counter_copy[header_address[2:0]];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      expect_data <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else if (word_valid) begin
      expect_data <= ~expect_data;
      read_pending <= execute_read;
      write_pending <= execute_write & low_address & ~refused;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (execute) begin
      read_value <= header_read;
      write_address <= header_address[4:0];
    end
  end

  // outgoing word
  logic        out_valid;
  logic [31:0] out_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (execute) begin
      out_data <= {ring_in_data[31:24], 1'b1, not_ready, refused, ring_in_data[20:0]};
    end else if (active) begin
      out_data <= {header_op, header_hops - 6'd1, ring_in_data[23:0]};
    end else if (word_valid & expect_data & read_pending) begin
      out_data <= read_value;
    end else begin
      out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid & port_enable;
  assign ring_out_data = out_data & {32{port_enable}};

  // counter snapshot, four-phase
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
    end else if (~snapshot_request & ~acknowledge_seen) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request & acknowledge_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | reset_seen) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_request & acknowledge_seen) begin
      snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snapshot_request & acknowledge_seen) begin
      counter_copy <= snapshot;
    end
  end

endmodule
