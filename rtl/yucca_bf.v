// lines per transmit of the part being built, four unless its design description sets it
`ifndef YUCCA_LINES
`define YUCCA_LINES 4
`endif

module yucca_bf #(
  parameter LINES    = `YUCCA_LINES,
  parameter REVISION = 1
) (
  input          clk_core,
  input          rst_core_n,
  input          clk_ctrl,
  input          rst_ctrl_n,

  input  [191:0] in_data,
  input          in_valid,
  input          in_start,
  output         in_ready,

  output [63:0]  out_data,
  output         out_valid,
  output         out_last,
  input          out_ready,

  input          ctrl_req,
  input          ctrl_we,
  input  [11:0]  ctrl_addr,
  input  [31:0]  ctrl_wdata,
  output         ctrl_ack,
  output         ctrl_err,
  output [31:0]  ctrl_rdata,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam LANES = LINES / 2;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // reset synchronizers
  wire rst_core_sync;
  wire rst_ctrl;

  bf_reset_sync u_rst_core_sync (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst_out  (rst_core_sync)
  );

  bf_reset_sync u_rst_ctrl_sync (
    .clk      (clk_ctrl),
    .rst_n_in (rst_ctrl_n),
    .rst_out  (rst_ctrl)
  );

  // one retiming register for each floorplan region
  reg rst_row;
  reg rst_tr;
  reg rst_col;
  reg rst_gen;

  always @(posedge clk_core) begin
    rst_row <= rst_core_sync;
    rst_tr  <= rst_core_sync;
    rst_col <= rst_core_sync;
    rst_gen <= rst_core_sync;
  end

  // configuration and status
  wire        cfg_run;
  wire [6:0]  cfg_burst_len;
  wire [11:0] cfg_depth;
  wire [11:0] cfg_zone_len;
  wire        status_busy;
  wire        dp_busy;
  wire        flag_early_end;
  wire        flag_orphan;
  wire        flag_empty;
  wire        tx_done;

  // register port crossing
  wire        cross_req;
  wire        cross_we;
  wire [11:0] cross_addr;
  wire [31:0] cross_wdata;
  wire        cross_ack;
  wire        cross_err;
  wire [31:0] cross_rdata;

  // generator access
  wire        gen_req;
  wire        gen_we;
  wire [11:0] gen_addr;
  wire [31:0] gen_wdata;
  wire        gen_ack;
  wire [31:0] gen_rdata;
  wire        gen_steer_open;

  bf_ctrl_regs #(
    .LINES    (LINES),
    .REVISION (REVISION)
  ) u_ctrl_regs (
    .clk         (clk_ctrl),
    .rst         (rst_ctrl),
    .ctrl_req    (ctrl_req),
    .ctrl_we     (ctrl_we),
    .ctrl_addr   (ctrl_addr),
    .ctrl_wdata  (ctrl_wdata),
    .ctrl_ack    (ctrl_ack),
    .ctrl_err    (ctrl_err),
    .ctrl_rdata  (ctrl_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_err   (cross_err),
    .cross_rdata (cross_rdata),
    .core_rst    (rst_gen),
    .core_busy   (status_busy),
    .core_run    (cfg_run)
  );

  bf_ctrl_core u_ctrl_core (
    .clk            (clk_core),
    .rst            (rst_gen),
    .scan_en        (scan_en),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_err      (cross_err),
    .cross_rdata    (cross_rdata),
    .status_busy    (status_busy),
    .cfg_run        (cfg_run),
    .cfg_burst_len  (cfg_burst_len),
    .cfg_depth      (cfg_depth),
    .cfg_zone_len   (cfg_zone_len),
    .dp_busy        (dp_busy),
    .flag_early_end (flag_early_end),
    .flag_orphan    (flag_orphan),
    .flag_empty     (flag_empty),
    .tx_done        (tx_done),
    .gen_req        (gen_req),
    .gen_we         (gen_we),
    .gen_addr       (gen_addr),
    .gen_wdata      (gen_wdata),
    .gen_ack        (gen_ack),
    .gen_rdata      (gen_rdata),
    .gen_steer_open (gen_steer_open)
  );

  // generator
  wire                 gen_setup_ready;
  wire                 gen_row_hold;
  wire                 row_beat;
  wire                 row_beat_start;
  wire [3:0]           row_beat_row;
  wire [11:0]          row_beat_time;
  wire [95:0]          row_q;
  wire [15:0]          row_step;
  wire [127:0]         row_w;
  wire                 col_tx_start;
  wire                 col_time_req;
  wire [11:0]          col_time;
  wire                 col_time_ack;
  wire [LANES*96-1:0]  col_d;
  wire [127:0]         col_w;

  bf_delay_gen #(
    .LINES (LINES)
  ) u_delay_gen (
    .clk             (clk_core),
    .rst             (rst_gen),
    .scan_en         (scan_en),
    .cfg_zone_len    (cfg_zone_len),
    .gen_req         (gen_req),
    .gen_we          (gen_we),
    .gen_addr        (gen_addr),
    .gen_wdata       (gen_wdata),
    .gen_ack         (gen_ack),
    .gen_rdata       (gen_rdata),
    .gen_steer_open  (gen_steer_open),
    .gen_setup_ready (gen_setup_ready),
    .gen_row_hold    (gen_row_hold),
    .row_beat        (row_beat),
    .row_beat_start  (row_beat_start),
    .row_beat_row    (row_beat_row),
    .row_beat_time   (row_beat_time),
    .row_q           (row_q),
    .row_step        (row_step),
    .row_w           (row_w),
    .col_tx_start    (col_tx_start),
    .col_time_req    (col_time_req),
    .col_time        (col_time),
    .col_time_ack    (col_time_ack),
    .col_d           (col_d),
    .col_w           (col_w)
  );

  // beat input
  wire [191:0] beat_data;
  wire         beat_first;
  wire         beat_burst_end;
  wire [7:0]   beat_ring;
  wire         beat_block_end;
  wire         beat_tx;
  wire         tr_block_done;
  wire         tr_block_tx;
  wire         col_tx_done;
  wire [8:0]   col_free_ring;
  wire         tx_valid;
  wire [7:0]   tx_base;
  wire         tx_closed;
  wire [11:0]  tx_count;
  wire [11:0]  tx_written;
  wire         row_busy;
  wire         tr_busy;
  wire         col_busy;
  wire         line_busy;

  bf_beat_in u_beat_in (
    .clk             (clk_core),
    .rst             (rst_row),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_ready        (in_ready),
    .cfg_run         (cfg_run),
    .cfg_burst_len   (cfg_burst_len),
    .cfg_depth       (cfg_depth),
    .gen_setup_ready (gen_setup_ready),
    .gen_row_hold    (gen_row_hold),
    .row_beat        (row_beat),
    .row_beat_start  (row_beat_start),
    .row_beat_row    (row_beat_row),
    .row_beat_time   (row_beat_time),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_burst_end  (beat_burst_end),
    .beat_ring       (beat_ring),
    .beat_block_end  (beat_block_end),
    .beat_tx         (beat_tx),
    .tr_block_done   (tr_block_done),
    .tr_block_tx     (tr_block_tx),
    .col_tx_done     (col_tx_done),
    .col_free_ring   (col_free_ring),
    .tx_valid        (tx_valid),
    .tx_base         (tx_base),
    .tx_closed       (tx_closed),
    .tx_count        (tx_count),
    .tx_written      (tx_written),
    .row_busy        (row_busy),
    .tr_busy         (tr_busy),
    .col_busy        (col_busy),
    .line_busy       (line_busy),
    .dp_busy         (dp_busy),
    .flag_early_end  (flag_early_end),
    .flag_orphan     (flag_orphan),
    .flag_empty      (flag_empty)
  );

  // carry file and row pass
  wire [3:0]   carry_rd_row;
  wire [575:0] carry_rd_data;
  wire         carry_wr_en;
  wire [3:0]   carry_wr_row;
  wire [575:0] carry_wr_data;
  wire         pb_valid;
  wire [31:0]  pb_data;
  wire [3:0]   pb_row;
  wire [7:0]   pb_ring;
  wire         pb_block_end;
  wire         pb_tx;

  bf_carry_file u_carry_file (
    .clk     (clk_core),
    .rst     (rst_row),
    .scan_en (scan_en),
    .clear   (row_beat_start),
    .rd_row  (carry_rd_row),
    .rd_data (carry_rd_data),
    .wr_en   (carry_wr_en),
    .wr_row  (carry_wr_row),
    .wr_data (carry_wr_data)
  );

  bf_row_pass u_row_pass (
    .clk            (clk_core),
    .rst            (rst_row),
    .scan_en        (scan_en),
    .beat_valid     (row_beat),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_burst_end (beat_burst_end),
    .beat_row       (row_beat_row),
    .beat_ring      (beat_ring),
    .beat_block_end (beat_block_end),
    .beat_tx        (beat_tx),
    .row_q          (row_q),
    .row_step       (row_step),
    .row_w          (row_w),
    .carry_rd_row   (carry_rd_row),
    .carry_rd_data  (carry_rd_data),
    .carry_wr_en    (carry_wr_en),
    .carry_wr_row   (carry_wr_row),
    .carry_wr_data  (carry_wr_data),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_row         (pb_row),
    .pb_ring        (pb_ring),
    .pb_block_end   (pb_block_end),
    .pb_tx          (pb_tx),
    .row_busy       (row_busy)
  );

  // transpose buffer
  wire                 rd_req;
  wire                 rd_req_next;
  wire [2:0]           rd_bank;
  wire [2:0]           rd_bank_next;
  wire [LANES*8-1:0]   rd_addr;
  wire [LANES-1:0]     rd_half;
  wire [LANES-1:0]     rd_zero;
  wire [LANES-1:0]     rd_zero_next;
  wire                 rd_take;
  wire                 rd_valid;
  wire [LANES*32-1:0]  rd_data;

  bf_transpose #(
    .LANES (LANES)
  ) u_transpose (
    .clk           (clk_core),
    .rst           (rst_tr),
    .scan_en       (scan_en),
    .pb_valid      (pb_valid),
    .pb_data       (pb_data),
    .pb_row        (pb_row),
    .pb_ring       (pb_ring),
    .pb_block_end  (pb_block_end),
    .pb_tx         (pb_tx),
    .tr_block_done (tr_block_done),
    .tr_block_tx   (tr_block_tx),
    .rd_req        (rd_req),
    .rd_req_next   (rd_req_next),
    .rd_bank       (rd_bank),
    .rd_bank_next  (rd_bank_next),
    .rd_addr       (rd_addr),
    .rd_half       (rd_half),
    .rd_zero       (rd_zero),
    .rd_zero_next  (rd_zero_next),
    .rd_take       (rd_take),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .tr_busy       (tr_busy)
  );

  // column pass and line output
  wire                 line_room;
  wire                 line_valid;
  wire [LINES*16-1:0]  line_data;
  wire                 line_last;

  bf_col_pass #(
    .LINES (LINES)
  ) u_col_pass (
    .clk           (clk_core),
    .rst           (rst_col),
    .scan_en       (scan_en),
    .tx_valid      (tx_valid),
    .tx_base       (tx_base),
    .tx_closed     (tx_closed),
    .tx_count      (tx_count),
    .tx_written    (tx_written),
    .col_tx_done   (col_tx_done),
    .col_free_ring (col_free_ring),
    .col_tx_start  (col_tx_start),
    .col_time_req  (col_time_req),
    .col_time      (col_time),
    .col_time_ack  (col_time_ack),
    .col_d         (col_d),
    .col_w         (col_w),
    .rd_req        (rd_req),
    .rd_req_next   (rd_req_next),
    .rd_bank       (rd_bank),
    .rd_bank_next  (rd_bank_next),
    .rd_addr       (rd_addr),
    .rd_half       (rd_half),
    .rd_zero       (rd_zero),
    .rd_zero_next  (rd_zero_next),
    .rd_take       (rd_take),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .line_room     (line_room),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_last     (line_last),
    .col_busy      (col_busy)
  );

  bf_line_out #(
    .LINES (LINES)
  ) u_line_out (
    .clk        (clk_core),
    .rst        (rst_col),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_last  (line_last),
    .line_room  (line_room),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .line_busy  (line_busy),
    .tx_done    (tx_done)
  );

endmodule
