module sample_buffer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [8:0]  wr_index,
    input  wire [63:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_index,
    output wire [63:0] rd_data
);

    wire write_low = wr_en & ~wr_index[8];
    wire write_high = wr_en & wr_index[8];
    wire read_low = rd_en & ~rd_index[8];
    wire read_high = rd_en & rd_index[8];

    wire [63:0] data_low;
    wire [63:0] data_high;

    // bank 0, words 0 to 255
    sram_2p_256x32 u_bank0_lower (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_low),
        .wr_addr (wr_index[7:0]),
        .wr_data (wr_data[31:0]),
        .rd_en   (read_low),
        .rd_addr (rd_index[7:0]),
        .rd_data (data_low[31:0])
    );

    sram_2p_256x32 u_bank0_upper (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_low),
        .wr_addr (wr_index[7:0]),
        .wr_data (wr_data[63:32]),
        .rd_en   (read_low),
        .rd_addr (rd_index[7:0]),
        .rd_data (data_low[63:32])
    );

    // bank 1, words 256 to 511
    sram_2p_256x32 u_bank1_lower (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_high),
        .wr_addr (wr_index[7:0]),
        .wr_data (wr_data[31:0]),
        .rd_en   (read_high),
        .rd_addr (rd_index[7:0]),
        .rd_data (data_high[31:0])
    );

    sram_2p_256x32 u_bank1_upper (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_high),
        .wr_addr (wr_index[7:0]),
        .wr_data (wr_data[63:32]),
        .rd_en   (read_high),
        .rd_addr (rd_index[7:0]),
        .rd_data (data_high[63:32])
    );

    // bank of the read, aligned with the wrapper's data register
    reg bank_read;
    reg bank_data;

    always @(posedge clk) begin
        bank_read <= rd_index[8];
        bank_data <= bank_read;
    end

    assign rd_data = bank_data ? data_high : data_low;

endmodule
