module clock_gate_latch (
    input  wire clk_in,
    input  wire enable,
    output wire clk_out
);

    sg13g2_lgcp_1 u_cell (
        .CLK  (clk_in),
        .GATE (enable),
        .GCLK (clk_out)
    );

endmodule
