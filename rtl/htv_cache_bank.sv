// One cache bank: two 4 KB slots in a 256x256 macro
module htv_cache_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // scan shift must not disturb the contents
  logic write_allowed;

  assign write_allowed = write & ~test_mode;

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_allowed),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
