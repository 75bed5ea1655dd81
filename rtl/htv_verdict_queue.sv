// Verdict queue. Requests of one cycle are ranked, hits ahead of the others
// and then by source number, and every granted request is written to the
// circular store at the tail plus its rank. The port register takes the head
// entry, or the first ranked request directly when the store is empty, so a
// lone hit reaches the port in the cycle after its request.
module htv_verdict_queue
  import htv_pkg::*;
#(
  parameter int SOURCES = 5
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_enable,

  input  logic [SOURCES-1:0]               verdict_request,
  input  logic [SOURCES-1:0][TAG_BITS-1:0] verdict_request_tag,
  input  logic [SOURCES-1:0]               verdict_request_pass,
  input  logic [SOURCES-1:0]               verdict_request_hit,
  output logic [SOURCES-1:0]               verdict_grant,

  output logic                             verdict_valid,
  input  logic                             verdict_ready,
  output logic [TAG_BITS-1:0]              verdict_tag,
  output logic                             verdict_pass,

  output logic                             tag_release,
  output logic [TAG_BITS-1:0]              tag_release_tag,
  output logic                             count_pass,
  output logic                             count_fail,
  output logic                             queue_idle
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0]               entry_pass;
  logic [2:0]                       head;
  logic [2:0]                       tail;
  logic [3:0]                       count;

  logic                             out_valid;
  logic [TAG_BITS-1:0]              out_tag;
  logic                             out_pass;

  // rank of each request among this cycle's requests
  logic [SOURCES-1:0][2:0] rank;
  logic [3:0]              granted;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      rank[source] = '0;
      for (int other = 0; other < SOURCES; other++) begin
        if (verdict_request[other] & (other != source)) begin
          if (verdict_request_hit[other] & ~verdict_request_hit[source]) begin
            rank[source] = rank[source] + 3'd1;
          end else if ((verdict_request_hit[other] == verdict_request_hit[source]) & (other < source)) begin
            rank[source] = rank[source] + 3'd1;
          end
        end
      end
    end
  end

  // grants, limited by free entries only so that the ready input stays off this path
  always_comb begin
    granted = '0;
    for (int source = 0; source < SOURCES; source++) begin
      verdict_grant[source] = verdict_request[source] & ({1'b0, rank[source]} < (4'(ENTRIES) - count));
      granted = granted + {3'd0, verdict_grant[source]};
    end
  end

  // first ranked request, for the bypass
  logic [TAG_BITS-1:0] first_tag;
  logic                first_pass;

  always_comb begin
    first_tag = '0;
    first_pass = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (verdict_request[source] & (rank[source] == 3'd0)) begin
        first_tag = verdict_request_tag[source];
        first_pass = verdict_request_pass[source];
      end
    end
  end

  // store
  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (verdict_grant[source]) begin
        entry_tag[tail + rank[source]] <= verdict_request_tag[source];
        entry_pass[tail + rank[source]] <= verdict_request_pass[source];
      end
    end
  end

  // port register
  logic accepted;
  logic port_free;
  logic load;

  assign accepted = verdict_valid & verdict_ready;
  assign port_free = ~out_valid | accepted;
  assign load = port_free & ((count != 4'd0) | (granted != 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      head <= head + {2'd0, load};
      tail <= tail + granted[2:0];
      count <= count + granted - {3'd0, load};
      if (port_free) begin
        out_valid <= load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag <= '0;
      out_pass <= 1'b0;
    end else if (load) begin
      if (count != 4'd0) begin
        out_tag <= entry_tag[head];
        out_pass <= entry_pass[head];
      end else begin
        out_tag <= first_tag;
        out_pass <= first_pass;
      end
    end
  end

  assign verdict_valid = out_valid & port_enable;
  assign verdict_tag = out_tag & {TAG_BITS{port_enable}};
  assign verdict_pass = out_pass & port_enable;

  // release and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_release <= 1'b0;
      count_pass <= 1'b0;
      count_fail <= 1'b0;
    end else begin
      tag_release <= accepted;
      count_pass <= accepted & out_pass;
      count_fail <= accepted & ~out_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      tag_release_tag <= out_tag;
    end
  end

  assign queue_idle = ~out_valid & (count == 4'd0);

endmodule
