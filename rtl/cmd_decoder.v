module cmd_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cross_rst_n,
    input  wire [15:0] cmd_data,
    input  wire        cmd_valid,
    output reg         cmd_ready,
    output wire        reg_write,
    output wire [7:0]  reg_write_addr,
    output wire [14:0] reg_write_data,
    output wire [7:0]  reg_read_addr,
    input  wire [14:0] reg_read_data,
    output wire        read_valid,
    output wire [31:0] read_word,
    input  wire        read_taken,
    output wire        est_start,
    output wire [7:0]  est_addr,
    input  wire        est_busy
);

    localparam [2:0] OP_WRITE = 3'd1;
    localparam [2:0] OP_READ = 3'd2;
    localparam [2:0] OP_EST_READ = 3'd3;
    localparam [3:0] TAG_REGISTER = 4'd5;

    reg        write_pending;
    reg  [7:0] write_addr;
    reg        read_pending;
    reg  [7:0] read_addr;

    // word decode
    wire       accept = cmd_valid && cmd_ready;
    wire       header = accept && cmd_data[15];
    wire       data_word = accept && !cmd_data[15];
    wire [2:0] opcode = cmd_data[14:12];
    wire       read_start = header && opcode == OP_READ;

    assign est_start = header && opcode == OP_EST_READ;
    assign est_addr = cmd_data[7:0];

    // a write waits for its data word, and any header drops it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_addr <= 8'd0;
        end else if (header) begin
            write_pending <= opcode == OP_WRITE;
            write_addr <= cmd_data[7:0];
        end else if (data_word) begin
            write_pending <= 1'b0;
        end
    end

    assign reg_write = data_word && write_pending;
    assign reg_write_addr = write_addr;
    assign reg_write_data = cmd_data[14:0];

    // register read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_addr <= 8'd0;
        end else if (read_start) begin
            read_pending <= 1'b1;
            read_addr <= cmd_data[7:0];
        end else if (read_taken) begin
            read_pending <= 1'b0;
        end
    end

    assign reg_read_addr = read_addr;
    assign read_valid = read_pending;
    assign read_word = {TAG_REGISTER, 4'd0, read_addr, 1'b0, reg_read_data};

    // ready falls at the edge that takes a read header and rises with the edge that ends the read
    always @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            cmd_ready <= 1'b0;
        end else begin
            cmd_ready <= !read_start && !est_start && !(read_pending && !read_taken) && !est_busy;
        end
    end

endmodule
