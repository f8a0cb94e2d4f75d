module rx_word_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        memory_rst_n,
    input  wire        scan_en,
    input  wire        detector_word_valid,
    input  wire [31:0] detector_word_data,
    input  wire        rake_word_valid,
    input  wire [31:0] rake_word_data,
    input  wire        abort,
    input  wire        est_req,
    input  wire [7:0]  est_addr,
    output reg         est_done,
    output reg         tap_est_req,
    output reg  [7:0]  tap_est_addr,
    input  wire        tap_est_rvalid,
    input  wire [63:0] tap_est_rdata,
    output wire        fifo_wr,
    output wire [31:0] fifo_wdata,
    input  wire        fifo_full
);

    // receiver word of this cycle, written or dropped at the next edge
    reg        offer_valid;
    reg [31:0] offer_data;
    reg        abort_pending;

    wire load_abort = (abort | abort_pending) & ~rake_word_valid & ~detector_word_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
            offer_data <= 32'd0;
            abort_pending <= 1'b0;
        end else begin
            offer_valid <= rake_word_valid | detector_word_valid | load_abort;
            if (rake_word_valid) begin
                offer_data <= rake_word_data;
            end else if (detector_word_valid) begin
                offer_data <= detector_word_data;
            end else if (load_abort) begin
                offer_data <= {4'd4, 4'd7, 24'd0};
            end
            abort_pending <= (abort | abort_pending) & ~load_abort;
        end
    end

    // words dropped since the detection, the detect word itself included
    reg  [7:0] dropped_count;
    wire       offer_dropped = offer_valid & fifo_full;
    wire       offer_detect = (offer_data[31:24] == 8'h41);
    wire       offer_end = (offer_data[31:24] == 8'h46);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 8'd0;
        end else if (offer_valid && offer_detect) begin
            dropped_count <= {7'd0, fifo_full};
        end else if (offer_dropped && dropped_count != 8'hff) begin
            dropped_count <= dropped_count + 8'd1;
        end
    end

    // estimate read, taken once for each rise of est_req, which may stay high a cycle after est_done
    reg        armed;
    reg        reading;
    reg        sending;
    reg [1:0]  lane;
    reg [63:0] estimate;

    wire        estimate_write = sending & est_req & ~offer_valid & ~fifo_full;
    wire [15:0] lane_value = estimate[16*lane+:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b1;
            reading <= 1'b0;
            sending <= 1'b0;
            lane <= 2'd0;
            est_done <= 1'b0;
        end else begin
            est_done <= estimate_write & (lane == 2'd3);
            if (!est_req) begin
                armed <= 1'b1;
            end else if (!reading && !sending && armed) begin
                armed <= 1'b0;
            end

            // a request withdrawn by a reset is still held at the tap memory until it answers
            if (reading) begin
                if (tap_est_rvalid) begin
                    reading <= 1'b0;
                    sending <= est_req;
                    lane <= 2'd0;
                end
            end else if (sending) begin
                if (!est_req) begin
                    sending <= 1'b0;
                end else if (estimate_write) begin
                    lane <= lane + 2'd1;
                    if (lane == 2'd3) begin
                        sending <= 1'b0;
                    end
                end
            end else if (est_req && armed) begin
                reading <= 1'b1;
            end
        end
    end

    // the request and address drive the tap memory's enables and address, so they take the sample reset
    // only at an edge
    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            tap_est_req <= 1'b0;
            tap_est_addr <= 8'd0;
        end else if (reading) begin
            if (tap_est_rvalid) begin
                tap_est_req <= 1'b0;
            end
        end else if (!sending && est_req && armed) begin
            tap_est_req <= 1'b1;
            tap_est_addr <= est_addr;
        end
    end

    // clocked only when a word of the estimate arrives
    wire estimate_clk;

    clock_gate u_estimate_gate (
        .clk_in      (clk),
        .enable      (reading & tap_est_rvalid),
        .test_enable (scan_en),
        .clk_out     (estimate_clk)
    );

    always @(posedge estimate_clk) begin
        estimate <= tap_est_rdata;
    end

    // receiver words go first, estimate words take the free cycles
    assign fifo_wr = (offer_valid & ~fifo_full) | estimate_write;
    assign fifo_wdata = offer_valid ? (offer_end ? {offer_data[31:8], dropped_count} : offer_data)
                                    : {4'd6, tap_est_addr, lane, 2'b00, lane_value};

endmodule
