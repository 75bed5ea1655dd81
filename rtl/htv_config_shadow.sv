// Core copy of the ring's configuration. The ring's enable is synchronized and
// the shadow registers load one cycle after the synchronized enable is seen
// rising, while the ring holds its configuration locked. The same cycle clears
// the cache tags and tracker entries.
module htv_config_shadow
  import htv_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             ring_enable,
  input  logic [DIGEST_BITS-1:0]           ring_root,
  input  logic [DIGEST_BITS-1:0]           ring_salt,
  input  logic [LEVEL_BITS-1:0]            ring_levels,
  input  logic [BLOCK_BITS-1:0]            ring_block_count,
  input  logic [MAX_LEVELS-1:0][PAGE_BITS-1:0] ring_level_base,

  input  logic                             stream_idle,
  input  logic                             lanes_idle,
  input  logic                             queue_idle,
  input  logic                             tracker_idle,

  output logic                             cfg_enable,
  output logic                             cfg_clear,
  output logic [DIGEST_BITS-1:0]           cfg_root,
  output logic [DIGEST_BITS-1:0]           cfg_salt,
  output logic [LEVEL_BITS-1:0]            cfg_levels,
  output logic [BLOCK_BITS-1:0]            cfg_block_count,
  output logic [MAX_LEVELS-1:0][PAGE_BITS-1:0] cfg_level_base,

  output logic                             core_enable,
  output logic                             core_quiescent
);

  logic enable_synced;
  logic enable_seen;

  htv_sync u_enable_sync (
    .clk(clk),
    .async_in(ring_enable),
    .sync_out(enable_synced)
  );

  // enable edge, load pulse and clear
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      cfg_clear <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      enable_seen <= enable_synced;
      cfg_clear <= enable_synced & ~enable_seen;
      if (cfg_clear) begin
        cfg_enable <= 1'b1;
      end else if (~enable_synced) begin
        cfg_enable <= 1'b0;
      end
    end
  end

  // shadow registers, clocked only when they load
  logic shadow_clk;

  htv_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(cfg_clear | rst),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      cfg_root <= '0;
      cfg_salt <= '0;
      cfg_levels <= '0;
      cfg_block_count <= '0;
      cfg_level_base <= '0;
    end else begin
      cfg_root <= ring_root;
      cfg_salt <= ring_salt;
      cfg_levels <= ring_levels;
      cfg_block_count <= ring_block_count;
      cfg_level_base <= ring_level_base;
    end
  end

  // status for the ring; quiescent falls with the load and rises a cycle after the echo falls
  always_ff @(posedge clk) begin
    if (rst) begin
      core_quiescent <= 1'b0;
    end else begin
      core_quiescent <= ~cfg_enable & ~cfg_clear & stream_idle & lanes_idle & queue_idle & tracker_idle;
    end
  end

  assign core_enable = cfg_enable;

endmodule
