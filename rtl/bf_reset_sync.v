module bf_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_out
);

    // plain flops, so the reset is asserted and released on clock edges only
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~rst_n_in;
        stage2 <= stage1;
    end

    assign rst_out = stage2;

endmodule
