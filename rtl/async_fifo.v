module async_fifo (
    input  wire        scan_en,
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_en,
    input  wire [31:0] wr_data,
    output wire        full,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_en,
    output wire [31:0] rd_data,
    output wire        empty
);

    reg  [4:0]   wr_binary;
    reg  [4:0]   wr_gray;
    reg  [4:0]   rd_binary;
    reg  [4:0]   rd_gray;
    wire [4:0]   wr_binary_next;
    wire [4:0]   rd_binary_next;
    wire [4:0]   rd_gray_at_wr;
    reg  [4:0]   rd_gray_stage3;
    reg  [4:0]   wr_gray_stage3;
    wire [4:0]   wr_gray_at_rd;
    wire         push;
    wire         pop;
    wire [511:0] words;

    // A side may move or clear its pointer up to two edges of the other side's clock before that side takes
    // the same reset, so each pointer passes a third stage and reaches the other side's compare only after
    // that side is in reset too. This is the read pointer's.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_stage3 <= 5'd0;
        end else begin
            rd_gray_stage3 <= rd_gray_at_wr;
        end
    end

    // write pointer
    assign full = wr_gray == {~rd_gray_stage3[4:3], rd_gray_stage3[2:0]};
    // no write while the write side is in reset, however late the writer's own clear arrives
    assign push = wr_en && !full && wr_rst_n;
    assign wr_binary_next = wr_binary + 5'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
        end else if (push) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[4:1]};
        end
    end

    // storage, one gated word each
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_word
            localparam [3:0] INDEX = i;
            wire       word_clk;
            reg [31:0] word;

            clock_gate u_gate (
                .clk_in      (wr_clk),
                .enable      (push && wr_binary[3:0] == INDEX),
                .test_enable (scan_en),
                .clk_out     (word_clk)
            );

            always @(posedge word_clk) begin
                word <= wr_data;
            end

            assign words[32*i+31:32*i] = word;
        end
    endgenerate

    // write pointer's third stage
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_stage3 <= 5'd0;
        end else begin
            wr_gray_stage3 <= wr_gray_at_rd;
        end
    end

    // read pointer
    assign empty = rd_gray == wr_gray_stage3;
    assign pop = rd_en && !empty;
    assign rd_binary_next = rd_binary + 5'd1;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else if (pop) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[4:1]};
        end
    end

    assign rd_data = words[{rd_binary[3:0], 5'd0} +: 32];

    // pointer synchronizers
    generate
        for (i = 0; i < 5; i = i + 1) begin : gen_sync
            sync_bit u_rd_to_wr (
                .clk      (wr_clk),
                .rst_n    (wr_rst_n),
                .data_in  (rd_gray[i]),
                .data_out (rd_gray_at_wr[i])
            );

            sync_bit u_wr_to_rd (
                .clk      (rd_clk),
                .rst_n    (rd_rst_n),
                .data_in  (wr_gray[i]),
                .data_out (wr_gray_at_rd[i])
            );
        end
    endgenerate

endmodule
