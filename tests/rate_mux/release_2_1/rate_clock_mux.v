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

    // only the narrow-rate side resets, because closing a gate never shortens a pulse and opening one could.
    // the full-rate side follows the select, which resets with it, through the usual break-before-make sequence

    // full-rate enable
    always @(negedge clk_fs) begin
        fs_stage1 <= !select && !fs2_stage1 && !fs2_stage2;
        fs_stage2 <= fs_stage1;
    end

    // narrow-rate enable. only the first stage clears at once. the second drives the gate's latch, so it
    // changes only at falling edges of clk_fs2, while the latch is open, and a reset never cuts a pulse
    always @(negedge clk_fs2 or negedge rst_n) begin
        if (!rst_n)
            fs2_stage1 <= 1'b0;
        else
            fs2_stage1 <= select && !fs_stage1 && !fs_stage2;
    end

    always @(negedge clk_fs2)
        fs2_stage2 <= fs2_stage1;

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
