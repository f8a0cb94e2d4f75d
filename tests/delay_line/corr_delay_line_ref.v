module corr_delay_line_ref (
    input  wire         clk,
    input  wire [15:0]  sample,
    output wire [247:0] taps_i,
    output wire [247:0] taps_q
);

    reg [1935:0] stages;

    always @(posedge clk) begin
        stages <= {stages[1919:0], sample};
    end

    // chip k meets stage 120 - 4k
    genvar k;
    generate
        for (k = 0; k < 31; k = k + 1) begin : tap
            assign taps_i[8*k+7:8*k] = stages[16*(120-4*k)+7:16*(120-4*k)];
            assign taps_q[8*k+7:8*k] = stages[16*(120-4*k)+15:16*(120-4*k)+8];
        end
    endgenerate

endmodule
