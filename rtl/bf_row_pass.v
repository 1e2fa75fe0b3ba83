module bf_row_pass (
  input          clk,
  input          rst,
  input          scan_en,

  input          beat_valid,
  input  [191:0] beat_data,
  input          beat_first,
  input          beat_burst_end,
  input  [3:0]   beat_row,
  input  [7:0]   beat_ring,
  input          beat_block_end,
  input          beat_tx,

  input  [95:0]  row_q,
  input  [15:0]  row_step,
  input  [127:0] row_w,

  output [3:0]   carry_rd_row,
  input  [575:0] carry_rd_data,
  output         carry_wr_en,
  output [3:0]   carry_wr_row,
  output [575:0] carry_wr_data,

  output         pb_valid,
  output [31:0]  pb_data,
  output [3:0]   pb_row,
  output [7:0]   pb_ring,
  output         pb_block_end,
  output         pb_tx,

  output         row_busy
);

  // tags of the capture stage
  reg       stage_valid;
  reg       stage_first;
  reg       stage_burst_end;
  reg [3:0] stage_row;
  reg [7:0] stage_ring;
  reg       stage_block_end;
  reg       stage_tx;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
    stage_first     <= beat_first;
    stage_burst_end <= beat_burst_end;
    stage_row       <= beat_row;
    stage_ring      <= beat_ring;
    stage_block_end <= beat_block_end;
    stage_tx        <= beat_tx;
  end

  assign carry_rd_row = stage_row;

  // sample history x0, x1, x2
  reg  [191:0] x0;
  reg  [191:0] x1;
  reg  [191:0] x2;
  wire [191:0] next_x1;
  wire [191:0] next_x2;
  wire         history_clk;

  genvar c;

  // on a coarse step the beat repeats the raw sample before, so that channel keeps x1 and x2
  generate
    for (c = 0; c < 16; c = c + 1) begin : u_history
      wire [11:0] before_x0 = stage_first ? carry_rd_data[c*12 +: 12] : x0[c*12 +: 12];
      wire [11:0] before_x1 = stage_first ? carry_rd_data[192 + c*12 +: 12] : x1[c*12 +: 12];
      wire [11:0] before_x2 = stage_first ? carry_rd_data[384 + c*12 +: 12] : x2[c*12 +: 12];

      assign next_x1[c*12 +: 12] = row_step[c] ? before_x1 : before_x0;
      assign next_x2[c*12 +: 12] = row_step[c] ? before_x2 : before_x1;
    end
  endgenerate

  bf_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (rst | stage_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always @(posedge history_clk) begin
    x0 <= beat_data;
    x1 <= next_x1;
    x2 <= next_x2;
  end

  reg       hist_valid;
  reg       hist_burst_end;
  reg [3:0] hist_row;
  reg [7:0] hist_ring;
  reg       hist_block_end;
  reg       hist_tx;

  always @(posedge clk) begin
    if (rst) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= stage_valid;
    end
    hist_burst_end <= stage_burst_end;
    hist_row       <= stage_row;
    hist_ring      <= stage_ring;
    hist_block_end <= stage_block_end;
    hist_tx        <= stage_tx;
  end

  // carry write
  assign carry_wr_en   = hist_valid & hist_burst_end;
  assign carry_wr_row  = hist_row;
  assign carry_wr_data = {x2, x1, x0};

  // tags of beam 1
  reg [6:0]  tag_valid;
  reg [3:0]  tag_row [0:6];
  reg [7:0]  tag_ring [0:6];
  reg [6:0]  tag_block_end;
  reg [6:0]  tag_tx;
  integer    k;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= 7'd0;
    end else begin
      tag_valid <= {tag_valid[5:0], hist_valid};
    end
    tag_block_end <= {tag_block_end[5:0], hist_block_end};
    tag_tx        <= {tag_tx[5:0], hist_tx};
    tag_row[0]    <= hist_row;
    tag_ring[0]   <= hist_ring;
    for (k = 1; k < 7; k = k + 1) begin
      tag_row[k]  <= tag_row[k-1];
      tag_ring[k] <= tag_ring[k-1];
    end
  end

  // the generator holds row_q for two cycles, beam 0 is interpolated in the
  // first and beam 1 in the second
  wire        beam_1 = tag_valid[0];
  wire [47:0] q_beam = beam_1 ? row_q[95:48] : row_q[47:0];

  // weights for both beams
  reg  [127:0] weight;
  wire         weight_clk;

  bf_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (rst | hist_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always @(posedge weight_clk) begin
    weight <= row_w;
  end

  // interpolation and weight
  wire [16*22-1:0] product;

  generate
    for (c = 0; c < 16; c = c + 1) begin : u_chan
      wire signed [11:0] s0 = x0[c*12 +: 12];
      wire signed [11:0] s1 = x1[c*12 +: 12];
      wire signed [11:0] s2 = x2[c*12 +: 12];
      wire        [2:0]  q  = q_beam[c*3 +: 3];

      // i = (4 - r) * near + r * far, with r = q mod 4, as a sum of three terms
      wire signed [13:0] near = q[2] ? {{2{s1[11]}}, s1} : {{2{s0[11]}}, s0};
      wire signed [13:0] far  = q[2] ? {{2{s2[11]}}, s2} : {{2{s1[11]}}, s1};
      wire signed [13:0] term_a;
      wire signed [13:0] term_b;
      wire signed [13:0] term_c;

      assign term_a = (q[1:0] == 2'd0) ? (near <<< 2) : (q[1:0] == 2'd3) ? (far <<< 1) : (near <<< 1);
      assign term_b = (q[1:0] == 2'd1) ? near : (q[1:0] == 2'd2) ? (far <<< 1) : (q[1:0] == 2'd3) ? far : 14'sd0;
      assign term_c = (q[1:0] == 2'd1) ? far : (q[1:0] == 2'd3) ? near : 14'sd0;

      reg signed [13:0] interp;

      always @(posedge clk) begin
        interp <= term_a + term_b + term_c;
      end

      wire signed [8:0]  gain = {1'b0, weight[c*8 +: 8]};
      reg  signed [21:0] full;

      always @(posedge clk) begin
        full <= interp * gain;
      end

      assign product[c*22 +: 22] = full;
    end
  endgenerate

  // 16-input sum, with the rounding constant of round10 in the last stage
  reg [22:0] sum_2 [0:7];
  reg [23:0] sum_4 [0:3];
  reg [24:0] sum_8 [0:1];
  reg [15:0] sum_all;
  integer    j;

  // |sum| <= 16 * 255 * 8192, so the rounded value always fits 16 bits and
  // sat16 never clamps
  /* verilator lint_off UNUSEDSIGNAL */
  wire [25:0] total = {sum_8[0][24], sum_8[0]} + {sum_8[1][24], sum_8[1]} + 26'd512;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    for (j = 0; j < 8; j = j + 1) begin
      sum_2[j] <= {product[(2*j)*22 + 21], product[(2*j)*22 +: 22]} + {product[(2*j+1)*22 + 21], product[(2*j+1)*22 +: 22]};
    end
    for (j = 0; j < 4; j = j + 1) begin
      sum_4[j] <= {sum_2[2*j][22], sum_2[2*j]} + {sum_2[2*j+1][22], sum_2[2*j+1]};
    end
    for (j = 0; j < 2; j = j + 1) begin
      sum_8[j] <= {sum_4[2*j][23], sum_4[2*j]} + {sum_4[2*j+1][23], sum_4[2*j+1]};
    end
    sum_all <= total[25:10];
  end

  reg [15:0] beam_0;

  always @(posedge clk) begin
    beam_0 <= sum_all;
  end

  assign pb_valid     = tag_valid[6];
  assign pb_data      = {sum_all, beam_0};
  assign pb_row       = tag_row[6];
  assign pb_ring      = tag_ring[6];
  assign pb_block_end = tag_block_end[6];
  assign pb_tx        = tag_tx[6];

  assign row_busy = stage_valid | hist_valid | (tag_valid != 7'd0);

endmodule
