// Copies a verified page from its pending buffer into its cache slot
module htv_fill_engine
  import htv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        cfg_clear,

  // next page to fill, from the tracker
  input  logic                        fill_pending,
  input  logic [BUFFER_BITS-1:0]      fill_next_entry,
  input  logic                        victim_found,
  input  logic [SLOT_BITS-1:0]        victim_slot,
  output logic                        fill_start,
  output logic [BUFFER_BITS-1:0]      fill_entry,
  output logic [SLOT_BITS-1:0]        fill_slot,
  output logic                        fill_tag_write,

  // pending buffer read
  output logic                        fill_read,
  output logic [BUFFER_BITS-1:0]      fill_read_buffer,
  output logic [7:0]                  fill_read_row,
  input  logic [127:0]                fill_read_data,

  // cache row write, asked for a cycle ahead
  output logic                        fill_request,
  output logic [ENTRY_BITS-1:0]       fill_row,
  output logic [DIGEST_BITS-1:0]      fill_data,
  input  logic                        fill_grant,
  output logic                        fill_done
);

  typedef enum logic [1:0] {
    IDLE,
    READ_HIGH,
    READ_LOW,
    WRITE
  } phase_t;

  phase_t                 phase;
  logic [ENTRY_BITS-1:0]  row;
  logic [127:0]           high_half;
  logic                   last_row;
  logic                   next_row_read;
  logic                   fill_write;

  assign fill_start = phase == IDLE && fill_pending && victim_found;

  // The odd row goes to the bank straight from the buffer output, which is
  // valid for one cycle only. A write that is not granted therefore reads
  // the odd row again, and a granted one reads the next even row.
  assign next_row_read = phase == WRITE && fill_grant && !last_row;

  // the new page's tag is written in the cycle after the victim is chosen
  assign fill_tag_write = phase == READ_HIGH;
  assign fill_write = phase == WRITE;

  // The bank is asked for in the cycle before each row write. The grant then
  // comes from the arbiter's flop in the write cycle itself.
  assign fill_request = !cfg_clear && (phase == READ_LOW || (fill_write && !fill_grant));
  assign fill_done = phase == WRITE && fill_grant && last_row;
  assign fill_row = row;
  assign fill_data = {high_half, fill_read_data};

  assign fill_read = phase == READ_HIGH || phase == READ_LOW || (phase == WRITE && !fill_done);
  assign fill_read_buffer = fill_entry;

  always_comb begin
    if (phase == READ_LOW || (phase == WRITE && !fill_grant)) begin
      fill_read_row = {row, 1'b1};
    end else if (phase == WRITE) begin
      fill_read_row = {row + 7'd1, 1'b0};
    end else begin
      fill_read_row = {row, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (fill_start) begin
            phase <= READ_HIGH;
          end
        end
        READ_HIGH: begin
          phase <= READ_LOW;
        end
        READ_LOW: begin
          phase <= WRITE;
        end
        WRITE: begin
          if (fill_done) begin
            phase <= IDLE;
          end else if (next_row_read) begin
            phase <= READ_LOW;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // last_row is kept in a flop because fill_done feeds the tag compare
  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_entry <= fill_next_entry;
      fill_slot <= victim_slot;
      row <= '0;
      last_row <= 1'b0;
    end else if (next_row_read) begin
      row <= row + 7'd1;
      last_row <= &row[ENTRY_BITS-1:1] && !row[0];
    end
  end

  // buffer rows 2e and 2e+1 make up cache row e, the even row in the high half
  always_ff @(posedge clk) begin
    if (phase == READ_LOW) begin
      high_half <= fill_read_data;
    end
  end

endmodule
