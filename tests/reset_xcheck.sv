`timescale 1ns/1ps

module reset_xcheck;
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic ctrl_ack;
  logic ctrl_err;
  logic [63:0] out_data;
  logic [31:0] ctrl_rdata;
  logic [15:0] scan_out;

  always #0.4705 clk_core = ~clk_core;
  always #5 clk_ctrl = ~clk_ctrl;

  // inputs idle and known, out_ready low so that a full line FIFO would hold its state
  yucca_bf dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ctrl(clk_ctrl), .rst_ctrl_n(rst_ctrl_n),
    .in_data(192'd0), .in_valid(1'b0), .in_start(1'b0), .in_ready(in_ready),
    .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(1'b0),
    .ctrl_req(1'b0), .ctrl_we(1'b0), .ctrl_addr(12'd0), .ctrl_wdata(32'd0),
    .ctrl_ack(ctrl_ack), .ctrl_err(ctrl_err), .ctrl_rdata(ctrl_rdata),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));

  bit check_ctrl = 1'b0;
  bit check_core = 1'b0;
  int ctrl_checks = 0;
  int core_checks = 0;
  int unknown = 0;
  string phase = "power-up";

  always @(negedge clk_ctrl)
    if (check_ctrl) begin
      ctrl_checks++;
      if ($isunknown({ctrl_ack, ctrl_err})) begin
        unknown++;
        if (unknown <= 10)
          $display("%t %s: ctrl_ack %b ctrl_err %b", $realtime, phase, ctrl_ack, ctrl_err);
      end
    end

  always @(negedge clk_core)
    if (check_core) begin
      core_checks++;
      if ($isunknown({in_ready, out_valid, out_last})) begin
        unknown++;
        if (unknown <= 10)
          $display("%t %s: in_ready %b out_valid %b out_last %b", $realtime, phase, in_ready, out_valid, out_last);
      end
    end

  // both resets from power-up, then each alone; resets change between clock edges, and a
  // synchronizer takes two to three edges, the retiming and output registers a few more
  initial begin
    phase = "both resets from power-up";
    repeat (5) @(negedge clk_ctrl);
    check_ctrl = 1'b1;
    check_core = 1'b1;
    repeat (3) @(negedge clk_ctrl);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    phase = "after both resets";
    repeat (16) @(negedge clk_ctrl);

    @(negedge clk_core);
    phase = "core reset alone";
    rst_core_n = 1'b0;
    repeat (64) @(negedge clk_core);
    rst_core_n = 1'b1;
    phase = "after core reset";
    repeat (256) @(negedge clk_core);

    @(negedge clk_ctrl);
    phase = "control reset alone";
    rst_ctrl_n = 1'b0;
    repeat (8) @(negedge clk_ctrl);
    rst_ctrl_n = 1'b1;
    phase = "after control reset";
    repeat (16) @(negedge clk_ctrl);

    if (unknown == 0 && ctrl_checks > 0 && core_checks > 0) begin
      $display("RESET XCHECK PASS: %0d control and %0d core samples known", ctrl_checks, core_checks);
    end else begin
      $error("RESET XCHECK FAIL: %0d unknown samples of %0d", unknown, ctrl_checks + core_checks);
    end
    $finish;
  end
endmodule
