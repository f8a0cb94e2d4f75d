module cfg_transfer #(
    parameter [98:0] RESET_VALUE = 99'd0
) (
    input  wire        scan_en,
    input  wire        sys_clk,
    input  wire        sys_rst_n,
    input  wire        copied_write,
    input  wire [98:0] registers,
    input  wire        smp_clk,
    input  wire        smp_rst_n,
    input  wire        rate_rst_n,
    input  wire        core_idle,
    output wire        cfg_busy,
    output wire        rx_en_live,
    output wire [98:0] copy
);

    reg         changed;
    reg         request;
    reg         stale;
    reg  [98:0] snapshot;
    wire        snapshot_clk;
    wire        acknowledge_at_sys;
    reg         acknowledge;
    wire        request_at_smp;
    wire        stale_at_smp;
    reg  [96:0] copy_upper;
    reg         copy_rate;
    reg         copy_rx_en;
    wire        copy_clk;

    // system side: one snapshot in flight, a newer one follows its acknowledge
    wire pending = request != acknowledge_at_sys;
    wire take = changed && !pending;
    wire changed_next = copied_write || (changed && !take);

    always @(posedge sys_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            changed <= 1'b1;
            request <= 1'b0;
            stale <= 1'b1;
        end else begin
            changed <= changed_next;
            if (take) begin
                request <= !request;
            end
            stale <= changed_next || take || pending;
        end
    end

    clock_gate u_snapshot_gate (
        .clk_in      (sys_clk),
        .enable      (take || !sys_rst_n),
        .test_enable (scan_en),
        .clk_out     (snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            snapshot <= RESET_VALUE;
        end else begin
            snapshot <= registers;
        end
    end

    sync_bit u_acknowledge_sync (
        .clk      (sys_clk),
        .rst_n    (sys_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_at_sys)
    );

    // sample side
    sync_bit u_request_sync (
        .clk      (smp_clk),
        .rst_n    (smp_rst_n),
        .data_in  (request),
        .data_out (request_at_smp)
    );

    // stale covers a write from the edge that takes it, so that a copy lagging the registers never looks
    // current to the core while the write is still on its way
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_stale_sync (
        .clk      (smp_clk),
        .rst_n    (smp_rst_n),
        .data_in  (stale),
        .data_out (stale_at_smp)
    );

    sync_bit u_rx_en_sync (
        .clk      (smp_clk),
        .rst_n    (smp_rst_n),
        .data_in  (registers[0]),
        .data_out (rx_en_live)
    );

    wire pending_at_smp = request_at_smp != acknowledge;
    wire load = pending_at_smp && core_idle;

    assign cfg_busy = pending_at_smp || stale_at_smp;

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            acknowledge <= 1'b0;
        end else if (load) begin
            acknowledge <= !acknowledge;
        end
    end

    clock_gate u_copy_gate (
        .clk_in      (smp_clk),
        .enable      (load || !smp_rst_n),
        .test_enable (scan_en),
        .clk_out     (copy_clk)
    );

    always @(posedge copy_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            copy_upper <= RESET_VALUE[98:2];
            copy_rx_en <= RESET_VALUE[0];
        end else begin
            copy_upper <= snapshot[98:2];
            copy_rx_en <= snapshot[0];
        end
    end

    // the rate select resets only with both domains, so that a reset of one never reverses a switch. it stays
    // off the gated clock, which also runs during a reset of the sample side
    always @(posedge smp_clk or negedge rate_rst_n) begin
        if (!rate_rst_n) begin
            copy_rate <= RESET_VALUE[1];
        end else if (load) begin
            copy_rate <= snapshot[1];
        end
    end

    assign copy = {copy_upper, copy_rate, copy_rx_en};

endmodule
