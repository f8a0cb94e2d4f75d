module est_read_transfer (
    input  wire       scan_en,
    input  wire       sys_clk,
    input  wire       sys_rst_n,
    input  wire       start,
    input  wire [7:0] start_addr,
    input  wire       last_loaded,
    output wire       busy,
    input  wire       smp_clk,
    input  wire       smp_rst_n,
    output wire       est_req,
    output wire [7:0] est_addr,
    input  wire       est_done
);

    reg        request;
    reg  [7:0] address;
    wire       address_clk;
    wire       acknowledge_at_sys;
    reg        acknowledge;
    wire       request_at_smp;

    // A four-phase handshake whose request stays high until the read's fourth word has entered the
    // output stage, so that a read whose words a reset of the sample side empties from the FIFO is
    // made again in full after the release. The acknowledge only closes the handshake.
    always @(posedge sys_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (last_loaded) begin
            request <= 1'b0;
        end
    end

    clock_gate u_address_gate (
        .clk_in      (sys_clk),
        .enable      (start || !sys_rst_n),
        .test_enable (scan_en),
        .clk_out     (address_clk)
    );

    always @(posedge address_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            address <= 8'd0;
        end else begin
            address <= start_addr;
        end
    end

    sync_bit u_acknowledge_sync (
        .clk      (sys_clk),
        .rst_n    (sys_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_at_sys)
    );

    assign busy = request || acknowledge_at_sys;

    // sample side
    sync_bit u_request_sync (
        .clk      (smp_clk),
        .rst_n    (smp_rst_n),
        .data_in  (request),
        .data_out (request_at_smp)
    );

    assign est_req = request_at_smp && !acknowledge;
    assign est_addr = address;

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            acknowledge <= 1'b0;
        end else if (est_req && est_done) begin
            acknowledge <= 1'b1;
        end else if (!request_at_smp) begin
            acknowledge <= 1'b0;
        end
    end

endmodule
