module corr_adder_tree (
    input  wire         clk,
    input  wire [247:0] taps,
    input  wire [30:0]  code,
    input  wire [4:0]   code_weight,
    output reg  [12:0]  result
);

    // a negated tap is taken as its one's complement, and code_weight adds the missing ones
    wire [10:0] term [0:30];

    genvar k;
    generate
        for (k = 0; k < 31; k = k + 1) begin : negate
            wire [7:0] flipped = taps[8*k+7:8*k] ^ {8{code[k]}};
            assign term[k] = {{3{flipped[7]}}, flipped};
        end
    endgenerate

    wire [10:0] weight = {6'd0, code_weight};

    wire [10:0] group_next_0 = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7];
    wire [10:0] group_next_1 = term[8] + term[9] + term[10] + term[11] + term[12] + term[13] + term[14] + term[15];
    wire [10:0] group_next_2 = term[16] + term[17] + term[18] + term[19] + term[20] + term[21] + term[22] + term[23];
    wire [10:0] group_next_3 = term[24] + term[25] + term[26] + term[27] + term[28] + term[29] + term[30] + weight;

    reg [10:0] group_0;
    reg [10:0] group_1;
    reg [10:0] group_2;
    reg [10:0] group_3;

    always @(posedge clk) begin
        group_0 <= group_next_0;
        group_1 <= group_next_1;
        group_2 <= group_next_2;
        group_3 <= group_next_3;
    end

    wire [12:0] wide_0 = {{2{group_0[10]}}, group_0};
    wire [12:0] wide_1 = {{2{group_1[10]}}, group_1};
    wire [12:0] wide_2 = {{2{group_2[10]}}, group_2};
    wire [12:0] wide_3 = {{2{group_3[10]}}, group_3};

    always @(posedge clk) begin
        result <= wide_0 + wide_1 + wide_2 + wide_3;
    end

endmodule
