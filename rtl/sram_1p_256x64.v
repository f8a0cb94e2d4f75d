module sram_1p_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire        rd_en,
    input  wire [7:0]  addr,
    input  wire [63:0] wr_data,
    output reg  [63:0] rd_data
);

    wire [63:0] read_port;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en | rd_en),
        .A_WEN       (wr_en),
        .A_REN       (rd_en),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_port),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

    // Read data go straight into a flop beside the macro, since the access takes most of the cycle.
    // That flop is clocked only in the cycle after a read: the macro holds its output between
    // accesses, so the register holds the same value either way.
    reg read_done;
    wire read_clk;

    always @(posedge clk) begin
        read_done <= rd_en;
    end

    clock_gate u_read_gate (
        .clk_in      (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .clk_out     (read_clk)
    );

    always @(posedge read_clk) begin
        rd_data <= read_port;
    end

endmodule
