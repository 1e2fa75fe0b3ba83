module bf_rev_tie #(
    parameter [7:0] VALUE = 8'd0
) (
    input        read,
    output [7:0] read_data
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            TIEHIx1_ASAP7_75t_R u_high (
                .H (high)
            );

            TIELOx1_ASAP7_75t_R u_low (
                .L (low)
            );

            // a later revision moves input B to the other tie in metal
            AND2x2_ASAP7_75t_R u_read (
                .A (read),
                .B (VALUE[bit_index] ? high : low),
                .Y (read_data[bit_index])
            );
        end
    endgenerate

endmodule
