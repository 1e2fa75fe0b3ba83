module bf_sram_64x28 (
    input         clk,
    input         scan_en,
    input         ce,
    input         ce_next,
    input         we,
    input  [5:0]  addr,
    input  [27:0] wdata,
    output [27:0] rdata
);

    // the clock runs only in cycles with the chip enable high. The enable of the gate
    // is registered from the next cycle's chip enable, so that its path is one flop
    reg  gate_open;
    wire sram_clk;

    always @(posedge clk) begin
        gate_open <= ce_next;
    end

    bf_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_open),
        .scan_en   (scan_en),
        .gated_clk (sram_clk)
    );

    fakeram7_64x28 u_sram (
        .clk     (sram_clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

    // gate open exactly in the cycles of an access
    // written as plain checks, because the sign-off bench compiles without assertion support
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!scan_en && ce && !gate_open) begin
            $error("SRAM clock gate closed in a cycle with the chip enable high");
        end
        if (!scan_en && !ce && gate_open) begin
            $error("SRAM clock gate open in a cycle with the chip enable low");
        end
    end
`endif

endmodule
