`timescale 1ns/1ps

module rev_change;
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic ctrl_req = 1'b0;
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

  yucca_bf dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ctrl(clk_ctrl), .rst_ctrl_n(rst_ctrl_n),
    .in_data(192'd0), .in_valid(1'b0), .in_start(1'b0), .in_ready(in_ready),
    .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(1'b0),
    .ctrl_req(ctrl_req), .ctrl_we(1'b0), .ctrl_addr(12'h000), .ctrl_wdata(32'd0),
    .ctrl_ack(ctrl_ack), .ctrl_err(ctrl_err), .ctrl_rdata(ctrl_rdata),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));

  logic [31:0] expected_id;
  logic [31:0] id;
  logic id_err;
  int cycles;

  initial begin
    if (!$value$plusargs("expected_id=%h", expected_id))
      $fatal(1, "REV CHANGE FAIL: no +expected_id=HEX");

    // both resets held for eight control cycles, about 85 core cycles
    repeat (8) @(negedge clk_ctrl);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (8) @(negedge clk_ctrl);

    // ID read
    ctrl_req = 1'b1;
    cycles = 0;
    while (ctrl_ack !== 1'b1 && cycles < 16) begin
      @(negedge clk_ctrl);
      cycles++;
    end
    id = ctrl_rdata;
    id_err = ctrl_err;
    ctrl_req = 1'b0;
    repeat (4) @(negedge clk_ctrl);

    $display("ID 0x%08h, expected 0x%08h (ctrl_ack after %0d clk_ctrl cycles, ctrl_err %b)", id, expected_id, cycles, id_err);
    if (cycles >= 16)
      $error("REV CHANGE FAIL: no ctrl_ack within 16 control cycles");
    else if (ctrl_ack !== 1'b0)
      $error("REV CHANGE FAIL: ctrl_ack %b after ctrl_req fell", ctrl_ack);
    else if (id_err !== 1'b0 || id !== expected_id)
      $error("REV CHANGE FAIL: ID 0x%08h, expected 0x%08h", id, expected_id);
    else
      $display("REV CHANGE PASS");
    $finish;
  end
endmodule
