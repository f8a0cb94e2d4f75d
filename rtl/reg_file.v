module reg_file #(
    parameter RAKE_FINGERS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [7:0]  write_addr,
    input  wire [14:0] write_data,
    input  wire [7:0]  read_addr,
    output reg  [14:0] read_data,
    output wire        copied_write,
    output wire [98:0] config_bus
);

    localparam [14:0] ID = 15'h5231;
    localparam [2:0]  FINGERS = RAKE_FINGERS;

    reg  [2:0]  ctrl;
    reg  [14:0] code_lo;
    reg  [14:0] code_mid;
    reg         code_hi;
    reg  [6:0]  block_n;
    reg  [2:0]  acc_shift;
    reg  [7:0]  det_factor;
    reg  [7:0]  fp_factor;
    reg  [6:0]  win_back;
    reg  [3:0]  soft_shift;
    reg  [7:0]  sfd_pattern;
    reg  [11:0] payload_len;
    reg  [7:0]  sfd_timeout;
    reg  [14:0] scratch;
    wire        code_lo_clk;
    wire        code_mid_clk;
    wire        block_n_clk;
    wire        det_factor_clk;
    wire        fp_factor_clk;
    wire        win_back_clk;
    wire        sfd_pattern_clk;
    wire        payload_len_clk;
    wire        sfd_timeout_clk;
    wire        scratch_clk;

    // address decode
    wire write_ctrl = write && write_addr == 8'h01;
    wire write_code_lo = write && write_addr == 8'h02;
    wire write_code_mid = write && write_addr == 8'h03;
    wire write_code_hi = write && write_addr == 8'h04;
    wire write_block_n = write && write_addr == 8'h05;
    wire write_acc_shift = write && write_addr == 8'h06;
    wire write_det_factor = write && write_addr == 8'h07;
    wire write_fp_factor = write && write_addr == 8'h08;
    wire write_win_back = write && write_addr == 8'h09;
    wire write_soft_shift = write && write_addr == 8'h0A;
    wire write_sfd_pattern = write && write_addr == 8'h0B;
    wire write_payload_len = write && write_addr == 8'h0C;
    wire write_sfd_timeout = write && write_addr == 8'h0D;
    wire write_scratch = write && write_addr == 8'h0F;

    assign copied_write = write && write_addr >= 8'h01 && write_addr <= 8'h0D;

    // ranged registers clip the written value
    wire [6:0]  block_n_clipped = write_data < 15'd2 ? 7'd2 : write_data > 15'd64 ? 7'd64 : write_data[6:0];
    wire [6:0]  win_back_clipped = write_data > 15'd123 ? 7'd123 : write_data[6:0];
    wire [11:0] payload_len_clipped = write_data == 15'd0 ? 12'd1 : write_data > 15'd4095 ? 12'd4095 : write_data[11:0];

    // narrow registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 3'b100;
            code_hi <= 1'b0;
            acc_shift <= 3'd0;
            soft_shift <= 4'd8;
        end else begin
            if (write_ctrl) begin
                ctrl <= write_data[2:0];
            end
            if (write_code_hi) begin
                code_hi <= write_data[0];
            end
            if (write_acc_shift) begin
                acc_shift <= write_data[2:0];
            end
            if (write_soft_shift) begin
                soft_shift <= write_data[3:0];
            end
        end
    end

    // gated registers. each gate also opens in reset, so that a reset held low from power-up reaches the
    // registers in simulation as it does in silicon
    clock_gate u_code_lo_gate (
        .clk_in      (clk),
        .enable      (write_code_lo || !rst_n),
        .test_enable (scan_en),
        .clk_out     (code_lo_clk)
    );

    always @(posedge code_lo_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_lo <= 15'h4D21;
        end else begin
            code_lo <= write_data;
        end
    end

    clock_gate u_code_mid_gate (
        .clk_in      (clk),
        .enable      (write_code_mid || !rst_n),
        .test_enable (scan_en),
        .clk_out     (code_mid_clk)
    );

    always @(posedge code_mid_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_mid <= 15'h5D8F;
        end else begin
            code_mid <= write_data;
        end
    end

    clock_gate u_block_n_gate (
        .clk_in      (clk),
        .enable      (write_block_n || !rst_n),
        .test_enable (scan_en),
        .clk_out     (block_n_clk)
    );

    always @(posedge block_n_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_n <= 7'd8;
        end else begin
            block_n <= block_n_clipped;
        end
    end

    clock_gate u_det_factor_gate (
        .clk_in      (clk),
        .enable      (write_det_factor || !rst_n),
        .test_enable (scan_en),
        .clk_out     (det_factor_clk)
    );

    always @(posedge det_factor_clk or negedge rst_n) begin
        if (!rst_n) begin
            det_factor <= 8'd32;
        end else begin
            det_factor <= write_data[7:0];
        end
    end

    clock_gate u_fp_factor_gate (
        .clk_in      (clk),
        .enable      (write_fp_factor || !rst_n),
        .test_enable (scan_en),
        .clk_out     (fp_factor_clk)
    );

    always @(posedge fp_factor_clk or negedge rst_n) begin
        if (!rst_n) begin
            fp_factor <= 8'd64;
        end else begin
            fp_factor <= write_data[7:0];
        end
    end

    clock_gate u_win_back_gate (
        .clk_in      (clk),
        .enable      (write_win_back || !rst_n),
        .test_enable (scan_en),
        .clk_out     (win_back_clk)
    );

    always @(posedge win_back_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_back <= 7'd16;
        end else begin
            win_back <= win_back_clipped;
        end
    end

    clock_gate u_sfd_pattern_gate (
        .clk_in      (clk),
        .enable      (write_sfd_pattern || !rst_n),
        .test_enable (scan_en),
        .clk_out     (sfd_pattern_clk)
    );

    always @(posedge sfd_pattern_clk or negedge rst_n) begin
        if (!rst_n) begin
            sfd_pattern <= 8'h35;
        end else begin
            sfd_pattern <= write_data[7:0];
        end
    end

    clock_gate u_payload_len_gate (
        .clk_in      (clk),
        .enable      (write_payload_len || !rst_n),
        .test_enable (scan_en),
        .clk_out     (payload_len_clk)
    );

    always @(posedge payload_len_clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_len <= 12'd16;
        end else begin
            payload_len <= payload_len_clipped;
        end
    end

    clock_gate u_sfd_timeout_gate (
        .clk_in      (clk),
        .enable      (write_sfd_timeout || !rst_n),
        .test_enable (scan_en),
        .clk_out     (sfd_timeout_clk)
    );

    always @(posedge sfd_timeout_clk or negedge rst_n) begin
        if (!rst_n) begin
            sfd_timeout <= 8'd64;
        end else begin
            sfd_timeout <= write_data[7:0];
        end
    end

    clock_gate u_scratch_gate (
        .clk_in      (clk),
        .enable      (write_scratch || !rst_n),
        .test_enable (scan_en),
        .clk_out     (scratch_clk)
    );

    always @(posedge scratch_clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= 15'd0;
        end else begin
            scratch <= write_data;
        end
    end

    // read port
    always @(*) begin
        case (read_addr)
            8'h00: read_data = ID;
            8'h01: read_data = {12'd0, ctrl};
            8'h02: read_data = code_lo;
            8'h03: read_data = code_mid;
            8'h04: read_data = {14'd0, code_hi};
            8'h05: read_data = {8'd0, block_n};
            8'h06: read_data = {12'd0, acc_shift};
            8'h07: read_data = {7'd0, det_factor};
            8'h08: read_data = {7'd0, fp_factor};
            8'h09: read_data = {8'd0, win_back};
            8'h0A: read_data = {11'd0, soft_shift};
            8'h0B: read_data = {7'd0, sfd_pattern};
            8'h0C: read_data = {3'd0, payload_len};
            8'h0D: read_data = {7'd0, sfd_timeout};
            8'h0E: read_data = {12'd0, FINGERS};
            8'h0F: read_data = scratch;
            default: read_data = 15'd0;
        endcase
    end

    // copied registers, in the order the receiver's copy unpacks them
    assign config_bus = {sfd_timeout, payload_len, sfd_pattern, soft_shift, win_back, fp_factor, det_factor, acc_shift,
                         block_n, code_hi, code_mid, code_lo, ctrl};

endmodule
