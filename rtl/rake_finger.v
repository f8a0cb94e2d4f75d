module rake_finger (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        load,
    input  wire [6:0]  offset_in,
    input  wire [1:0]  lane_in,
    input  wire        weight_load,
    input  wire [15:0] weight_in,
    input  wire        active,
    input  wire [63:0] word,
    input  wire [30:0] code,
    output reg  [6:0]  offset,
    output reg  [1:0]  lane,
    output wire [12:0] result_i,
    output wire [12:0] result_q,
    output wire [7:0]  weight_i,
    output wire [7:0]  weight_q
);

    reg [6:0]  phase;
    reg        started;
    reg [15:0] weight;
    reg [12:0] sum_i;
    reg [12:0] sum_q;

    // chip timing
    // Before its first chip the phase counts down from the offset, so that one
    // counter serves both the start delay and the 124 words of a symbol.
    wire running = started | (phase == 7'd0);
    wire chip = active & running & (phase[1:0] == 2'b00);
    wire [6:0] phase_next = running ? ((phase == 7'd123) ? 7'd0 : phase + 7'd1) : phase - 7'd1;

    wire complete = chip & (phase == 7'd120);

    // lane and despreading sign
    reg [7:0] sample_i;
    reg [7:0] sample_q;

    always @(*) begin
        case (lane)
            2'd0: sample_i = word[7:0];
            2'd1: sample_i = word[23:16];
            2'd2: sample_i = word[39:32];
            default: sample_i = word[55:48];
        endcase
    end

    always @(*) begin
        case (lane)
            2'd0: sample_q = word[15:8];
            2'd1: sample_q = word[31:24];
            2'd2: sample_q = word[47:40];
            default: sample_q = word[63:56];
        endcase
    end

    // the phase never passes 123, so the padded bit 31 is never chosen
    wire [31:0] code_padded = {1'b0, code};
    wire negate = code_padded[phase[6:2]];
    wire [12:0] flip = {13{negate}};
    wire [12:0] term_i = {{5{sample_i[7]}}, sample_i} ^ flip;
    wire [12:0] term_q = {{5{sample_q[7]}}, sample_q} ^ flip;

    // chip 0 starts a new sum
    wire first_chip = (phase == 7'd0);
    wire [12:0] base_i = first_chip ? 13'd0 : sum_i;
    wire [12:0] base_q = first_chip ? 13'd0 : sum_q;
    wire [12:0] sum_next_i = base_i + term_i + {12'd0, negate};
    wire [12:0] sum_next_q = base_q + term_q + {12'd0, negate};

    // clock gates
    wire clk_setup;
    wire clk_weight;
    wire clk_count;
    wire clk_sum;

    clock_gate u_gate_setup (
        .clk_in      (clk),
        .enable      (load),
        .test_enable (scan_en),
        .clk_out     (clk_setup)
    );

    clock_gate u_gate_weight (
        .clk_in      (clk),
        .enable      (weight_load),
        .test_enable (scan_en),
        .clk_out     (clk_weight)
    );

    clock_gate u_gate_count (
        .clk_in      (clk),
        .enable      (load | active),
        .test_enable (scan_en),
        .clk_out     (clk_count)
    );

    clock_gate u_gate_sum (
        .clk_in      (clk),
        .enable      (chip),
        .test_enable (scan_en),
        .clk_out     (clk_sum)
    );

    always @(posedge clk_setup) begin
        offset <= offset_in;
        lane <= lane_in;
    end

    always @(posedge clk_weight) begin
        weight <= weight_in;
    end

    always @(posedge clk_count) begin
        if (load) begin
            phase <= offset_in;
            started <= 1'b0;
        end else begin
            phase <= phase_next;
            started <= running;
        end
    end

    always @(posedge clk_sum) begin
        sum_i <= sum_next_i;
        sum_q <= sum_next_q;
    end

    // the finished symbol goes to the shared combiner, zero in other cycles
    assign result_i = complete ? sum_next_i : 13'd0;
    assign result_q = complete ? sum_next_q : 13'd0;
    assign weight_i = complete ? weight[7:0] : 8'd0;
    assign weight_q = complete ? weight[15:8] : 8'd0;

endmodule
