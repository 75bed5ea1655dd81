// Event counters and the core side of the snapshot handshake
module htv_counters (
  input  logic         clk,
  input  logic         rst,

  input  logic         count_pass,
  input  logic         count_fail,
  input  logic         count_stream_drop,
  input  logic         count_return_drop,
  input  logic         count_page_request,
  input  logic         count_page_reject,
  input  logic         count_hit,
  input  logic         count_miss,

  input  logic         snapshot_request,
  output logic         snapshot_acknowledge,
  output logic [255:0] snapshot
);

  logic [7:0]       events;
  logic [7:0][31:0] counter;
  logic             request_synced;
  logic             capture;

  // in register address order, PASSED first
  assign events = {count_miss, count_hit, count_page_reject, count_page_request,
                   count_return_drop, count_stream_drop, count_fail, count_pass};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (rst) begin
        counter[index] <= '0;
      end else if (events[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // four-phase handshake with the ring
  htv_sync u_request_sync (
    .clk(clk),
    .async_in(snapshot_request),
    .sync_out(request_synced)
  );

  assign capture = request_synced & ~snapshot_acknowledge & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_synced;
    end
  end

  // held from capture until the next request, so the ring copies stable words
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= counter;
    end
  end

endmodule
