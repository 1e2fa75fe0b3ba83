// TX_COUNT of yucca_bf from any start: two reads with only last line beats taken
// between them differ by the number of those beats, modulo 2^16
module tx_count_wrap;

  // both clocks at one period, clk_core rising on odd steps and clk_ctrl on even ones
  reg clk_core = 1'b0;
  reg clk_ctrl = 1'b1;
  always @($global_clock) begin
    clk_core <= !clk_core;
    clk_ctrl <= !clk_ctrl;
  end

  wire        ready_choice = $anyseq;
  wire [63:0] out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_ready;
  wire        in_ready;
  wire        ctrl_ack;
  wire        ctrl_err;
  wire [31:0] ctrl_rdata;
  wire [15:0] scan_out;
  reg         ctrl_req = 1'b0;

  yucca_bf dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_ctrl   (clk_ctrl),
    .rst_ctrl_n (1'b1),
    .in_data    (192'b0),
    .in_valid   (1'b0),
    .in_start   (1'b0),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .ctrl_req   (ctrl_req),
    .ctrl_we    (1'b0),
    .ctrl_addr  (12'h015),
    .ctrl_wdata (32'b0),
    .ctrl_ack   (ctrl_ack),
    .ctrl_err   (ctrl_err),
    .ctrl_rdata (ctrl_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  // three TX_COUNT reads: the first settles the register port, the next two are compared
  reg [2:0]  idle = 3'd0;
  reg [1:0]  answers = 2'd0;
  reg        dropping = 1'b0;
  reg        window = 1'b0;
  reg [31:0] first = 32'b0;
  reg [31:0] second = 32'b0;
  reg        first_err = 1'b0;
  reg        second_err = 1'b0;

  always @(posedge clk_ctrl) begin
    if (idle != 3'd4) begin
      idle <= idle + 3'd1;
    end else if (!ctrl_req && !dropping && !ctrl_ack && answers != 2'd3) begin
      ctrl_req <= 1'b1;
      if (answers == 2'd2)
        window <= 1'b0;
    end else if (ctrl_req && ctrl_ack) begin
      ctrl_req <= 1'b0;
      dropping <= 1'b1;
      answers <= answers + 2'd1;
      if (answers == 2'd1) begin
        first <= ctrl_rdata;
        first_err <= ctrl_err;
        window <= 1'b1;
      end
      if (answers == 2'd2) begin
        second <= ctrl_rdata;
        second_err <= ctrl_err;
      end
    end else if (dropping && !ctrl_ack) begin
      dropping <= 1'b0;
    end
  end

  // last line beats are taken only between the second answer and the third request
  assign out_ready = ready_choice & window;
  reg [15:0] taken = 16'd0;
  always @(posedge clk_core)
    if (out_valid && out_ready && out_last)
      taken <= taken + 16'd1;

  wire done = answers == 2'd3 && !first_err && !second_err;

  always @($global_clock) begin
    if (done) begin
      assert (second[15:0] == first[15:0] + taken);
      assert (first[31:16] == 16'd0 && second[31:16] == 16'd0);
    end
    cover (done && first[15:0] == 16'hFFFF && taken == 16'd1);
    cover (done && first[15:0] == 16'hFFFF && taken == 16'd2);
  end

endmodule
