module rx_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        both_running,
    input  wire        reg_valid,
    input  wire [31:0] reg_word,
    output wire        reg_taken,
    input  wire        fifo_empty,
    input  wire [31:0] fifo_data,
    output wire        fifo_pop,
    output reg         rx_valid,
    output reg  [31:0] rx_data,
    input  wire        rx_ready
);

    wire free = !rx_valid || rx_ready;
    wire load = reg_taken || fifo_pop;
    wire data_clk;

    // a register word goes ahead of the fifo
    assign reg_taken = free && both_running && reg_valid;
    assign fifo_pop = free && both_running && !reg_valid && !fifo_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
        end else if (free) begin
            rx_valid <= load;
        end
    end

    clock_gate u_data_gate (
        .clk_in      (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .clk_out     (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_data <= 32'd0;
        end else begin
            rx_data <= reg_valid ? reg_word : fifo_data;
        end
    end

endmodule
