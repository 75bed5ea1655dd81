// Reset synchronizer: asynchronous assertion, release after two edges
module htv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic released
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan shifts with the raw reset so the chain flops stay controllable
  assign released = test_mode ? rst_n : stage[1];

endmodule
