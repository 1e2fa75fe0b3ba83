module bf_transpose #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst,
  input                  scan_en,

  input                  pb_valid,
  input  [31:0]          pb_data,
  input  [3:0]           pb_row,
  input  [7:0]           pb_ring,
  input                  pb_block_end,
  input                  pb_tx,

  output                 tr_block_done,
  output                 tr_block_tx,

  input                  rd_req,
  input                  rd_req_next,
  input  [2:0]           rd_bank,
  input  [2:0]           rd_bank_next,
  input  [LANES*8-1:0]   rd_addr,
  input  [LANES-1:0]     rd_half,
  input  [LANES-1:0]     rd_zero,
  input  [LANES-1:0]     rd_zero_next,
  output                 rd_take,
  output                 rd_valid,
  output [LANES*32-1:0]  rd_data,

  output                 tr_busy
);

  // slot 0 writes, slots 1 to 3 read
  reg [1:0] slot;

  always @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  wire write_slot = slot == 2'd0;

  // pair register
  reg        pair_valid;
  reg        pair_issued;
  reg        pair_waited;
  reg [31:0] pair_data;
  reg [3:0]  pair_row;
  reg [6:0]  pair_addr;

  // write register
  reg        word_valid;
  reg        word_half;
  reg        word_block_end;
  reg        word_tx;
  reg [63:0] word_data;
  reg [3:0]  word_row;
  reg [6:0]  word_addr;

  wire pb_even    = pb_valid & ~pb_ring[0];
  wire pb_odd     = pb_valid & pb_ring[0];
  wire word_write = word_valid & write_slot;
  wire half_held  = word_valid & word_half & ~write_slot;

  // an even beat that has waited two cycles is written alone, or it could miss
  // the 16-cycle bound. Its partner replaces the half word if that is not yet
  // written, and is written as a whole word otherwise
  wire timeout = pair_valid & ~pair_issued & pair_waited & ~pb_valid;
  wire merge   = pb_odd & pair_issued & half_held;
  wire whole   = pb_odd & ~merge;

  // a new transmit can leave an even beat without partner; its word lies
  // beyond the end of the old transmit and is dropped
  wire drop = pb_even & pair_valid & half_held;

  always @(posedge clk) begin
    if (rst) begin
      pair_valid  <= 1'b0;
      pair_issued <= 1'b0;
      pair_waited <= 1'b0;
    end else if (pb_even) begin
      pair_valid  <= 1'b1;
      pair_issued <= 1'b0;
      pair_waited <= 1'b0;
    end else if (pb_odd) begin
      pair_valid <= 1'b0;
    end else begin
      pair_waited <= 1'b1;
      if (timeout) begin
        pair_issued <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pb_even) begin
      pair_data <= pb_data;
      pair_row  <= pb_row;
      pair_addr <= pb_ring[7:1];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (whole | timeout | merge) begin
      word_valid <= 1'b1;
    end else if (drop | word_write) begin
      word_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (whole | timeout) begin
      word_data[31:0] <= pair_data;
      word_row        <= pair_row;
      word_addr       <= pair_addr;
    end
    if (whole | merge) begin
      word_data[63:32] <= pb_data;
    end
    if (whole | timeout | merge) begin
      word_half      <= timeout;
      word_block_end <= pb_block_end & ~timeout;
      word_tx        <= pb_tx;
    end
  end

  assign tr_block_done = word_write & word_block_end;
  assign tr_block_tx   = word_tx;
  assign tr_busy       = pair_valid | word_valid;

  // lane e reads bank (k / 2 + e) mod 8 at read slot k
  assign rd_take = rd_req & ~write_slot;

  wire [8*64-1:0] bank_rdata;
  reg  [63:0]     lane_addr_all;
  reg  [7:0]      lane_zero_all;
  reg  [7:0]      lane_zero_next_all;
  integer         i;

  // lanes beyond LANES never read
  always @(*) begin
    lane_addr_all      = 64'd0;
    lane_zero_all      = 8'hff;
    lane_zero_next_all = 8'hff;
    for (i = 0; i < LANES; i = i + 1) begin
      lane_addr_all[i*8 +: 8] = rd_addr[i*8 +: 8];
      lane_zero_all[i]        = rd_zero[i];
      lane_zero_next_all[i]   = rd_zero_next[i];
    end
  end

  // chip enables of the next cycle, for the SRAM clock gates
  wire [1:0] slot_next       = rst ? 2'd0 : slot + 2'd1;
  wire       write_slot_next = slot_next == 2'd0;
  wire       word_valid_next = ~rst & ((whole | timeout | merge) | (word_valid & ~(drop | word_write)));
  wire [3:0] word_row_next   = (whole | timeout) ? pair_row : word_row;
  wire       rd_take_next    = rd_req_next & ~write_slot_next;

  genvar b;
  genvar e;

  generate
    for (b = 0; b < 8; b = b + 1) begin : u_tr_bank
      localparam [2:0] BANK = b;

      wire [2:0] lane      = BANK - rd_bank;
      wire [7:0] lane_addr = lane_addr_all[lane*8 +: 8];
      wire       read_ce   = rd_take & ~lane_zero_all[lane];
      wire       write_ce  = word_write & (word_row[3:1] == BANK);

      wire [2:0] lane_next     = BANK - rd_bank_next;
      wire       read_ce_next  = rd_take_next & ~lane_zero_next_all[lane_next];
      wire       write_ce_next = word_valid_next & (word_row_next[3:1] == BANK);

      bf_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (write_slot ? write_ce : read_ce),
        .ce_next (write_slot_next ? write_ce_next : read_ce_next),
        .we      (write_slot),
        .addr    (write_slot ? {word_row[0], word_addr} : lane_addr),
        .wdata   (word_data),
        .rdata   (bank_rdata[b*64 +: 64])
      );
    end
  endgenerate

  // registered bank and half select
  reg             select_valid;
  reg [2:0]       select_bank;
  reg [LANES-1:0] select_half;
  reg [LANES-1:0] select_zero;
  reg             out_valid;

  always @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      select_valid <= rd_take;
      out_valid    <= select_valid;
    end
    select_bank <= rd_bank;
    select_half <= rd_half;
    select_zero <= rd_zero;
  end

  generate
    for (e = 0; e < LANES; e = e + 1) begin : u_lane
      localparam [2:0] OFFSET = e;

      wire [2:0]  bank  = select_bank + OFFSET;
      wire [63:0] word  = bank_rdata[bank*64 +: 64];
      reg  [31:0] data;

      always @(posedge clk) begin
        data <= select_zero[e] ? 32'd0 : (select_half[e] ? word[63:32] : word[31:0]);
      end

      assign rd_data[e*32 +: 32] = data;
    end
  endgenerate

  assign rd_valid = out_valid;

  // plain checks, because the sign-off bench is compiled without assertion support
`ifndef SYNTHESIS
  // the row pass delivers a beat ten cycles after its acceptance, which leaves
  // six cycles of the bound to reach the bank. An even beat followed by an even
  // beat is the dropped one above
  wire [43:0] beat_record  = {pb_ring[0], pb_row, pb_ring[7:1], pb_data};
  wire [75:0] write_record = {word_write, word_row, word_addr, word_data};

  function written;
    input [43:0] beat;
    input [75:0] write;
    begin
      written = write[75] && (write[74:64] == beat[42:32]) && ((beat[43] ? write[63:32] : write[31:0]) == beat[31:0]);
    end
  endfunction

  // history, index k holds the value of k cycles ago
  reg [6:1]  rst_past;
  reg [6:1]  valid_past;
  reg [4:1]  even_past;
  reg [43:0] beat_past [1:6];
  reg [75:0] write_past [1:5];
  integer    age;

  always @(posedge clk) begin
    rst_past   <= {rst_past[5:1], rst};
    valid_past <= {valid_past[5:1], pb_valid};
    even_past  <= {even_past[3:1], pb_even};
    for (age = 6; age > 1; age = age - 1) begin
      beat_past[age] <= beat_past[age-1];
    end
    beat_past[1] <= beat_record;
    for (age = 5; age > 1; age = age - 1) begin
      write_past[age] <= write_past[age-1];
    end
    write_past[1] <= write_record;
  end

  // unknown values fail both checks
  always @(posedge clk) begin
    if (!rst && rst_past == 6'd0) begin
      if ((!valid_past[6]
          || (!beat_past[6][43] && (valid_past[4] ? even_past[4] : valid_past[3] ? even_past[3] : valid_past[2] ? even_past[2] : valid_past[1] ? even_past[1] : pb_even))
          || written(beat_past[6], write_record)
          || written(beat_past[6], write_past[1])
          || written(beat_past[6], write_past[2])
          || written(beat_past[6], write_past[3])
          || written(beat_past[6], write_past[4])
          || written(beat_past[6], write_past[5])) !== 1'b1) begin
        $error("transpose write later than the 16-cycle bound");
      end
    end
  end

  // the write register is never loaded while it holds a word
  always @(posedge clk) begin
    if (!rst) begin
      if (((whole | timeout) && word_valid && !write_slot && !drop) !== 1'b0) begin
        $error("transpose write register loaded while full");
      end
    end
  end
`endif

endmodule
