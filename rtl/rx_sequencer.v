module rx_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        memory_rst_n,
    input  wire        scan_en,
    input  wire        cfg_rx_en,
    input  wire        cfg_rate,
    input  wire        cfg_busy,
    input  wire        rx_en_live,
    input  wire [6:0]  cfg_block_n,
    input  wire [30:0] cfg_code,
    input  wire [2:0]  cfg_acc_shift,
    input  wire [63:0] sample_word,
    input  wire [39:0] word_index,
    output reg         core_idle,
    output reg         detector_active,
    output wire [63:0] slice_smp,
    output reg  [30:0] slice_code,
    output reg  [2:0]  slice_shift,
    output wire [87:0] slice_ctl,
    output reg         result_enable,
    output reg         abort,
    output reg  [14:0] block_first_word,
    input  wire        decision_valid,
    input  wire        detected,
    input  wire [6:0]  window_start,
    input  wire        estimate_done,
    output reg  [39:0] word_time,
    output reg         rake_start,
    output reg  [39:0] rake_first_word,
    output reg  [39:0] block_last_word,
    input  wire        rake_done
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] WARMUP = 3'd1;
    localparam [2:0] BLOCK  = 3'd2;
    localparam [2:0] GAP    = 3'd3;
    localparam [2:0] PASS2  = 3'd4;
    localparam [2:0] HOLD   = 3'd5;
    localparam [2:0] DEMOD  = 3'd6;

    // the old clock can still deliver a few edges after a change, so the wait counts past 16
    localparam [4:0] RATE_SETTLE = 5'd20;

    // state of the word in sample_word
    reg [2:0] state;
    reg       run;
    reg       accumulate;
    reg       first;
    reg       last;
    reg       block_end;
    reg       block_begin;
    reg       buffer;
    reg [6:0] lag;
    reg       pass2;
    reg       pass2_buffer;
    reg [6:0] pass2_lag;
    reg [6:0] position;
    reg [6:0] symbols_left;
    reg [6:0] warm_count;
    reg       detection_pending;

    // start conditions
    reg       rate_seen;
    reg [4:0] settle_count;
    reg [3:0] result_hold;
    reg       done_seen;

    wire rate_settled = (settle_count == RATE_SETTLE);
    wire start_allowed = rx_en_live & cfg_rx_en & ~cfg_busy & rate_settled & ~result_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_seen <= 1'b0;
            settle_count <= RATE_SETTLE;
        end else if (cfg_rate != rate_seen) begin
            rate_seen <= cfg_rate;
            settle_count <= 5'd0;
        end else if (!rate_settled) begin
            settle_count <= settle_count + 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_seen <= 1'b0;
        end else begin
            done_seen <= rake_done;
        end
    end

    // next word
    reg [2:0] next_state;
    reg       next_first;
    reg       next_begin;
    reg       next_buffer;
    reg       next_pass2_buffer;
    reg [6:0] next_pass2_lag;
    reg [6:0] next_position;
    reg [6:0] next_symbols_left;
    reg [6:0] next_warm_count;

    wire [6:0] next_lag = (lag == 7'd123) ? 7'd0 : lag + 7'd1;
    wire [6:0] block_symbols_last = cfg_block_n - 7'd1;
    wire       next_run = (next_state != IDLE) & (next_state != DEMOD);
    wire       next_accumulate = (next_state == BLOCK);
    wire       next_last = next_accumulate & (next_symbols_left == 7'd0);
    wire       next_block_end = next_last & (next_position == 7'd123);

    always @(*) begin
        next_state = state;
        next_first = first;
        next_begin = 1'b0;
        next_buffer = buffer;
        next_pass2_buffer = pass2_buffer;
        next_pass2_lag = pass2_lag;
        next_position = position + 7'd1;
        next_symbols_left = symbols_left;
        next_warm_count = warm_count;

        case (state)
            IDLE: begin
                if (start_allowed) begin
                    next_state = WARMUP;
                    next_warm_count = 7'd0;
                end
            end

            // the first block waits for a full delay line and a word index that is a multiple of 256
            WARMUP: begin
                if (warm_count == 7'd127 && word_index[7:0] == 8'hff) begin
                    next_state = BLOCK;
                    next_begin = 1'b1;
                    next_first = 1'b1;
                    next_buffer = ~buffer;
                    next_position = 7'd0;
                    next_symbols_left = block_symbols_last;
                end else if (warm_count != 7'd127) begin
                    next_warm_count = warm_count + 7'd1;
                end
            end

            BLOCK: begin
                if (position == 7'd123) begin
                    next_position = 7'd0;
                    next_first = 1'b0;
                    if (symbols_left == 7'd0) begin
                        next_state = GAP;
                    end else begin
                        next_symbols_left = symbols_left - 7'd1;
                    end
                end
            end

            GAP: begin
                if (position == 7'd31) begin
                    next_position = 7'd0;
                    if (detection_pending) begin
                        next_state = PASS2;
                        next_pass2_buffer = buffer;
                        next_pass2_lag = window_start;
                    end else begin
                        next_state = BLOCK;
                        next_begin = 1'b1;
                        next_first = 1'b1;
                        next_buffer = ~buffer;
                        next_symbols_left = block_symbols_last;
                    end
                end
            end

            PASS2: begin
                next_pass2_lag = (pass2_lag == 7'd123) ? 7'd0 : pass2_lag + 7'd1;
                if (position == 7'd123) begin
                    next_state = HOLD;
                end
            end

            HOLD: begin
                if (estimate_done) begin
                    next_state = DEMOD;
                end
            end

            DEMOD: begin
                if (done_seen) begin
                    next_state = WARMUP;
                    next_warm_count = 7'd4;
                end
            end

            default: begin
                next_state = IDLE;
            end
        endcase

        if (state != IDLE && !rx_en_live) begin
            next_state = IDLE;
        end
    end

    // lag group of word m is (m + 4) mod 124, and word 0 reaches sample_word at the second edge out of reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            run <= 1'b0;
            accumulate <= 1'b0;
            first <= 1'b0;
            last <= 1'b0;
            block_end <= 1'b0;
            block_begin <= 1'b0;
            buffer <= 1'b1;
            lag <= 7'd2;
            pass2 <= 1'b0;
            pass2_buffer <= 1'b0;
            pass2_lag <= 7'd0;
            position <= 7'd0;
            symbols_left <= 7'd0;
            warm_count <= 7'd0;
            core_idle <= 1'b1;
        end else begin
            state <= next_state;
            run <= next_run;
            accumulate <= next_accumulate;
            first <= next_first;
            last <= next_last;
            block_end <= next_block_end;
            block_begin <= next_begin;
            buffer <= next_buffer;
            lag <= next_lag;
            pass2 <= (next_state == PASS2);
            pass2_buffer <= next_pass2_buffer;
            pass2_lag <= next_pass2_lag;
            position <= next_position;
            symbols_left <= next_symbols_left;
            warm_count <= next_warm_count;
            core_idle <= (next_state == IDLE);
        end
    end

    // The peak detector's write enable and address registers sample these, so they take the sample
    // reset only at an edge. A clear between two edges could let the tap memory take a write enable
    // from before the reset with an address from after it.
    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            detector_active <= 1'b0;
            abort <= 1'b0;
        end else begin
            detector_active <= (next_state != IDLE);
            abort <= (state != IDLE) & ~rx_en_live;
        end
    end

    // detection of the block in its gap
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detection_pending <= 1'b0;
        end else if (state != GAP) begin
            detection_pending <= 1'b0;
        end else if (decision_valid && detected) begin
            detection_pending <= 1'b1;
        end
    end

    // results of the last running word reach the band ten edges later and then pass the detector pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_hold <= 4'd0;
            result_enable <= 1'b0;
        end else begin
            result_enable <= next_run | (result_hold != 4'd0);
            if (next_run) begin
                result_hold <= 4'd15;
            end else if (result_hold != 4'd0) begin
                result_hold <= result_hold - 4'd1;
            end
        end
    end

    // block bounds
    reg  [6:0]  end_lag;
    reg  [6:0]  first_word_offset;
    wire [7:0]  offset_difference = {1'b0, window_start} - {1'b0, end_lag} - 8'd1;
    wire [6:0]  offset_wrapped = offset_difference[7] ? offset_difference[6:0] + 7'd124 : offset_difference[6:0];

    // each bound is clocked only when it is taken
    wire begin_clk;
    wire end_clk;
    wire pass2_clk;

    clock_gate u_begin_gate (
        .clk_in      (clk),
        .enable      (block_begin),
        .test_enable (scan_en),
        .clk_out     (begin_clk)
    );

    clock_gate u_end_gate (
        .clk_in      (clk),
        .enable      (block_end),
        .test_enable (scan_en),
        .clk_out     (end_clk)
    );

    clock_gate u_pass2_gate (
        .clk_in      (clk),
        .enable      (pass2),
        .test_enable (scan_en),
        .clk_out     (pass2_clk)
    );

    always @(posedge begin_clk) begin
        block_first_word <= word_index[14:0];
    end

    always @(posedge end_clk) begin
        block_last_word <= word_index;
        end_lag <= lag;
    end

    always @(posedge clk) begin
        first_word_offset <= offset_wrapped;
    end

    always @(posedge pass2_clk) begin
        rake_first_word <= block_last_word - 40'd243 + {33'd0, first_word_offset};
    end

    // index of the word in delay-line stage 0, which word 0 reaches at the fourth edge out of reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_time <= {{38{1'b1}}, 2'b00};
            rake_start <= 1'b0;
        end else begin
            word_time <= word_time + 40'd1;
            rake_start <= (state == HOLD) & estimate_done & rx_en_live;
        end
    end

    // distribution registers
    always @(posedge clk) begin
        slice_code <= cfg_code;
        slice_shift <= cfg_acc_shift;
    end

    // one set below each slice
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_slice
            reg [21:0] control;
            reg [15:0] sample;
            wire       sample_clock;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    control <= 22'd0;
                end else begin
                    control <= {run, accumulate, first, last, block_end, buffer, lag, pass2, pass2_buffer, pass2_lag};
                end
            end

            clock_gate u_sample_gate (
                .clk_in      (clk),
                .enable      (run),
                .test_enable (scan_en),
                .clk_out     (sample_clock)
            );

            always @(posedge sample_clock) begin
                sample <= sample_word[16*p+15:16*p];
            end

            assign slice_ctl[22*p+21:22*p] = control;
            assign slice_smp[16*p+15:16*p] = sample;
        end
    endgenerate

endmodule
