// Stream distributor. Beats enter through a skid register, a first beat claims
// a free lane and marks its tag busy, and later beats follow their tag to the
// lane that holds the block. Each beat is written to the lane FIFO as two
// words over two cycles, high half first, and the end of a block is signalled
// to its lane once its last word is in.
module htv_stream_dist
  import htv_pkg::*;
#(
  parameter int DATA_LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                port_enable,
  input  logic                                cfg_enable,

  input  logic                                s_axis_tvalid,
  output logic                                s_axis_tready,
  input  logic [127:0]                        s_axis_tdata,
  input  logic                                s_axis_tlast,
  input  logic [40:0]                         s_axis_tuser,

  input  logic [DATA_LANES-1:0]               lane_free,
  output logic [DATA_LANES-1:0]               claim,
  output logic [TAG_BITS-1:0]                 claim_tag,
  output logic [BLOCK_BITS-1:0]               claim_block,
  output logic [DATA_LANES-1:0]               block_end,
  output logic                                block_framed,
  output logic [DATA_LANES-1:0]               block_abort,

  output logic [DATA_LANES-1:0]               fifo_write,
  output logic [63:0]                         fifo_write_data,
  input  logic [DATA_LANES-1:0][7:0]          fifo_space,

  output logic                                verdict_request,
  output logic [TAG_BITS-1:0]                 verdict_request_tag,
  output logic                                verdict_request_pass,
  output logic                                verdict_request_hit,
  input  logic                                verdict_grant,
  input  logic                                tag_release,
  input  logic [TAG_BITS-1:0]                 tag_release_tag,

  output logic                                stream_idle,
  output logic                                count_stream_drop
);

  typedef struct packed {
    logic [40:0]  user;
    logic         last;
    logic [127:0] data;
  } beat_t;

  beat_t  incoming;
  beat_t  head;
  beat_t  skid;
  logic   head_valid;
  logic   skid_valid;
  logic   ready;
  logic   accept;

  logic                                tag_busy [256];
  logic [DATA_LANES-1:0]               lane_open;
  logic [DATA_LANES-1:0][TAG_BITS-1:0] lane_tag;
  logic [DATA_LANES-1:0][7:0]          lane_beats;

  logic [DATA_LANES-1:0] write_lane;
  logic                  write_phase;
  logic [63:0]           low_word;
  logic                  pending_end;
  logic                  pending_abort;
  logic                  pending_framed;

  // input skid register
  assign s_axis_tready = port_enable & ready;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign incoming = {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  // head beat decode
  logic                  head_first;
  logic [TAG_BITS-1:0]   head_tag;
  logic                  head_tag_busy;
  logic [DATA_LANES-1:0] lane_match;
  logic [DATA_LANES-1:0] lane_available;
  logic [DATA_LANES-1:0] first_lane;
  logic [DATA_LANES-1:0] target;
  logic [DATA_LANES-1:0] lane_room;
  logic [7:0]            target_beats;
  logic                  split_free;
  logic                  block_full;

  assign head_first = head.user[40];
  assign head_tag = head.user[39:32];
  assign head_tag_busy = tag_busy[head_tag];
  assign split_free = ~|write_lane | write_phase;

  always_comb begin
    first_lane = '0;
    target_beats = '0;
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      lane_match[lane] = lane_open[lane] & (lane_tag[lane] == head_tag);
      lane_available[lane] = lane_free[lane] & ~lane_open[lane];

      // the low word of the beat being split is not yet counted in the space
      if (write_phase & write_lane[lane]) begin
        lane_room[lane] = fifo_space[lane] >= 8'd3;
      end else begin
        lane_room[lane] = fifo_space[lane] >= 8'd2;
      end

      if (lane_match[lane]) begin
        target_beats = lane_beats[lane];
      end
    end

    for (int lane = DATA_LANES - 1; lane >= 0; lane--) begin
      if (lane_available[lane]) begin
        first_lane = '0;
        first_lane[lane] = 1'b1;
      end
    end
  end

  assign target = head_first ? first_lane : lane_match;
  assign block_full = ~head_first & (target_beats == 8'd255);

  // what happens to the head beat
  logic take_drop;
  logic take_disabled;
  logic take_write;
  logic take_first;
  logic consume;

  assign take_drop = head_valid & ~head_first & ~|lane_match;
  assign take_disabled = head_valid & head_first & ~cfg_enable & ~head_tag_busy & ~verdict_request;
  assign take_write = head_valid & split_free & |(target & lane_room)
                    & (~head_first | (cfg_enable & ~head_tag_busy));
  assign take_first = take_disabled | (take_write & head_first);
  assign consume = take_drop | take_disabled | take_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (~head_valid | consume) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ready <= 1'b0;
      end else begin
        ready <= ~skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~head_valid | consume) begin
      head <= skid_valid ? skid : incoming;
    end

    if (accept) begin
      skid <= incoming;
    end
  end

  // open blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_open <= '0;
    end else begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        if (take_write & target[lane]) begin
          lane_open[lane] <= ~head.last & ~block_full;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      if (take_write & target[lane]) begin
        if (head_first) begin
          lane_tag[lane] <= head_tag;
          lane_beats[lane] <= 8'd1;
        end else begin
          lane_beats[lane] <= lane_beats[lane] + 8'd1;
        end
      end
    end
  end

  // tag table
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (rst) begin
        tag_busy[tag] <= 1'b0;
      end else if (take_first & (head_tag == 8'(tag))) begin
        tag_busy[tag] <= 1'b1;
      end else if (tag_release & (tag_release_tag == 8'(tag))) begin
        tag_busy[tag] <= 1'b0;
      end
    end
  end

  // claim
  always_ff @(posedge clk) begin
    if (rst) begin
      claim <= '0;
    end else begin
      claim <= (take_write & head_first) ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write & head_first) begin
      claim_tag <= head_tag;
      claim_block <= head.user[31:0];
    end
  end

  // beat split, high word first
  always_ff @(posedge clk) begin
    if (rst) begin
      write_lane <= '0;
      write_phase <= 1'b0;
    end else if (take_write) begin
      write_lane <= target;
      write_phase <= 1'b0;
    end else if (write_phase) begin
      write_lane <= '0;
      write_phase <= 1'b0;
    end else if (|write_lane) begin
      write_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write) begin
      fifo_write_data <= head.data[127:64];
      low_word <= head.data[63:0];
      pending_end <= block_full;
      pending_abort <= head.last & ~block_full;
      pending_framed <= head.last;
    end else if (~write_phase) begin
      fifo_write_data <= low_word;
    end
  end

  assign fifo_write = write_lane;

  // block end, one cycle after the last word
  always_ff @(posedge clk) begin
    if (rst) begin
      block_end <= '0;
      block_abort <= '0;
    end else begin
      block_end <= (write_phase & pending_end) ? write_lane : '0;
      block_abort <= (write_phase & pending_abort) ? write_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      block_framed <= pending_framed;
    end
  end

  // fail verdict of a block opened while disabled
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_request <= 1'b0;
    end else if (take_disabled) begin
      verdict_request <= 1'b1;
    end else if (verdict_grant) begin
      verdict_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_disabled) begin
      verdict_request_tag <= head_tag;
    end
  end

  assign verdict_request_pass = 1'b0;
  assign verdict_request_hit = 1'b0;

  // status
  logic any_tag_busy;

  always_comb begin
    any_tag_busy = 1'b0;
    for (int tag = 0; tag < 256; tag++) begin
      any_tag_busy = any_tag_busy | tag_busy[tag];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_idle <= 1'b0;
      count_stream_drop <= 1'b0;
    end else begin
      stream_idle <= ~|lane_open & ~any_tag_busy & ~|write_lane & ~verdict_request;
      count_stream_drop <= take_drop;
    end
  end

endmodule
