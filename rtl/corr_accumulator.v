module corr_accumulator (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        clk_gated,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    input  wire [7:0]  address,
    input  wire        first,
    input  wire        write_enable,
    input  wire [2:0]  shift,
    input  wire [12:0] correlation_i,
    input  wire [12:0] correlation_q,
    output wire [31:0] read_data,
    output wire [31:0] sum_next
);

    reg [7:0]  address_1;
    reg [7:0]  address_2;
    reg [7:0]  write_address;
    reg [31:0] sum;

    // arithmetic right shift, extended to 17 bits
    function [16:0] scale;
        input [12:0] value;
        input [2:0]  amount;
        reg   [16:0] wide;
        begin
            wide = {{4{value[12]}}, value};
            case (amount)
                3'd0: scale = wide;
                3'd1: scale = {{1{wide[16]}}, wide[16:1]};
                3'd2: scale = {{2{wide[16]}}, wide[16:2]};
                3'd3: scale = {{3{wide[16]}}, wide[16:3]};
                3'd4: scale = {{4{wide[16]}}, wide[16:4]};
                3'd5: scale = {{5{wide[16]}}, wide[16:5]};
                3'd6: scale = {{6{wide[16]}}, wide[16:6]};
                default: scale = {{7{wide[16]}}, wide[16:7]};
            endcase
        end
    endfunction

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate = {value[16], {15{value[15]}}};
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    sram_2p_256x32 u_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (sum),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data)
    );

    // the first symbol of a block made no read
    wire [16:0] previous_i = first ? 17'd0 : {read_data[15], read_data[15:0]};
    wire [16:0] previous_q = first ? 17'd0 : {read_data[31], read_data[31:16]};

    wire [16:0] total_i = previous_i + scale(correlation_i, shift);
    wire [16:0] total_q = previous_q + scale(correlation_q, shift);

    assign sum_next = {saturate(total_q), saturate(total_i)};

    always @(posedge clk_gated) begin
        address_1 <= address;
        address_2 <= address_1;
        write_address <= address_2;
        sum <= sum_next;
    end

endmodule
