module bf_col_pass #(
  parameter LINES = 8,
  parameter LANES = LINES / 2
) (
  input                   clk,
  input                   rst,
  input                   scan_en,

  input                   tx_valid,
  input  [7:0]            tx_base,
  input                   tx_closed,
  input  [11:0]           tx_count,
  input  [11:0]           tx_written,
  output                  col_tx_done,
  output [8:0]            col_free_ring,

  output                  col_tx_start,
  output                  col_time_req,
  output [11:0]           col_time,
  input                   col_time_ack,
  input  [LANES*96-1:0]   col_d,
  input  [127:0]          col_w,

  output                  rd_req,
  output                  rd_req_next,
  output [2:0]            rd_bank,
  output [2:0]            rd_bank_next,
  output [LANES*8-1:0]    rd_addr,
  output [LANES-1:0]      rd_half,
  output [LANES-1:0]      rd_zero,
  output [LANES-1:0]      rd_zero_next,
  input                   rd_take,
  input                   rd_valid,
  input  [LANES*32-1:0]   rd_data,

  input                   line_room,
  output                  line_valid,
  output [LINES*16-1:0]   line_data,
  output                  line_last,

  output                  col_busy
);

  // transmit and output time
  reg        active;
  reg [7:0]  base;
  reg [11:0] next_time;
  reg        requested;
  reg        delivered;

  // output time being read
  reg                 cur_valid;
  reg [3:0]           cur_slot;
  reg [7:0]           cur_ring;
  reg [5:0]           cur_limit;
  reg                 cur_last;
  reg [LANES*96-1:0]  cur_d;
  reg [127:0]         cur_w;

  // read request, one slot ahead of the transpose
  reg                 req_valid;
  reg [3:0]           req_slot;
  reg                 req_last;
  reg [LANES*8-1:0]   req_addr;
  reg [LANES-1:0]     req_half;
  reg [LANES-1:0]     req_zero;
  reg [LANES*8-1:0]   req_weight;

  reg [8:0] free_ring;

  wire advance = ~req_valid | rd_take;

  // the transmit record crosses the block, so it is registered here. Counts only
  // grow, and a new head is not started in the cycle after an end
  reg        head_valid;
  reg [7:0]  head_base;
  reg        head_closed;
  reg [11:0] head_count;
  reg [11:0] head_written;
  reg        settle;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= tx_valid;
    end
    head_base    <= tx_base;
    head_closed  <= tx_closed;
    head_count   <= tx_count;
    head_written <= tx_written;
  end

  // times left after the next output time, registered because loads are at
  // least 16 read slots apart
  reg [11:0] remain;
  reg        closed;

  always @(posedge clk) begin
    remain <= head_count - next_time - 12'd1;
    closed <= head_closed;
  end

  // output time t starts when every row is written through min(t + 63, LAST)
  wire [12:0] need       = {1'b0, next_time} + 13'd64;
  wire        written_ok = ({1'b0, head_written} >= need) | (closed & (head_written == head_count));
  wire        load       = active & delivered & line_room & written_ok & (~cur_valid | (advance & (cur_slot == 4'd15)));

  wire done     = active & head_closed & (next_time == head_count) & ~cur_valid & ~req_valid & ~requested & ~delivered;
  wire begin_tx = ~active & head_valid & ~settle;

  assign col_tx_start = begin_tx;
  assign col_tx_done  = done;
  assign col_time_req = active & ~requested & ~delivered & (next_time < head_count);
  assign col_time     = next_time;

  // reads beyond LAST give 0
  wire [5:0] limit     = (closed & (remain < 12'd63)) ? remain[5:0] : 6'd63;
  wire       time_last = closed & (remain == 12'd0);

  always @(posedge clk) begin
    if (rst) begin
      settle    <= 1'b0;
      active    <= 1'b0;
      next_time <= 12'd0;
      requested <= 1'b0;
      delivered <= 1'b0;
      cur_valid <= 1'b0;
      cur_slot  <= 4'd0;
    end else begin
      settle <= done;
      if (begin_tx) begin
        active    <= 1'b1;
        next_time <= 12'd0;
      end else if (done) begin
        active <= 1'b0;
      end else if (load) begin
        next_time <= next_time + 12'd1;
      end

      if (col_time_req) begin
        requested <= 1'b1;
      end else if (col_time_ack) begin
        requested <= 1'b0;
      end

      if (col_time_ack) begin
        delivered <= 1'b1;
      end else if (load) begin
        delivered <= 1'b0;
      end

      if (load) begin
        cur_valid <= 1'b1;
        cur_slot  <= 4'd0;
      end else if (advance & cur_valid) begin
        cur_slot <= cur_slot + 4'd1;
        if (cur_slot == 4'd15) begin
          cur_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (begin_tx) begin
      base <= head_base;
    end
  end

  // delays and weights of the output time are copied from the generator
  wire cur_clk;

  bf_clock_gate u_cur_gate (
    .clk       (clk),
    .enable    (rst | load),
    .scan_en   (scan_en),
    .gated_clk (cur_clk)
  );

  always @(posedge cur_clk) begin
    cur_d     <= col_d;
    cur_w     <= col_w;
    cur_ring  <= base + next_time[7:0];
    cur_limit <= limit;
    cur_last  <= time_last;
  end

  // lane e reads row (k + 2e) mod 16 at read slot k
  wire [LANES*8-1:0] next_addr;
  wire [LANES-1:0]   next_half;
  wire [LANES-1:0]   next_zero;
  wire [LANES*8-1:0] next_weight;

  genvar e;

  generate
    for (e = 0; e < LANES; e = e + 1) begin : u_issue
      localparam [3:0] STEP = 2 * e;

      wire [3:0] row   = cur_slot + STEP;
      wire [5:0] delay = cur_d[(e*16 + row)*6 +: 6];
      wire [7:0] ring  = cur_ring + {2'b00, delay};

      assign next_addr[e*8 +: 8]   = {row[0], ring[7:1]};
      assign next_half[e]          = ring[0];
      assign next_zero[e]          = delay > cur_limit;
      assign next_weight[e*8 +: 8] = cur_w[row*8 +: 8];
    end
  endgenerate

  wire req_clk;

  bf_clock_gate u_req_gate (
    .clk       (clk),
    .enable    (rst | advance),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always @(posedge req_clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= cur_valid;
    end
    req_slot   <= cur_slot;
    req_last   <= cur_last;
    req_addr   <= next_addr;
    req_half   <= next_half;
    req_zero   <= next_zero;
    req_weight <= next_weight;
  end

  assign rd_req  = req_valid;
  assign rd_bank = req_slot[3:1];
  assign rd_addr = req_addr;
  assign rd_half = req_half;
  assign rd_zero = req_zero;

  // request of the next cycle, for the transpose's SRAM clock gates
  assign rd_req_next  = ~rst & (advance ? cur_valid : req_valid);
  assign rd_bank_next = (rst | advance) ? cur_slot[3:1] : req_slot[3:1];
  assign rd_zero_next = (rst | advance) ? next_zero : req_zero;

  // ring times below the output time being read are free
  always @(posedge clk) begin
    if (rst) begin
      free_ring <= 9'd0;
    end else if (rd_take & (req_slot == 4'd15)) begin
      free_ring <= free_ring + 9'd1;
    end
  end

  assign col_free_ring = free_ring;

  // weights and slot flags wait two cycles for the read data
  reg               wait_valid;
  reg               wait_first [0:1];
  reg               wait_end [0:1];
  reg               wait_last [0:1];
  reg [LANES*8-1:0] wait_weight [0:1];

  always @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= rd_take;
    end
    wait_first[0]  <= req_slot == 4'd0;
    wait_end[0]    <= req_slot == 4'd15;
    wait_last[0]   <= req_last & (req_slot == 4'd15);
    wait_weight[0] <= req_weight;
    wait_first[1]  <= wait_first[0];
    wait_end[1]    <= wait_end[0];
    wait_last[1]   <= wait_last[0];
    wait_weight[1] <= wait_weight[0];
  end

  // product and 16-row sum, with the rounding constant of round12
  reg prod_valid;
  reg prod_first;
  reg prod_end;
  reg prod_last;
  reg result_valid;
  reg result_last;

  always @(posedge clk) begin
    if (rst) begin
      prod_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      prod_valid   <= rd_valid;
      result_valid <= prod_valid & prod_end;
    end
    prod_first <= wait_first[1];
    prod_end   <= wait_end[1];
    prod_last  <= wait_last[1];
    if (prod_valid & prod_end) begin
      result_last <= prod_last;
    end
  end

  wire acc_clk;
  wire result_clk;

  bf_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (rst | (prod_valid & ~prod_end)),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  bf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rst | (prod_valid & prod_end)),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  genvar a;

  generate
    for (e = 0; e < LANES; e = e + 1) begin : u_lane
      for (a = 0; a < 2; a = a + 1) begin : u_beam
        wire signed [15:0] sample = rd_data[e*32 + a*16 +: 16];
        wire signed [8:0]  gain   = {1'b0, wait_weight[1][e*8 +: 8]};
        reg  signed [23:0] product;
        reg         [27:0] acc;
        reg         [15:0] result;

        always @(posedge clk) begin
          product <= sample * gain;
        end

        // |sum| <= 16 * 255 * 32768, so the rounded value always fits 16 bits
        // and sat16 never clamps
        wire [27:0] sum = (prod_first ? 28'd2048 : acc) + {{4{product[23]}}, product};

        always @(posedge acc_clk) begin
          acc <= sum;
        end

        always @(posedge result_clk) begin
          result <= sum[27:12];
        end

        assign line_data[(2*e + a)*16 +: 16] = result;
      end
    end
  endgenerate

  assign line_valid = result_valid;
  assign line_last  = result_last;

  assign col_busy = active | cur_valid | req_valid | wait_valid | rd_valid | prod_valid | result_valid;

endmodule
