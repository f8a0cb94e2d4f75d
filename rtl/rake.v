module rake #(
    parameter RAKE_FINGERS = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      memory_rst_n,
    input  wire                      scan_en,
    input  wire [30:0]               cfg_code,
    input  wire [3:0]                cfg_soft_shift,
    input  wire [7:0]                cfg_sfd_pattern,
    input  wire [11:0]               cfg_payload_len,
    input  wire [7:0]                cfg_sfd_timeout,
    input  wire [39:0]               word_time,
    input  wire                      start,
    input  wire [39:0]               start_r0,
    input  wire [39:0]               start_end,
    input  wire [7*RAKE_FINGERS-1:0] finger_u,
    input  wire [2*RAKE_FINGERS-1:0] finger_p,
    input  wire [6:0]                fp_u,
    input  wire [1:0]                fp_p,
    input  wire                      est_buf,
    input  wire                      abort,
    output reg                       tap_req,
    output reg  [7:0]                tap_addr,
    input  wire                      tap_rvalid,
    input  wire [63:0]               tap_rdata,
    output reg                       buf_rd_en,
    output reg  [8:0]                buf_rd_index,
    input  wire [63:0]               buf_rd_data,
    output reg                       word_valid,
    output reg  [31:0]               word_data,
    output reg                       done
);

    localparam FINGERS = RAKE_FINGERS;

    localparam [1:0] FOLLOW_NONE = 2'd0;
    localparam [1:0] FOLLOW_TIME_LOW = 2'd1;
    localparam [1:0] FOLLOW_TIME_HIGH = 2'd2;
    localparam [1:0] FOLLOW_END = 2'd3;

    // Start comes less than 1024 words before the first read, so the low ten
    // bits of the word times set the countdown and the upper bits go unused.
    wire unused_time = ^{word_time[39:10], start_end[39:10]};

    // control state
    reg       busy;
    reg       waiting;
    reg       delay_1;
    reg       delay_2;
    reg       fetch_active;
    reg       close_stage;
    reg       post_close;
    reg [1:0] follow;
    reg       load_issue;
    reg [2:0] load_index;

    // run clock, on from start until the last word
    wire clk_run;

    clock_gate u_gate_run (
        .clk_in      (clk),
        .enable      (busy | start),
        .test_enable (scan_en),
        .clk_out     (clk_run)
    );

    // read schedule
    // Word R0 + t is read at word time E_k + 200 + t. The countdown is loaded
    // with E_k + 198 - word_time so that it reaches 0 one cycle ahead.
    reg [9:0] countdown;

    always @(posedge clk_run) begin
        if (start) begin
            countdown <= start_end[9:0] + 10'd198 - word_time[9:0];
        end else begin
            countdown <= countdown - 10'd1;
        end
    end

    wire read_begin = waiting & (countdown == 10'd0);

    always @(posedge clk_run) begin
        if (start) begin
            buf_rd_index <= start_r0[8:0];
        end else if (buf_rd_en) begin
            buf_rd_index <= buf_rd_index + 9'd1;
        end
    end

    // sample word, registered on arrival because the buffer lies far away
    reg [63:0] word;

    always @(posedge clk_run) begin
        word <= buf_rd_data;
    end

    // position of the registered word in its symbol window
    reg [6:0] window_phase;

    always @(posedge clk_run) begin
        if (start) begin
            window_phase <= 7'd0;
        end else if (fetch_active) begin
            window_phase <= (window_phase == 7'd123) ? 7'd0 : window_phase + 7'd1;
        end
    end

    // fingers
    wire [6:0]  offset [0:FINGERS-1];
    wire [1:0]  lane [0:FINGERS-1];
    wire [12:0] result_i [0:FINGERS-1];
    wire [12:0] result_q [0:FINGERS-1];
    wire [7:0]  weight_i [0:FINGERS-1];
    wire [7:0]  weight_q [0:FINGERS-1];

    wire weight_arrived = tap_req & tap_rvalid;
    reg [6:0] load_offset;
    reg [1:0] weight_lane;
    reg [15:0] weight_word;
    integer m;

    // finger being loaded
    always @(*) begin
        load_offset = 7'd0;
        weight_lane = 2'd0;
        for (m = 0; m < FINGERS; m = m + 1) begin
            if (load_index == m[2:0]) begin
                load_offset = offset[m];
                weight_lane = lane[m];
            end
        end
    end

    always @(*) begin
        case (weight_lane)
            2'd0: weight_word = tap_rdata[15:0];
            2'd1: weight_word = tap_rdata[31:16];
            2'd2: weight_word = tap_rdata[47:32];
            default: weight_word = tap_rdata[63:48];
        endcase
    end

    genvar f;
    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : g_finger
            rake_finger u_finger (
                .clk         (clk),
                .scan_en     (scan_en),
                .load        (start),
                .offset_in   (finger_u[7*f+6:7*f]),
                .lane_in     (finger_p[2*f+1:2*f]),
                .weight_load (weight_arrived & (load_index == f[2:0])),
                .weight_in   (weight_word),
                .active      (fetch_active),
                .word        (word),
                .code        (cfg_code),
                .offset      (offset[f]),
                .lane        (lane[f]),
                .result_i    (result_i[f]),
                .result_q    (result_q[f]),
                .weight_i    (weight_i[f]),
                .weight_q    (weight_q[f])
            );
        end
    endgenerate

    // Fingers have distinct offsets, so at most one finishes a symbol in any
    // cycle and one multiplier pair serves them all. Idle fingers give zeros.
    reg [12:0] finished_i;
    reg [12:0] finished_q;
    reg [7:0]  finished_weight_i;
    reg [7:0]  finished_weight_q;
    integer n;

    always @(*) begin
        finished_i = 13'd0;
        finished_q = 13'd0;
        finished_weight_i = 8'd0;
        finished_weight_q = 8'd0;
        for (n = 0; n < FINGERS; n = n + 1) begin
            finished_i = finished_i | result_i[n];
            finished_q = finished_q | result_q[n];
            finished_weight_i = finished_weight_i | weight_i[n];
            finished_weight_q = finished_weight_q | weight_q[n];
        end
    end

    reg signed [12:0] despread_i;
    reg signed [12:0] despread_q;
    reg signed [7:0]  tap_i;
    reg signed [7:0]  tap_q;

    always @(posedge clk_run) begin
        despread_i <= finished_i;
        despread_q <= finished_q;
        tap_i <= finished_weight_i;
        tap_q <= finished_weight_q;
    end

    // weighting and combining
    // Symbol s collects the fingers that finish from word 124s + 120 to word
    // 124s + 243, so the sum is cleared after every word 119 of the window.
    // The clear sits behind the adder to keep it off the path to done.
    reg signed [23:0] combined;

    wire signed [23:0] total = combined + tap_i * despread_i + tap_q * despread_q;

    always @(posedge clk_run) begin
        if (close_stage) begin
            combined <= 24'sd0;
        end else begin
            combined <= total;
        end
    end

    // symbol decision
    // The close of count k ends symbol k - 1. Count 0 is the window before
    // symbol 0, which holds no symbol but closes a reception with a timeout of 0.
    reg [7:0]  symbol_count;
    reg [6:0]  history;
    reg        found;
    reg [11:0] data_count;
    reg [39:0] base;
    reg [1:0]  fp_lane;
    reg        buffer_select;
    reg signed [23:0] symbol_value;
    reg        candidate;

    wire searching = ~found & (symbol_count > 8'd7) & (symbol_count <= cfg_sfd_timeout);
    wire candidate_next = searching & (history == cfg_sfd_pattern[7:1]);
    wire last_data = found & (data_count + 12'd1 == cfg_payload_len);
    wire timeout_bound = ~found & (symbol_count == cfg_sfd_timeout);

    // done falls five words after the last word of the last symbol, so the
    // sign of that symbol is taken straight from the sum in the same cycle
    wire found_at_close = candidate_next & (~total[23] == cfg_sfd_pattern[0]);
    wire done_next = close_stage & (last_data | (timeout_bound & ~found_at_close));

    always @(posedge clk_run) begin
        symbol_value <= total;
        candidate <= candidate_next;
    end

    wire positive = ~symbol_value[23];
    wire found_here = candidate & (positive == cfg_sfd_pattern[0]);
    wire timeout_here = timeout_bound & ~found_here;

    wire clk_close;
    wire clk_base;

    clock_gate u_gate_close (
        .clk_in      (clk),
        .enable      (start | post_close),
        .test_enable (scan_en),
        .clk_out     (clk_close)
    );

    clock_gate u_gate_base (
        .clk_in      (clk),
        .enable      (start | (post_close & ~found & ~found_here & (symbol_count != 8'd0))),
        .test_enable (scan_en),
        .clk_out     (clk_base)
    );

    always @(posedge clk_close) begin
        if (start) begin
            symbol_count <= 8'd0;
            found <= 1'b0;
            data_count <= 12'd0;
            fp_lane <= fp_p;
            buffer_select <= est_buf;
        end else begin
            symbol_count <= symbol_count + 8'd1;
            found <= found | found_here;
            data_count <= data_count + {11'd0, found};
        end
        history <= {history[5:0], positive};
    end

    // base is R0 + fp_u + 124 s for the symbol s closed next, and stops at the SFD
    always @(posedge clk_base) begin
        if (start) begin
            base <= start_r0 + {33'd0, fp_u};
        end else begin
            base <= base + 40'd124;
        end
    end

    // soft value
    wire signed [23:0] shifted = symbol_value >>> cfg_soft_shift;
    wire fits = (shifted[23:15] == {9{1'b0}}) | (shifted[23:15] == {9{1'b1}});
    wire [15:0] soft_value = fits ? shifted[15:0] : {shifted[23], {15{~shifted[23]}}};
    wire [7:0] sfd_symbol = symbol_count - 8'd1;

    // receive words
    wire emit_data = post_close & found;
    wire emit_sfd = post_close & found_here;
    wire emit_timeout = post_close & timeout_here;

    always @(posedge clk_run) begin
        if (emit_data) begin
            word_data <= {4'd1, data_count, soft_value};
        end else if (emit_sfd) begin
            word_data <= {4'd4, 4'd4, 16'd0, sfd_symbol};
        end else if (emit_timeout) begin
            word_data <= {4'd4, 4'd5, 16'd0, cfg_sfd_timeout};
        end else if (follow == FOLLOW_TIME_LOW) begin
            word_data <= {4'd2, base[25:0], fp_lane};
        end else if (follow == FOLLOW_TIME_HIGH) begin
            word_data <= {4'd3, 16'd0, base[37:26]};
        end else begin
            word_data <= {4'd4, 4'd6, 24'd0};
        end
    end

    // weight load
    always @(posedge clk_run) begin
        if (load_issue) begin
            tap_addr <= {buffer_select, load_offset};
        end
    end

    // control, on the free clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            waiting <= 1'b0;
            buf_rd_en <= 1'b0;
            delay_1 <= 1'b0;
            delay_2 <= 1'b0;
            fetch_active <= 1'b0;
            close_stage <= 1'b0;
            post_close <= 1'b0;
            follow <= FOLLOW_NONE;
            word_valid <= 1'b0;
            done <= 1'b0;
            load_issue <= 1'b0;
            load_index <= 3'd0;
        end else if (start | abort) begin
            busy <= start;
            waiting <= start;
            buf_rd_en <= 1'b0;
            delay_1 <= 1'b0;
            delay_2 <= 1'b0;
            fetch_active <= 1'b0;
            close_stage <= 1'b0;
            post_close <= 1'b0;
            follow <= FOLLOW_NONE;
            word_valid <= 1'b0;
            done <= 1'b0;
            load_issue <= start;
            load_index <= 3'd0;
        end else begin
            // the read runs until done, the words of the last symbol follow it
            if (read_begin) begin
                waiting <= 1'b0;
            end
            buf_rd_en <= (buf_rd_en | read_begin) & ~done_next;
            delay_1 <= buf_rd_en & ~done_next;
            delay_2 <= delay_1 & ~done_next;
            fetch_active <= delay_2 & ~done_next;
            close_stage <= fetch_active & (window_phase == 7'd119);
            post_close <= close_stage;
            done <= done_next;

            word_valid <= emit_data | emit_sfd | emit_timeout | (follow != FOLLOW_NONE);
            if (emit_data) begin
                follow <= last_data ? FOLLOW_END : FOLLOW_NONE;
            end else if (emit_sfd) begin
                follow <= FOLLOW_TIME_LOW;
            end else if (follow == FOLLOW_TIME_LOW) begin
                follow <= FOLLOW_TIME_HIGH;
            end else begin
                follow <= FOLLOW_NONE;
            end
            if (emit_timeout | (follow == FOLLOW_END)) begin
                busy <= 1'b0;
            end

            if (load_issue) begin
                load_issue <= 1'b0;
            end
            if (weight_arrived) begin
                load_index <= load_index + 3'd1;
                load_issue <= (load_index != FINGERS - 1);
            end
        end
    end

    // the weight request drives the tap memory's enables and address, so it takes the sample reset only at
    // an edge
    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            tap_req <= 1'b0;
        end else if (start | abort | weight_arrived) begin
            tap_req <= 1'b0;
        end else if (load_issue) begin
            tap_req <= 1'b1;
        end
    end

endmodule
