module corr_energy (
    input  wire        clk,
    input  wire        select_read,
    input  wire [31:0] read_data,
    input  wire [31:0] sum_next,
    output reg  [31:0] energy,
    output reg  [7:0]  rounded_i,
    output reg  [7:0]  rounded_q
);

    function [15:0] magnitude;
        input [15:0] value;
        begin
            if (value[15]) begin
                magnitude = ~value + 16'd1;
            end else begin
                magnitude = value;
            end
        end
    endfunction

    // round to 8 bits, then clip to +-127 so that a saturated sum never wraps to -128
    function [7:0] round_clip;
        input [8:0] upper;
        reg   [8:0] rounded;
        begin
            rounded = {upper[8], upper[8:1]} + {8'd0, upper[0]};
            if (rounded == 9'h080) begin
                round_clip = 8'h7f;
            end else if (rounded == 9'h180) begin
                round_clip = 8'h81;
            end else begin
                round_clip = rounded[7:0];
            end
        end
    endfunction

    reg [31:0] operand;
    reg [15:0] magnitude_i;
    reg [15:0] magnitude_q;
    reg [7:0]  rounded_i_4;
    reg [7:0]  rounded_q_4;
    reg [7:0]  rounded_i_5;
    reg [7:0]  rounded_q_5;
    reg [7:0]  rounded_i_6;
    reg [7:0]  rounded_q_6;
    reg [15:0] high_i;
    reg [15:0] low_i;
    reg [15:0] cross_i;
    reg [15:0] high_q;
    reg [15:0] low_q;
    reg [15:0] cross_q;
    reg [31:0] energy_6;

    // pass 2 takes the read word, pass 1 the new sum
    always @(posedge clk) begin
        operand <= select_read ? read_data : sum_next;
    end

    always @(posedge clk) begin
        magnitude_i <= magnitude(operand[15:0]);
        magnitude_q <= magnitude(operand[31:16]);
        rounded_i_4 <= round_clip(operand[15:7]);
        rounded_q_4 <= round_clip(operand[31:23]);
    end

    // square of a 16-bit magnitude from three 8x8 products
    always @(posedge clk) begin
        high_i <= magnitude_i[15:8] * magnitude_i[15:8];
        low_i <= magnitude_i[7:0] * magnitude_i[7:0];
        cross_i <= magnitude_i[15:8] * magnitude_i[7:0];
        high_q <= magnitude_q[15:8] * magnitude_q[15:8];
        low_q <= magnitude_q[7:0] * magnitude_q[7:0];
        cross_q <= magnitude_q[15:8] * magnitude_q[7:0];
        rounded_i_5 <= rounded_i_4;
        rounded_q_5 <= rounded_q_4;
    end

    always @(posedge clk) begin
        energy_6 <= {high_i, low_i} + {7'd0, cross_i, 9'd0} + {high_q, low_q} + {7'd0, cross_q, 9'd0};
        rounded_i_6 <= rounded_i_5;
        rounded_q_6 <= rounded_q_5;
    end

    always @(posedge clk) begin
        energy <= energy_6;
        rounded_i <= rounded_i_6;
        rounded_q <= rounded_q_6;
    end

endmodule
