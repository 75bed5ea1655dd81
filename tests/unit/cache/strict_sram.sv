// Testbench models of the cache and pending-buffer macros whose read data
// turns to noise in every cycle that does not follow an access, so a design
// that relies on the output holding fails its digest checks

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];
  logic [255:0] data;
  logic [255:0] noise;
  logic         fresh = 1'b0;

  always @(posedge clk) begin
    fresh <= ce_in;
    noise <= {8{$urandom()}};
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      data <= mem[addr_in];
    end
  end

  assign rd_out = fresh ? data : noise;

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] data;
  logic [127:0] noise;
  logic         fresh = 1'b0;

  always @(posedge clk) begin
    fresh <= ce_in;
    noise <= {4{$urandom()}};
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      data <= mem[addr_in];
    end
  end

  assign rd_out = fresh ? data : noise;

endmodule
