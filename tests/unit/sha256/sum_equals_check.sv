// The lanes' carry-free compare against the addition that it replaces
module sum_equals_check
  import htv_pkg::*;
(
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] k,
  output logic        same
);

  assign same = sum_equals(x, y, k) == (x + y == k);

endmodule
