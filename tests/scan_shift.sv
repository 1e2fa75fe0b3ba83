`timescale 1ns/1ps

module scan_shift;
  localparam int CHAINS = 16;
  localparam int PATTERN = 128;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [191:0] in_data = '0;
  logic [63:0] out_data;
  logic [31:0] ctrl_rdata;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic ctrl_ack;
  logic ctrl_err;

  // both clocks run at the shift period, in phase
  always #5 clk = ~clk;

  yucca_bf dut (
    .clk_core(clk), .rst_core_n(1'b1), .clk_ctrl(clk), .rst_ctrl_n(1'b1),
    .in_data(in_data), .in_valid(1'b0), .in_start(1'b0), .in_ready(in_ready),
    .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(1'b0),
    .ctrl_req(1'b0), .ctrl_we(1'b0), .ctrl_addr(12'd0), .ctrl_wdata(32'd0),
    .ctrl_ack(ctrl_ack), .ctrl_err(ctrl_err), .ctrl_rdata(ctrl_rdata),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  int length [CHAINS];
  int inverted [CHAINS];
  logic pattern [CHAINS][PATTERN];
  logic observed [CHAINS][MAX_LENGTH + PATTERN + 1];
  int longest = 0;
  int seed = 1;
  int failed_chains = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d= given", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
      // each stage stores the complement of its scan input, so without a stated parity a chain
      // inverts when its length is odd
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = length[chain] % 2;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
    end

    // drive after each falling edge, sample what the previous rising edge shifted out
    for (int cycle = 0; cycle <= longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first_error = -1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        logic expected;
        logic seen;
        expected = pattern[chain][bit_index] ^ (inverted[chain] != 0);
        seen = observed[chain][bit_index + length[chain]];
        if (seen !== expected) begin
          errors++;
          if (first_error < 0)
            first_error = bit_index;
        end
      end
      if (errors == 0) begin
        $display("chain %2d: %0d flip-flops, %0d bits flushed", chain, length[chain], PATTERN);
      end else begin
        failed_chains++;
        $display("chain %2d: %0d flip-flops, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], errors, PATTERN, first_error);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    end
    $finish;
  end
endmodule
