// Input FIFO of one data lane, 128 words of 64 bits
module htv_lane_fifo
  import htv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic [7:0]  space,

  input  logic        read,
  output logic [63:0] read_data,
  output logic [7:0]  count,

  input  logic        flush
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        read_pending;
  logic [63:0] macro_data;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= 8'(FIFO_WORDS);
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (flush) begin
        read_pointer <= write_pointer;
        count <= {7'd0, write};
        space <= 8'(FIFO_WORDS) - {7'd0, write};
      end else begin
        if (read) begin
          read_pointer <= read_pointer + 7'd1;
        end
        count <= count + {7'd0, write} - {7'd0, read};
        space <= space - {7'd0, write} + {7'd0, read};
      end
    end
  end

  // storage
  fakeregfile_128x64 u_storage (
    .rdata_out(macro_data),
    .raddr_in(read_pointer),
    .ren_in(read),
    .rclk(clk),
    .wdata_in(write_data),
    .waddr_in(write_pointer),
    .wmask_in({64{1'b1}}),
    .wen_in(write & ~test_mode),
    .wclk(clk)
  );

  // output register, second cycle of the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
