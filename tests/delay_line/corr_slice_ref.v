module corr_slice_ref (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire [15:0] smp_data,
    input  wire [30:0] cfg_code,
    input  wire [2:0]  cfg_shift,
    input  wire        ctl_run,
    input  wire        ctl_acc,
    input  wire        ctl_first,
    input  wire        ctl_last,
    input  wire        ctl_end,
    input  wire        ctl_buf,
    input  wire [6:0]  ctl_lag,
    input  wire        ctl_p2,
    input  wire        ctl_p2_buf,
    input  wire [6:0]  ctl_p2_lag,
    output reg         eng_valid,
    output reg         eng_pass2,
    output reg  [6:0]  eng_lag,
    output reg  [31:0] eng_energy,
    output reg  [7:0]  eng_i,
    output reg  [7:0]  eng_q,
    output wire        eng_noise_valid,
    output wire [37:0] eng_noise
);

    // chains are stitched after synthesis
    assign scan_out = 2'b00;

    function [4:0] count_ones;
        input [30:0] bits;
        integer k;
        begin
            count_ones = 5'd0;
            for (k = 0; k < 31; k = k + 1) begin
                count_ones = count_ones + {4'd0, bits[k]};
            end
        end
    endfunction

    // input registers
    reg        run;
    reg        accumulate;
    reg        first;
    reg        last;
    reg        block_end;
    reg        pass2;
    reg        buffer;
    reg [6:0]  lag;
    reg        pass2_buffer;
    reg [6:0]  pass2_lag;
    reg [30:0] code;
    reg [2:0]  shift;
    reg [4:0]  code_weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            accumulate <= 1'b0;
            first <= 1'b0;
            last <= 1'b0;
            block_end <= 1'b0;
            pass2 <= 1'b0;
        end else begin
            run <= ctl_run;
            accumulate <= ctl_acc;
            first <= ctl_first;
            last <= ctl_last;
            block_end <= ctl_end;
            pass2 <= ctl_p2;
        end
    end

    always @(posedge clk) begin
        buffer <= ctl_buf;
        lag <= ctl_lag;
        pass2_buffer <= ctl_p2_buf;
        pass2_lag <= ctl_p2_lag;
        code <= cfg_code;
        shift <= cfg_shift;
        code_weight <= count_ones(code);
    end

    // control pipeline, suffix n counts the edges since capture
    reg accumulate_1;
    reg accumulate_2;
    reg accumulate_3;
    reg first_1;
    reg first_2;
    reg last_1;
    reg last_2;
    reg pass2_1;
    reg pass2_2;
    reg end_1;
    reg end_2;
    reg [7:3] result_valid;
    reg [7:3] result_pass2;
    reg [8:3] result_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_1 <= 1'b0;
            accumulate_2 <= 1'b0;
            accumulate_3 <= 1'b0;
            first_1 <= 1'b0;
            first_2 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            pass2_1 <= 1'b0;
            pass2_2 <= 1'b0;
            end_1 <= 1'b0;
            end_2 <= 1'b0;
            result_valid <= 5'd0;
            result_pass2 <= 5'd0;
            result_end <= 6'd0;
        end else begin
            accumulate_1 <= accumulate;
            accumulate_2 <= accumulate_1;
            accumulate_3 <= accumulate_2;
            first_1 <= first;
            first_2 <= first_1;
            last_1 <= last;
            last_2 <= last_1;
            pass2_1 <= pass2;
            pass2_2 <= pass2_1;
            end_1 <= block_end;
            end_2 <= end_1;
            result_valid <= {result_valid[6:3], (accumulate_2 & last_2) | pass2_2};
            result_pass2 <= {result_pass2[6:3], pass2_2};
            result_end <= {result_end[7:3], end_2};
        end
    end

    // clock gate, held open while any result is in flight
    wire gate_enable = run | accumulate | accumulate_1 | accumulate_2 | pass2 | pass2_1 | pass2_2 | (|result_valid[6:3]);
    wire clk_gated;

    clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .clk_out     (clk_gated)
    );

    // result lag, either pass
    reg [6:0] result_lag [1:7];

    always @(posedge clk_gated) begin
        result_lag[1] <= pass2 ? pass2_lag : lag;
        result_lag[2] <= result_lag[1];
        result_lag[3] <= result_lag[2];
        result_lag[4] <= result_lag[3];
        result_lag[5] <= result_lag[4];
        result_lag[6] <= result_lag[5];
        result_lag[7] <= result_lag[6];
    end

    // delay line and matched filter
    wire [247:0] taps_i;
    wire [247:0] taps_q;
    wire [12:0]  correlation_i;
    wire [12:0]  correlation_q;

    corr_delay_line_ref u_delay_line (
        .clk    (clk_gated),
        .sample (smp_data),
        .taps_i (taps_i),
        .taps_q (taps_q)
    );

    corr_adder_tree u_tree_i (
        .clk         (clk_gated),
        .taps        (taps_i),
        .code        (code),
        .code_weight (code_weight),
        .result      (correlation_i)
    );

    corr_adder_tree u_tree_q (
        .clk         (clk_gated),
        .taps        (taps_q),
        .code        (code),
        .code_weight (code_weight),
        .result      (correlation_q)
    );

    // accumulator
    wire        read_enable = pass2 | (accumulate & ~first);
    wire [7:0]  read_address = pass2 ? {pass2_buffer, pass2_lag} : {buffer, lag};
    wire [31:0] read_data;
    wire [31:0] sum_next;

    corr_accumulator u_accumulator (
        .clk           (clk),
        .clk_gated     (clk_gated),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .address       ({buffer, lag}),
        .first         (first_2),
        .write_enable  (accumulate_3),
        .shift         (shift),
        .correlation_i (correlation_i),
        .correlation_q (correlation_q),
        .read_data     (read_data),
        .sum_next      (sum_next)
    );

    // energy and rounding
    wire [31:0] energy;
    wire [7:0]  rounded_i;
    wire [7:0]  rounded_q;

    corr_energy u_energy (
        .clk         (clk_gated),
        .select_read (pass2_2),
        .read_data   (read_data),
        .sum_next    (sum_next),
        .energy      (energy),
        .rounded_i   (rounded_i),
        .rounded_q   (rounded_q)
    );

    // output registers
    // the rounded value is forced to 0 outside pass 2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_valid <= 1'b0;
            eng_pass2 <= 1'b0;
            eng_i <= 8'd0;
            eng_q <= 8'd0;
        end else begin
            eng_valid <= result_valid[7];
            eng_pass2 <= result_pass2[7];
            eng_i <= result_pass2[7] ? rounded_i : 8'd0;
            eng_q <= result_pass2[7] ? rounded_q : 8'd0;
        end
    end

    // energy and lag are only meaningful with eng_valid
    always @(posedge clk) begin
        eng_lag <= result_lag[7];
        eng_energy <= energy;
    end

    // noise floor
    corr_noise u_noise (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (accumulate & first),
        .add         (eng_valid & ~eng_pass2),
        .close       (result_end[8]),
        .energy      (eng_energy),
        .noise       (eng_noise),
        .noise_valid (eng_noise_valid)
    );

endmodule
