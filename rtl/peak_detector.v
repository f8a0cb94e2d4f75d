module peak_detector #(
    parameter RAKE_FINGERS = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      memory_rst_n,
    input  wire                      scan_en,
    input  wire                      result_enable,
    input  wire                      active,
    input  wire                      flush,
    input  wire [7:0]                det_factor,
    input  wire [7:0]                fp_factor,
    input  wire [6:0]                win_back,
    input  wire [14:0]               block_first_word,
    input  wire [3:0]                eng_valid,
    input  wire [3:0]                eng_pass2,
    input  wire [27:0]               eng_lag,
    input  wire [127:0]              eng_energy,
    input  wire [31:0]               eng_i,
    input  wire [31:0]               eng_q,
    input  wire [3:0]                eng_noise_valid,
    input  wire [151:0]              eng_noise,
    output reg                       decision_valid,
    output reg                       detected,
    output reg  [6:0]                window_start,
    output reg                       estimate_done,
    output reg                       estimate_buffer,
    output wire [7*RAKE_FINGERS-1:0] finger_u,
    output wire [2*RAKE_FINGERS-1:0] finger_p,
    output reg  [6:0]                first_path_u,
    output reg  [1:0]                first_path_p,
    output reg                       tap_write,
    output reg  [7:0]                tap_address,
    output reg  [63:0]               tap_data,
    output reg                       word_valid,
    output reg  [31:0]               word_data
);

    wire result_clock;

    clock_gate u_result_gate (
        .clk_in      (clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .clk_out     (result_clock)
    );

    // band registers for the slice outputs
    reg [3:0]   band_valid;
    reg [3:0]   band_pass2;
    reg [3:0]   band_noise_valid;
    reg [27:0]  band_lag;
    reg [127:0] band_energy;
    reg [31:0]  band_i;
    reg [31:0]  band_q;
    reg [151:0] band_noise;

    // The tap memory's write enable and address registers sample the band flags, the pass-2 progress,
    // the buffer select and the product state, so all of these take the sample reset only at an edge.
    // A clear between two edges could let the macro take a write enable from before the reset with an
    // address from after it, in the buffer that holds the last whole estimate.
    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            band_valid <= 4'd0;
            band_pass2 <= 4'd0;
        end else begin
            band_valid <= eng_valid;
            band_pass2 <= eng_pass2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_noise_valid <= 4'd0;
        end else begin
            band_noise_valid <= eng_noise_valid;
        end
    end

    always @(posedge result_clock) begin
        band_lag <= eng_lag;
        band_energy <= eng_energy;
        band_i <= eng_i;
        band_q <= eng_q;
        band_noise <= eng_noise;
    end

    wire [3:0]  lane_valid = band_valid & {4{active}};
    wire [3:0]  lane_pass2 = lane_valid & band_pass2;
    wire        group_pass2 = |lane_pass2;
    wire [31:0] lane_energy [0:3];
    wire [6:0]  lane_lag [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_lane
            assign lane_energy[p] = band_energy[32*p+31:32*p];
            assign lane_lag[p] = band_lag[7*p+6:7*p];
        end
    endgenerate

    // window position of the pass-2 group in the band registers
    reg [6:0] group_count;
    reg       buffer_select;

    // four-to-one reduce for both passes, where a tie goes to the lower lane
    reg [1:0]  pair_valid;
    reg        pair_pass2;
    reg [6:0]  pair_u;
    reg [31:0] pair_energy [0:1];
    reg [6:0]  pair_lag [0:1];
    reg [1:0]  pair_pick;

    wire pick_lane1 = lane_valid[1] & (~lane_valid[0] | (lane_energy[1] > lane_energy[0]));
    wire pick_lane3 = lane_valid[3] & (~lane_valid[2] | (lane_energy[3] > lane_energy[2]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 2'b00;
        end else if (flush) begin
            pair_valid <= 2'b00;
        end else begin
            pair_valid <= {lane_valid[2] | lane_valid[3], lane_valid[0] | lane_valid[1]};
        end
    end

    always @(posedge result_clock) begin
        pair_pass2 <= group_pass2;
        pair_u <= group_count;
        pair_energy[0] <= pick_lane1 ? lane_energy[1] : lane_energy[0];
        pair_lag[0] <= pick_lane1 ? lane_lag[1] : lane_lag[0];
        pair_pick[0] <= pick_lane1;
        pair_energy[1] <= pick_lane3 ? lane_energy[3] : lane_energy[2];
        pair_lag[1] <= pick_lane3 ? lane_lag[3] : lane_lag[2];
        pair_pick[1] <= pick_lane3;
    end

    reg        reduced_valid;
    reg        reduced_pass2;
    reg [6:0]  reduced_u;
    reg [31:0] reduced_energy;
    reg [6:0]  reduced_lag;
    reg [1:0]  reduced_lane;

    wire pick_upper = pair_valid[1] & (~pair_valid[0] | (pair_energy[1] > pair_energy[0]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reduced_valid <= 1'b0;
        end else if (flush) begin
            reduced_valid <= 1'b0;
        end else begin
            reduced_valid <= |pair_valid;
        end
    end

    always @(posedge result_clock) begin
        reduced_pass2 <= pair_pass2;
        reduced_u <= pair_u;
        reduced_energy <= pick_upper ? pair_energy[1] : pair_energy[0];
        reduced_lag <= pick_upper ? pair_lag[1] : pair_lag[0];
        reduced_lane <= {pick_upper, pick_upper ? pair_pick[1] : pair_pick[0]};
    end

    wire candidate = reduced_valid & ~reduced_pass2;
    wire ranked = reduced_valid & reduced_pass2;
    wire ranking_last = ranked & (reduced_u == 7'd123);

    // running maximum of pass 1, one compare and select
    reg        maximum_valid;
    reg [31:0] maximum_energy;
    reg [8:0]  maximum_peak;

    wire take_candidate = candidate & (~maximum_valid | (reduced_energy > maximum_energy));

    always @(posedge result_clock) begin
        if (take_candidate) begin
            maximum_energy <= reduced_energy;
            maximum_peak <= {reduced_lag, reduced_lane};
        end
    end

    // noise floor of the block
    reg        noise_valid;
    reg [39:0] noise_total;

    wire noise_ready = (&band_noise_valid) & active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_valid <= 1'b0;
        end else if (flush) begin
            noise_valid <= 1'b0;
        end else begin
            noise_valid <= noise_ready;
        end
    end

    always @(posedge result_clock) begin
        if (noise_ready) begin
            noise_total <= {2'd0, band_noise[37:0]} + {2'd0, band_noise[75:38]}
                         + {2'd0, band_noise[113:76]} + {2'd0, band_noise[151:114]};
        end
    end

    // a shared multiplier takes two factor bits a cycle, first for DET_FACTOR * P and then for
    // FP_FACTOR * E_max, which stays in the product register through pass 2
    localparam [1:0] PRODUCT_IDLE     = 2'd0;
    localparam [1:0] PRODUCT_DETECT   = 2'd1;
    localparam [1:0] PRODUCT_DECIDE   = 2'd2;
    localparam [1:0] PRODUCT_FRACTION = 2'd3;

    reg [1:0]  product_state;
    reg [1:0]  product_step;
    reg [47:0] product;

    wire        product_fraction = (product_state == PRODUCT_FRACTION) | (product_state == PRODUCT_DECIDE);
    wire        product_begin = noise_valid | (product_state == PRODUCT_DECIDE);
    wire [39:0] multiplicand = product_fraction ? {8'd0, maximum_energy} : noise_total;
    wire [7:0]  factor = product_fraction ? fp_factor : det_factor;
    wire [1:0]  step = product_begin ? 2'd3 : product_step;
    wire [1:0]  digit = (step == 2'd3) ? factor[7:6] : (step == 2'd2) ? factor[5:4] : (step == 2'd1) ? factor[3:2] : factor[1:0];
    wire [47:0] product_base = product_begin ? 48'd0 : {product[45:0], 2'b00};
    wire [47:0] product_next = product_base + (digit[1] ? {7'd0, multiplicand, 1'b0} : 48'd0)
                             + (digit[0] ? {8'd0, multiplicand} : 48'd0);
    wire [39:0] first_path_product = product[39:0];

    wire decide = (product_state == PRODUCT_DECIDE);
    wire detect_now = decide & ({7'd0, maximum_energy, 9'd0} > product);

    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            product_state <= PRODUCT_IDLE;
            product_step <= 2'd0;
        end else if (flush) begin
            product_state <= PRODUCT_IDLE;
        end else begin
            product_step <= step - 2'd1;
            case (product_state)
                PRODUCT_DETECT: begin
                    if (product_step == 2'd0) begin
                        product_state <= PRODUCT_DECIDE;
                    end
                end
                PRODUCT_DECIDE: begin
                    product_state <= detect_now ? PRODUCT_FRACTION : PRODUCT_IDLE;
                end
                PRODUCT_FRACTION: begin
                    if (product_step == 2'd0) begin
                        product_state <= PRODUCT_IDLE;
                    end
                end
                default: begin
                    if (noise_valid) begin
                        product_state <= PRODUCT_DETECT;
                    end
                end
            endcase
        end
    end

    always @(posedge result_clock) begin
        if (product_begin || product_state == PRODUCT_DETECT || product_state == PRODUCT_FRACTION) begin
            product <= product_next;
        end
    end

    wire [7:0] window_difference = {1'b0, maximum_peak[8:2]} - {1'b0, win_back};
    wire [6:0] window_wrapped = window_difference[7] ? window_difference[6:0] + 7'd124 : window_difference[6:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            maximum_valid <= 1'b0;
            decision_valid <= 1'b0;
            detected <= 1'b0;
            window_start <= 7'd0;
        end else if (flush) begin
            maximum_valid <= 1'b0;
            decision_valid <= 1'b0;
            detected <= 1'b0;
        end else begin
            decision_valid <= decide;
            detected <= detect_now;
            if (decide) begin
                maximum_valid <= 1'b0;
            end else if (candidate) begin
                maximum_valid <= 1'b1;
            end
            if (detect_now) begin
                window_start <= window_wrapped;
            end
        end
    end

    // first path, the first qualifying lag in window order
    reg       qualify_valid;
    reg [3:0] qualify;
    reg [6:0] qualify_u;
    reg       first_path_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qualify_valid <= 1'b0;
        end else if (flush) begin
            qualify_valid <= 1'b0;
        end else begin
            qualify_valid <= group_pass2;
        end
    end

    // energy >= product >> 8 is tested as energy * 256 + 255 >= product, which keeps every product bit
    always @(posedge result_clock) begin
        qualify_u <= group_count;
        qualify[0] <= lane_pass2[0] & ({lane_energy[0], 8'hff} >= first_path_product);
        qualify[1] <= lane_pass2[1] & ({lane_energy[1], 8'hff} >= first_path_product);
        qualify[2] <= lane_pass2[2] & ({lane_energy[2], 8'hff} >= first_path_product);
        qualify[3] <= lane_pass2[3] & ({lane_energy[3], 8'hff} >= first_path_product);
    end

    wire [1:0] qualify_lane = qualify[0] ? 2'd0 : qualify[1] ? 2'd1 : qualify[2] ? 2'd2 : 2'd3;
    wire       first_path_now = qualify_valid & (|qualify) & ~first_path_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_path_found <= 1'b0;
            first_path_u <= 7'd0;
            first_path_p <= 2'd0;
        end else if (flush || detect_now) begin
            first_path_found <= 1'b0;
        end else if (first_path_now) begin
            first_path_found <= 1'b1;
            first_path_u <= qualify_u;
            first_path_p <= qualify_lane;
        end
    end

    // finger ranking, one insertion a group
    // a later group passes an entry only when it is strictly stronger, so a tie keeps the lower u
    reg [RAKE_FINGERS-1:0] entry_valid;
    reg [31:0]             entry_energy [0:RAKE_FINGERS-1];
    reg [6:0]              entry_u [0:RAKE_FINGERS-1];
    reg [1:0]              entry_lane [0:RAKE_FINGERS-1];
    wire [RAKE_FINGERS-1:0] beats;

    genvar f;
    generate
        for (f = 0; f < RAKE_FINGERS; f = f + 1) begin : g_finger
            assign beats[f] = ~entry_valid[f] | (reduced_energy > entry_energy[f]);
            assign finger_u[7*f+6:7*f] = entry_u[f];
            assign finger_p[2*f+1:2*f] = entry_lane[f];

            if (f == 0) begin : g_head
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        entry_valid[f] <= 1'b0;
                    end else if (flush || detect_now) begin
                        entry_valid[f] <= 1'b0;
                    end else if (ranked) begin
                        entry_valid[f] <= 1'b1;
                    end
                end

                always @(posedge result_clock) begin
                    if (ranked && beats[f]) begin
                        entry_energy[f] <= reduced_energy;
                        entry_u[f] <= reduced_u;
                        entry_lane[f] <= reduced_lane;
                    end
                end
            end else begin : g_tail
                wire shift_down = beats[f-1];
                wire insert_here = beats[f] & ~beats[f-1];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        entry_valid[f] <= 1'b0;
                    end else if (flush || detect_now) begin
                        entry_valid[f] <= 1'b0;
                    end else if (ranked && shift_down) begin
                        entry_valid[f] <= entry_valid[f-1];
                    end else if (ranked && insert_here) begin
                        entry_valid[f] <= 1'b1;
                    end
                end

                always @(posedge result_clock) begin
                    if (ranked && shift_down) begin
                        entry_energy[f] <= entry_energy[f-1];
                        entry_u[f] <= entry_u[f-1];
                        entry_lane[f] <= entry_lane[f-1];
                    end else if (ranked && insert_here) begin
                        entry_energy[f] <= reduced_energy;
                        entry_u[f] <= reduced_u;
                        entry_lane[f] <= reduced_lane;
                    end
                end
            end
        end
    endgenerate

    // pass-2 progress
    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            group_count <= 7'd0;
        end else if (flush || detect_now) begin
            group_count <= 7'd0;
        end else if (group_pass2) begin
            group_count <= group_count + 7'd1;
        end
    end

    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            tap_write <= 1'b0;
        end else if (flush || detect_now) begin
            tap_write <= 1'b0;
        end else begin
            tap_write <= group_pass2;
        end
    end

    always @(posedge result_clock) begin
        tap_address <= {buffer_select, group_count};
        tap_data <= {band_q[31:24], band_i[31:24], band_q[23:16], band_i[23:16],
                     band_q[15:8], band_i[15:8], band_q[7:0], band_i[7:0]};
    end

    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            buffer_select <= 1'b0;
        end else if (ranking_last && !flush && !detect_now) begin
            buffer_select <= ~buffer_select;
        end
    end

    // detect, estimate and finger words
    localparam integer LAST_FINGER = RAKE_FINGERS - 1;

    reg       emitting;
    reg [2:0] emit_count;
    reg [8:0] emit_offset;

    integer k;

    always @(*) begin
        emit_offset = 9'd0;
        for (k = 0; k < RAKE_FINGERS; k = k + 1) begin
            if (emit_count == k[2:0]) begin
                emit_offset = {entry_u[k], entry_lane[k]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data <= 32'd0;
            emitting <= 1'b0;
            emit_count <= 3'd0;
            estimate_done <= 1'b0;
            estimate_buffer <= 1'b0;
        end else if (flush) begin
            word_valid <= 1'b0;
            emitting <= 1'b0;
            estimate_done <= 1'b0;
        end else begin
            estimate_done <= ranking_last;
            word_valid <= detect_now | ranking_last | emitting;
            if (detect_now) begin
                word_data <= {4'd4, 4'd1, block_first_word, maximum_peak};
            end else if (ranking_last) begin
                word_data <= {4'd4, 4'd2, buffer_select, window_start, first_path_u, first_path_p, 7'd0};
                estimate_buffer <= buffer_select;
                emitting <= 1'b1;
                emit_count <= 3'd0;
            end else if (emitting) begin
                word_data <= {4'd4, 4'd3, emit_count, 12'd0, emit_offset};
                emit_count <= emit_count + 3'd1;
                if (emit_count == LAST_FINGER[2:0]) begin
                    emitting <= 1'b0;
                end
            end
        end
    end

endmodule
