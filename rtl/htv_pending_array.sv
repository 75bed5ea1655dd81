// Six pending-page buffers with the page return port and their read ports.
// A return beat is registered at the port and lands in the next cycle if its
// buffer is counting beats and holds fewer than 256, and any other beat is
// dropped. The beat counters sit behind a clock gate that also opens for rst.
module htv_pending_array
  import htv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       port_enable,
  input  logic                                       test_mode,
  input  logic                                       scan_en,

  // page return port
  input  logic                                       pret_valid,
  output logic                                       pret_ready,
  input  logic [BUFFER_BITS-1:0]                     pret_buf,
  input  logic [7:0]                                 pret_beat,
  input  logic [127:0]                               pret_data,

  // beat accounting with the tracker
  input  logic [PENDING_ENTRIES-1:0]                 entry_counting,
  input  logic [PENDING_ENTRIES-1:0]                 entry_clear,
  output logic [PENDING_ENTRIES-1:0]                 beats_done,
  output logic                                       count_return_drop,

  // tree lane reads
  input  logic [TREE_LANES-1:0]                      buffer_read,
  input  logic [TREE_LANES-1:0][BUFFER_BITS-1:0]     buffer_read_buffer,
  input  logic [TREE_LANES-1:0][7:0]                 buffer_read_row,
  output logic [TREE_LANES-1:0][127:0]               buffer_read_data,

  // fill engine read, data in the next cycle
  input  logic                                       fill_read,
  input  logic [BUFFER_BITS-1:0]                     fill_read_buffer,
  input  logic [7:0]                                 fill_read_row,
  output logic [127:0]                               fill_read_data
);

  logic                        port_open;
  logic                        beat_valid;
  logic [BUFFER_BITS-1:0]      beat_buffer;
  logic [7:0]                  beat_row;
  logic [127:0]                beat_data;
  logic [PENDING_ENTRIES-1:0]  beat_land;

  logic                        counter_enable;
  logic                        counter_clk;
  logic [PENDING_ENTRIES-1:0][8:0] beat_count;

  logic [PENDING_ENTRIES-1:0]        buffer_enable;
  logic [PENDING_ENTRIES-1:0][7:0]   buffer_address;
  logic [PENDING_ENTRIES-1:0][127:0] buffer_data;

  logic [TREE_LANES-1:0]                      lane_read;
  logic [TREE_LANES-1:0][BUFFER_BITS-1:0]     lane_buffer;
  logic [TREE_LANES-1:0][7:0]                 lane_row;
  logic [TREE_LANES-1:0][PENDING_ENTRIES-1:0] lane_select;
  logic [PENDING_ENTRIES-1:0]                 fill_select;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
      beat_valid <= 1'b0;
      count_return_drop <= 1'b0;
    end else begin
      port_open <= 1'b1;
      beat_valid <= pret_valid && pret_ready;
      count_return_drop <= beat_valid && !(|beat_land);
    end
  end

  assign pret_ready = port_open && port_enable;

  always_ff @(posedge clk) begin
    beat_buffer <= pret_buf;
    beat_row <= pret_beat;
    beat_data <= pret_data;
  end

  // landing check
  // A repeated beat number lands like any other and overwrites its row, so
  // the page misses a row and fails its hash.
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_land
    assign beat_land[e] = beat_valid && beat_buffer == e
                        && entry_counting[e] && !beat_count[e][8];
    assign beats_done[e] = beat_count[e][8];
  end

  // beat counters
  assign counter_enable = rst || beat_valid || |entry_clear;

  htv_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      beat_count <= '0;
    end else begin
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        if (entry_clear[e]) begin
          beat_count[e] <= '0;
        end else if (beat_land[e]) begin
          beat_count[e] <= beat_count[e] + 9'd1;
        end
      end
    end
  end

  // A tree lane read is registered here and reaches the macro one cycle
  // later, so its row leaves the macro in the second cycle after the request.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_read <= '0;
    end else begin
      lane_read <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    lane_buffer <= buffer_read_buffer;
    lane_row <= buffer_read_row;
  end

  // buffer ports: a buffer is written, read by one tree lane or read by the
  // fill engine, never two at once, because its entry state allows only one
  for (genvar k = 0; k < PENDING_ENTRIES; k++) begin : g_buffer
    logic [TREE_LANES-1:0] lane_here;
    logic                  fill_here;

    for (genvar t = 0; t < TREE_LANES; t++) begin : g_lane
      assign lane_here[t] = lane_read[t] && lane_buffer[t] == k;
    end

    assign fill_here = fill_read && fill_read_buffer == k;
    assign buffer_enable[k] = beat_land[k] || |lane_here || fill_here;

    always_comb begin
      if (beat_land[k]) begin
        buffer_address[k] = beat_row;
      end else if (lane_here[0]) begin
        buffer_address[k] = lane_row[0];
      end else if (lane_here[1]) begin
        buffer_address[k] = lane_row[1];
      end else begin
        buffer_address[k] = fill_read_row;
      end
    end

    htv_pending_buf u_pending_buf (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (buffer_enable[k]),
      .write      (beat_land[k]),
      .address    (buffer_address[k]),
      .write_data (beat_data),
      .read_data  (buffer_data[k])
    );
  end

  // read data, through AND-OR muxes with one-hot selects
  // Give each lane its own process with a constant lane index, because Icarus
  // rejects two loop indices on a packed array. Each sum builds in a local
  // vector, so that no lane process wakes on the partial sums of another.
  for (genvar t = 0; t < TREE_LANES; t++) begin : g_lane_data
    logic [127:0] lane_data;

    always_ff @(posedge clk) begin
      for (int k = 0; k < PENDING_ENTRIES; k++) begin
        lane_select[t][k] <= lane_buffer[t] == k;
      end
    end

    always_comb begin
      lane_data = '0;
      for (int k = 0; k < PENDING_ENTRIES; k++) begin
        lane_data = lane_data | (buffer_data[k] & {128{lane_select[t][k]}});
      end
    end

    assign buffer_read_data[t] = lane_data;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      fill_select[k] <= fill_read_buffer == k;
    end
  end

  always_comb begin
    fill_read_data = '0;
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      fill_read_data = fill_read_data | (buffer_data[k] & {128{fill_select[k]}});
    end
  end

endmodule
