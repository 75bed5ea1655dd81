// Per-bank choice between a lookup read and a fill write
(* keep_hierarchy *)
module htv_bank_arbiter
  import htv_pkg::*;
(
  // clk and rst serve the age counters of B0, and the A0 choice leaves them unused
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       lookup_request,
  input  logic [2:0]                 lookup_bank,
  input  logic [7:0]                 lookup_row,
  output logic                       lookup_grant,

  input  logic                       fill_request,
  input  logic [2:0]                 fill_bank,
  input  logic [7:0]                 fill_row,
  output logic                       fill_grant,

  output logic [BANKS-1:0]           bank_enable,
  output logic [BANKS-1:0]           bank_write,
  output logic [BANKS-1:0][7:0]      bank_address
);

  logic [BANKS-1:0] lookup_want;
  logic [BANKS-1:0] fill_want;
  logic [BANKS-1:0] lookup_win;
  logic [BANKS-1:0] fill_win;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign lookup_want[k] = lookup_request & (lookup_bank == k);
    assign fill_want[k] = fill_request & (fill_bank == k);

    // A0: the fill write always wins its bank
    assign fill_win[k] = fill_want[k];
    assign lookup_win[k] = lookup_want[k] & ~fill_win[k];

    assign bank_enable[k] = fill_win[k] | lookup_win[k];
    assign bank_write[k] = fill_win[k];
    assign bank_address[k] = fill_win[k] ? fill_row : lookup_row;
  end

  assign lookup_grant = |lookup_win;
  assign fill_grant = |fill_win;

endmodule
