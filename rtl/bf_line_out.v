module bf_line_out #(
  parameter LINES = 8
) (
  input                  clk,
  input                  rst,

  input                  line_valid,
  input  [LINES*16-1:0]  line_data,
  input                  line_last,
  output                 line_room,

  output [63:0]          out_data,
  output                 out_valid,
  output                 out_last,
  input                  out_ready,

  output                 line_busy,
  output                 tx_done
);

  localparam [31:0] BEATS     = (LINES + 3) / 4;
  localparam [1:0]  LAST_BEAT = BEATS[1:0] - 2'd1;
  localparam [3:0]  BEAT_SUM  = BEATS[3:0];
  localparam [3:0]  ROOM      = 4'd8 - {BEATS[2:0], 1'b0};

  // line 4k+j in bits 16j+15:16j of beat k, lines from LINES up zero
  reg [255:0] lines;

  always @(*) begin
    lines                = 256'd0;
    lines[LINES*16-1:0] = line_data;
  end

  // the packer reads the column pass result, which holds until the next output
  // time, so it is not copied
  reg [1:0] pack_index;
  reg       pack_active;

  wire [1:0]  beat_index = line_valid ? 2'd0 : pack_index;
  wire        push       = line_valid | pack_active;
  wire [63:0] push_data  = lines[beat_index*64 +: 64];
  wire        push_last  = line_last & (beat_index == LAST_BEAT);

  always @(posedge clk) begin
    if (rst) begin
      pack_active <= 1'b0;
      pack_index  <= 2'd0;
    end else if (push) begin
      pack_active <= beat_index != LAST_BEAT;
      pack_index  <= beat_index + 2'd1;
    end
  end

  // FIFO of seven entries ahead of the port register, eight beats in all
  reg [63:0] fifo_data [0:6];
  reg [6:0]  fifo_last;
  reg [2:0]  write_ptr;
  reg [2:0]  read_ptr;
  reg [2:0]  count;
  reg [63:0] port_data;
  reg        port_valid;
  reg        port_last;
  reg [63:0] head_data;
  reg        head_last;
  integer    i;

  always @(posedge clk) begin
    if (push) begin
      fifo_data[write_ptr] <= push_data;
      fifo_last[write_ptr] <= push_last;
    end
  end

  always @(*) begin
    head_data = fifo_data[0];
    head_last = fifo_last[0];
    for (i = 1; i < 7; i = i + 1) begin
      if (read_ptr == i[2:0]) begin
        head_data = fifo_data[i];
        head_last = fifo_last[i];
      end
    end
  end

  // out_ready arrives late, so it only clears port_valid and the port register
  // is refilled in the next cycle. A line beat every other cycle is far more
  // than an output time needs
  wire       filled     = count != 3'd0;
  wire       port_load  = filled & ~port_valid;
  wire [2:0] read_step  = (read_ptr == 3'd6) ? 3'd0 : read_ptr + 3'd1;
  wire [2:0] write_step = (write_ptr == 3'd6) ? 3'd0 : write_ptr + 3'd1;
  wire [2:0] count_hold = push ? count + 3'd1 : count;
  wire [2:0] count_pop  = push ? count : count - 3'd1;

  always @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 3'd0;
      read_ptr   <= 3'd0;
      count      <= 3'd0;
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_step;
      end
      read_ptr   <= port_load ? read_step : read_ptr;
      count      <= port_load ? count_pop : count_hold;
      port_valid <= port_load | (port_valid & ~out_ready);
      if (port_load) begin
        port_last <= head_last;
      end
    end
  end

  // the line bus is driven straight from these registers
  always @(posedge clk) begin
    if (port_load) begin
      port_data <= head_data;
    end
  end

  assign out_data  = port_data;
  assign out_valid = port_valid;
  assign out_last  = port_last;

  // room for two output times: the one about to start and the one still in the
  // column pass pipeline
  wire [3:0] pending   = pack_active ? BEAT_SUM - {2'b00, pack_index} : 4'd0;
  wire [3:0] occupancy = {1'b0, count} + {3'b000, port_valid} + pending;

  assign line_room = occupancy <= ROOM;
  assign line_busy = push | (occupancy != 4'd0);

  // last line beat of a transmit taken
  reg last_taken;

  always @(posedge clk) begin
    if (rst) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= port_valid & port_last & out_ready;
    end
  end

  assign tx_done = last_taken;

endmodule
