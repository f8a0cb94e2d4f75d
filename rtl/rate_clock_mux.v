module rate_clock_mux (
    input  wire clk_fs,
    input  wire clk_fs2,
    input  wire rst_n,
    input  wire select,
    output wire clk_out
);

    reg  fs_stage1;
    reg  fs_stage2;
    reg  fs2_stage1;
    reg  fs2_stage2;
    wire fs_gated;
    wire fs2_gated;
    wire merged;

    wire fs_want;
    wire fs2_want;

    // No enable flop resets, and rst_n is not read. The joint reset clears the select, and each side then
    // closes through its own stages, so every enable changes only at a falling edge of its own clock.

    // wants
    assign fs_want  = !select && !fs2_stage1 && !fs2_stage2;
    assign fs2_want = select && !fs_stage1 && !fs_stage2;

    // The second stage takes the majority of the first stage, itself and the want. Each side's pair then
    // changes one bit at an edge (00, 10, 11, 01), so the other side never sees it pass through 00 between
    // two busy values, and a start that meets the other side's first stage goes back from 10 to 00.

    // full-rate enable
    always @(negedge clk_fs) begin
        fs_stage1 <= fs_want;
        fs_stage2 <= (fs_stage1 && fs_stage2) || (fs_stage1 && fs_want) || (fs_stage2 && fs_want);
    end

    // narrow-rate enable
    always @(negedge clk_fs2) begin
        fs2_stage1 <= fs2_want;
        fs2_stage2 <= (fs2_stage1 && fs2_stage2) || (fs2_stage1 && fs2_want) || (fs2_stage2 && fs2_want);
    end

    // gates and merge
    clock_gate_latch u_gate_fs (
        .clk_in  (clk_fs),
        .enable  (fs_stage2),
        .clk_out (fs_gated)
    );

    clock_gate_latch u_gate_fs2 (
        .clk_in  (clk_fs2),
        .enable  (fs2_stage2),
        .clk_out (fs2_gated)
    );

    // clk_fs takes the or's A pin, whose fall and rise delays match best
    clock_or2 u_or (
        .clk_a   (fs_gated),
        .clk_b   (fs2_gated),
        .clk_out (merged)
    );

    clock_buffer u_out_buf (
        .clk_in  (merged),
        .clk_out (clk_out)
    );

endmodule
