module bf_carry_file (
  input          clk,
  input          rst,
  input          scan_en,

  input          clear,
  input  [3:0]   rd_row,
  output [575:0] rd_data,

  input          wr_en,
  input  [3:0]   wr_row,
  input  [575:0] wr_data
);

  reg  [15:0]      valid;
  wire [16*576-1:0] rows;

  genvar r;

  // one clock gate per row
  generate
    for (r = 0; r < 16; r = r + 1) begin : u_row
      reg  [575:0] data;
      wire         row_clk;

      bf_clock_gate u_gate (
        .clk       (clk),
        .enable    (rst | (wr_en & (wr_row == r))),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        data <= wr_data;
      end

      assign rows[r*576 +: 576] = data;
    end
  endgenerate

  // a clear at in_start wins over a write in the same cycle, because that write
  // belongs to the transmit that ends
  always @(posedge clk) begin
    if (rst | clear) begin
      valid <= 16'd0;
    end else if (wr_en) begin
      valid[wr_row] <= 1'b1;
    end
  end

  assign rd_data = valid[rd_row] ? rows[rd_row*576 +: 576] : 576'd0;

endmodule
