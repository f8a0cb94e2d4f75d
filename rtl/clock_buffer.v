module clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    wire clk_inverted;

    // a nand and an inverter in place of a plain buffer, because their rise and fall delays cancel those of the
    // clock gate and the or on the clk_fs path to within 4 ps at every corner, as the 4.006 ns half period of
    // clk_fs needs (Liberty tables, 1 to 15 fF of load, no wire)
    sg13g2_nand2_2 u_nand (
        .A (clk_in),
        .B (1'b1),
        .Y (clk_inverted)
    );

    sg13g2_inv_2 u_inv (
        .A (clk_inverted),
        .Y (clk_out)
    );

endmodule
