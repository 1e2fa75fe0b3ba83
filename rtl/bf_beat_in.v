module bf_beat_in (
  input          clk,
  input          rst,
  input          scan_en,

  input  [191:0] in_data,
  input          in_valid,
  input          in_start,
  output         in_ready,

  input          cfg_run,
  input  [6:0]   cfg_burst_len,
  input  [11:0]  cfg_depth,

  input          gen_setup_ready,
  input          gen_row_hold,
  output         row_beat,
  output         row_beat_start,
  output [3:0]   row_beat_row,
  output [11:0]  row_beat_time,

  output [191:0] beat_data,
  output         beat_first,
  output         beat_burst_end,
  output [7:0]   beat_ring,
  output         beat_block_end,
  output         beat_tx,

  input          tr_block_done,
  input          tr_block_tx,

  input          col_tx_done,
  input  [8:0]   col_free_ring,
  output         tx_valid,
  output [7:0]   tx_base,
  output         tx_closed,
  output [11:0]  tx_count,
  output [11:0]  tx_written,

  input          row_busy,
  input          tr_busy,
  input          col_busy,
  input          line_busy,
  output         dp_busy,
  output         flag_early_end,
  output         flag_orphan,
  output         flag_empty
);

  // port registers
  reg         ready_q;
  reg         ready_seen;
  reg         valid_q;
  reg         start_q;
  reg [191:0] data_q;
  wire        capture_clk;

  wire accept = valid_q & ready_seen;

  // the row pass reads the beat in the cycle after capture, so the capture
  // register holds it for two cycles
  bf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (rst | ~accept),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    data_q <= in_data;
  end

  // framing state
  reg        open;
  reg        block_open;
  reg [5:0]  sample;
  reg [3:0]  row;
  reg [11:0] time_next;
  reg [11:0] block_time;
  reg [11:0] block_end_time;
  reg [7:0]  ring_beat;
  reg [8:0]  ring_block;
  reg [8:0]  ring_next;
  reg [8:0]  ring_after;
  reg [1:0]  held;
  reg        fill_slot;
  reg        head_slot;

  // transmit records
  reg [7:0]  base_0;
  reg [7:0]  base_1;
  reg [11:0] count_0;
  reg [11:0] count_1;
  reg [11:0] written_0;
  reg [11:0] written_1;
  reg        closed_0;
  reg        closed_1;

  wire [5:0] burst_last = cfg_burst_len[5:0] - 6'd1;
  wire [8:0] burst_ring = {2'b00, cfg_burst_len};

  // beats are two cycles apart, so these flags may trail the counters by a cycle
  reg burst_end;
  reg row_last;
  reg depth_end;
  reg rx_empty;

  // beat in the capture cycle
  wire start       = accept & start_q;
  wire cont        = accept & ~start_q & open;
  wire orphan      = accept & ~start_q & ~open;
  wire block_done  = cont & burst_end & row_last;
  wire tx_complete = block_done & depth_end;
  wire rx_slot     = ~fill_slot;

  assign row_beat       = start | cont;
  assign row_beat_start = start;
  assign row_beat_row   = start_q ? 4'd0 : row;
  assign row_beat_time  = start_q ? 12'd0 : time_next;
  assign beat_data      = data_q;
  assign beat_first     = start_q | (sample == 6'd0);
  assign beat_burst_end = ~start_q & burst_end;
  assign beat_block_end = ~start_q & burst_end & row_last;
  assign beat_ring      = start_q ? ring_block[7:0] : ring_beat;
  assign beat_tx        = start_q ? fill_slot : rx_slot;

  assign flag_early_end = start & open;
  assign flag_empty     = start & open & rx_empty;
  assign flag_orphan    = orphan;

  // state after this cycle
  wire       open_next       = start | (open & ~tx_complete);
  wire       block_open_next = start | (block_open & ~block_done) | (cont & ~block_done);
  wire [1:0] held_next       = held + {1'b0, start} - {1'b0, col_tx_done};

  // ring space for the next block, registered because the column pass only
  // frees space
  wire [8:0] need_now   = ring_next - col_free_ring;
  wire [8:0] need_after = ring_after - col_free_ring;
  reg        fit_now;
  reg        fit_after;

  always @(posedge clk) begin
    fit_now   <= block_done ? (need_after <= 9'd256) : (need_now <= 9'd256);
    fit_after <= need_after <= 9'd256;
    burst_end <= sample == burst_last;
    row_last  <= row == 4'd15;
    depth_end <= block_end_time == cfg_depth;
    rx_empty  <= rx_slot ? (count_1 == 12'd0) : (count_0 == 12'd0);
  end

  wire fit_next = block_done ? fit_after : fit_now;

  // in_ready is decided a cycle ahead. A beat left waiting stays on the bus, so
  // its in_start selects the rules, and otherwise both kinds must be allowed
  wire start_ok = gen_setup_ready & (held_next != 2'd2) & fit_next;
  wire cont_ok  = ~open_next | block_open_next | fit_next;
  wire waiting  = in_valid & ~ready_q;
  wire kind_ok  = waiting ? (in_start ? start_ok : cont_ok) : (start_ok & cont_ok);
  wire ready_d  = cfg_run & ~gen_row_hold & ~(in_valid & ready_q) & kind_ok;

  always @(posedge clk) begin
    valid_q <= in_valid;
    start_q <= in_start;
    if (rst) begin
      ready_q    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_q    <= ready_d;
      ready_seen <= ready_q;
    end
  end

  assign in_ready = ready_q;

  // framing counters
  always @(posedge clk) begin
    if (rst) begin
      open           <= 1'b0;
      block_open     <= 1'b0;
      sample         <= 6'd0;
      row            <= 4'd0;
      time_next      <= 12'd0;
      block_time     <= 12'd0;
      block_end_time <= 12'd0;
      ring_beat      <= 8'd0;
      ring_block     <= 9'd0;
      ring_next      <= 9'd0;
      ring_after     <= 9'd0;
    end else if (start) begin
      open           <= 1'b1;
      block_open     <= 1'b1;
      sample         <= 6'd1;
      row            <= 4'd0;
      time_next      <= 12'd1;
      block_time     <= 12'd0;
      block_end_time <= {5'd0, cfg_burst_len};
      ring_beat      <= ring_block[7:0] + 8'd1;
      ring_next      <= ring_block + burst_ring;
      ring_after     <= ring_block + {burst_ring[7:0], 1'b0};
    end else if (cont) begin
      open       <= ~tx_complete;
      block_open <= ~block_done;
      if (~burst_end) begin
        sample    <= sample + 6'd1;
        time_next <= time_next + 12'd1;
        ring_beat <= ring_beat + 8'd1;
      end else if (~block_done) begin
        sample    <= 6'd0;
        row       <= row + 4'd1;
        time_next <= block_time;
        ring_beat <= ring_block[7:0];
      end else begin
        sample         <= 6'd0;
        row            <= 4'd0;
        time_next      <= block_end_time;
        block_time     <= block_end_time;
        block_end_time <= block_end_time + {5'd0, cfg_burst_len};
        ring_beat      <= ring_next[7:0];
        ring_block     <= ring_next;
        ring_next      <= ring_after;
        ring_after     <= ring_after + burst_ring;
      end
    end
  end

  // record updates
  always @(posedge clk) begin
    if (rst) begin
      held      <= 2'd0;
      fill_slot <= 1'b0;
      head_slot <= 1'b0;
      closed_0  <= 1'b0;
      closed_1  <= 1'b0;
      count_0   <= 12'd0;
      count_1   <= 12'd0;
      written_0 <= 12'd0;
      written_1 <= 12'd0;
      base_0    <= 8'd0;
      base_1    <= 8'd0;
    end else begin
      held <= held_next;
      if (start) begin
        fill_slot <= ~fill_slot;
      end
      if (col_tx_done) begin
        head_slot <= ~head_slot;
      end

      if (start & (fill_slot == 1'b0)) begin
        base_0    <= ring_block[7:0];
        count_0   <= 12'd0;
        written_0 <= 12'd0;
        closed_0  <= 1'b0;
      end else begin
        if ((start & open & (rx_slot == 1'b0)) | (tx_complete & (rx_slot == 1'b0))) begin
          closed_0 <= 1'b1;
        end
        if (block_done & (rx_slot == 1'b0)) begin
          count_0 <= block_end_time;
        end
        if (tr_block_done & (tr_block_tx == 1'b0)) begin
          written_0 <= written_0 + {5'd0, cfg_burst_len};
        end
      end

      if (start & (fill_slot == 1'b1)) begin
        base_1    <= ring_block[7:0];
        count_1   <= 12'd0;
        written_1 <= 12'd0;
        closed_1  <= 1'b0;
      end else begin
        if ((start & open & (rx_slot == 1'b1)) | (tx_complete & (rx_slot == 1'b1))) begin
          closed_1 <= 1'b1;
        end
        if (block_done & (rx_slot == 1'b1)) begin
          count_1 <= block_end_time;
        end
        if (tr_block_done & (tr_block_tx == 1'b1)) begin
          written_1 <= written_1 + {5'd0, cfg_burst_len};
        end
      end
    end
  end

  assign tx_valid   = held != 2'd0;
  assign tx_base    = head_slot ? base_1 : base_0;
  assign tx_closed  = head_slot ? closed_1 : closed_0;
  assign tx_count   = head_slot ? count_1 : count_0;
  assign tx_written = head_slot ? written_1 : written_0;

  // busy for the register port
  reg busy_q;

  always @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= accept | (held != 2'd0) | row_busy | tr_busy | col_busy | line_busy;
    end
  end

  assign dp_busy = busy_q;

endmodule
