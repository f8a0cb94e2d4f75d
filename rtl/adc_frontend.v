module adc_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] adc_data,
    input  wire        dc_enable,
    output reg  [63:0] sample_word,
    output reg  [39:0] word_index
);

    // capture registers, placed next to the pins
    reg [63:0] captured;
    reg        captured_valid;

    always @(posedge clk) begin
        captured <= adc_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_valid <= 1'b0;
        end else begin
            captured_valid <= 1'b1;
        end
    end

    // index of the word in sample_word, which holds word 0 after the second edge out of reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= {{39{1'b1}}, 1'b0};
        end else begin
            word_index <= word_index + 40'd1;
        end
    end

    // running sums and means
    reg  signed [18:0] sum_i;
    reg  signed [18:0] sum_q;
    wire signed [8:0]  mean_i = dc_enable ? sum_i[18:10] : 9'sd0;
    wire signed [8:0]  mean_q = dc_enable ? sum_q[18:10] : 9'sd0;
    wire signed [10:0] decay_i = sum_i[18:8];
    wire signed [10:0] decay_q = sum_q[18:8];

    wire signed [7:0] in_i [0:3];
    wire signed [7:0] in_q [0:3];
    wire        [7:0] out_i [0:3];
    wire        [7:0] out_q [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_lane
            wire signed [9:0] difference_i;
            wire signed [9:0] difference_q;

            assign in_i[p] = captured[16*p+7:16*p];
            assign in_q[p] = captured[16*p+15:16*p+8];
            assign difference_i = {{2{in_i[p][7]}}, in_i[p]} - {mean_i[8], mean_i};
            assign difference_q = {{2{in_q[p][7]}}, in_q[p]} - {mean_q[8], mean_q};
            assign out_i[p] = saturate(difference_i);
            assign out_q[p] = saturate(difference_q);
        end
    endgenerate

    function [7:0] saturate;
        input signed [9:0] value;
        begin
            if (value > 10'sd127) begin
                saturate = 8'h7f;
            end else if (value < -10'sd128) begin
                saturate = 8'h80;
            end else begin
                saturate = value[7:0];
            end
        end
    endfunction

    wire signed [9:0] word_total_i = {{2{in_i[0][7]}}, in_i[0]} + {{2{in_i[1][7]}}, in_i[1]}
                                   + {{2{in_i[2][7]}}, in_i[2]} + {{2{in_i[3][7]}}, in_i[3]};
    wire signed [9:0] word_total_q = {{2{in_q[0][7]}}, in_q[0]} + {{2{in_q[1][7]}}, in_q[1]}
                                   + {{2{in_q[2][7]}}, in_q[2]} + {{2{in_q[3][7]}}, in_q[3]};

    // dc removal, edge 1
    always @(posedge clk) begin
        sample_word <= {out_q[3], out_i[3], out_q[2], out_i[2], out_q[1], out_i[1], out_q[0], out_i[0]};
    end

    // the sums stay at 0 while removal is off, and ignore the capture made in the last reset cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 19'sd0;
            sum_q <= 19'sd0;
        end else if (!dc_enable) begin
            sum_i <= 19'sd0;
            sum_q <= 19'sd0;
        end else if (captured_valid) begin
            sum_i <= sum_i + {{9{word_total_i[9]}}, word_total_i} - {{8{decay_i[10]}}, decay_i};
            sum_q <= sum_q + {{9{word_total_q[9]}}, word_total_q} - {{8{decay_q[10]}}, decay_q};
        end
    end

endmodule
