// One pending-page buffer: a 4 KB page in a 256x128 macro
module htv_pending_buf (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // scan shift must not disturb the contents
  logic write_allowed;

  assign write_allowed = write & ~test_mode;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_allowed),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
