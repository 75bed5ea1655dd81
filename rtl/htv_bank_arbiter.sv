// Per-bank choice between a lookup read and a fill write. The choice is made
// a cycle ahead from the requests for the next cycle and kept in flops, which
// drive the banks, and both grants leave flops of their own, so no requester's
// stall logic hangs on the choice itself.
(* keep_hierarchy *)
module htv_bank_arbiter
  import htv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // requests for the next cycle
  input  logic                       lookup_request,
  input  logic [2:0]                 lookup_bank,
  input  logic [7:0]                 lookup_row,
  input  logic                       fill_request,
  input  logic [2:0]                 fill_bank,
  input  logic [7:0]                 fill_row,

  // grants and bank controls for this cycle
  output logic                       lookup_grant,
  output logic                       fill_grant,
  output logic [BANKS-1:0]           bank_enable,
  output logic [BANKS-1:0]           bank_write,
  output logic [BANKS-1:0][7:0]      bank_address
);

  logic [BANKS-1:0] lookup_want;
  logic [BANKS-1:0] fill_want;
  logic [BANKS-1:0] lookup_win;
  logic [BANKS-1:0] fill_win;
  logic [BANKS-1:0] lookup_won;
  logic [BANKS-1:0] fill_won;
  logic [7:0]       lookup_row_won;
  logic [7:0]       fill_row_won;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign lookup_want[k] = lookup_request & (lookup_bank == k);
    assign fill_want[k] = fill_request & (fill_bank == k);

    // A0: the fill write always wins its bank
    assign fill_win[k] = fill_want[k];
    assign lookup_win[k] = lookup_want[k] & ~fill_win[k];
  end

  // choice for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_won <= '0;
      fill_won <= '0;
      lookup_grant <= 1'b0;
      fill_grant <= 1'b0;
    end else begin
      lookup_won <= lookup_win;
      fill_won <= fill_win;
      lookup_grant <= |lookup_win;
      fill_grant <= |fill_win;
    end
  end

  always_ff @(posedge clk) begin
    lookup_row_won <= lookup_row;
    fill_row_won <= fill_row;
  end

  // bank controls
  for (genvar k = 0; k < BANKS; k++) begin : g_control
    assign bank_enable[k] = fill_won[k] | lookup_won[k];
    assign bank_write[k] = fill_won[k];
    assign bank_address[k] = fill_won[k] ? fill_row_won : lookup_row_won;
  end

endmodule
