module sram_2p_256x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg  [31:0] rd_data
);

    wire [31:0] read_port;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (32'hffffffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h00000000),
        .A_BIST_BM   (32'h00000000),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'h00000000),
        .B_DLY       (1'b1),
        .B_DOUT      (read_port),
        .B_BM        (32'h00000000),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h00000000),
        .B_BIST_BM   (32'h00000000)
    );

    // The macro's 5.3 ns access leaves no room for logic, so the data goes straight into a flop.
    // That flop is clocked only in the cycle after a read: the macro holds its output between
    // reads, so the register holds the same value either way.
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
