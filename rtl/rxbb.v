module rxbb #(
    parameter RAKE_FINGERS = 6
) (
    input  wire        clk_fs,
    input  wire        clk_fs2,
    input  wire        clk_sys,
    input  wire        clk_scan,
    input  wire        rst_smp_n,
    input  wire        rst_sys_n,
    input  wire [63:0] adc_data,
    input  wire [15:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,
    output wire [31:0] rx_data,
    output wire        rx_valid,
    input  wire        rx_ready,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // register reset values, in the order of the copied register bus
    localparam [98:0] CONFIG_RESET = {8'd64, 12'd16, 8'h35, 4'd8, 7'd16, 8'd64, 8'd32, 3'd0, 7'd8, 1'b0, 15'h5D8F,
                                      15'h4D21, 3'b100};

    wire         rate_clock;
    wire         sample_clock;
    wire         system_clock;
    wire         rate_rst_n;
    wire         smp_rst_n;
    wire         sys_rst_n;
    wire         both_rst_n;
    wire         smp_cross_rst_n;
    wire         sys_cross_rst_n;
    wire         either_rst_n;
    wire         fifo_wr_rst_n;
    wire         memory_rst_n;
    wire [98:0]  registers;
    wire [98:0]  copy;
    wire         copied_write;
    wire         reg_write;
    wire [7:0]   reg_write_addr;
    wire [14:0]  reg_write_data;
    wire [7:0]   reg_read_addr;
    wire [14:0]  reg_read_data;
    wire         read_valid;
    wire [31:0]  read_word;
    wire         read_taken;
    wire         est_start;
    wire [7:0]   est_start_addr;
    wire         est_busy;
    wire         est_last_loaded;
    wire         est_req;
    wire [7:0]   est_addr;
    wire         est_done;
    wire         cfg_busy;
    wire         rx_en_live;
    wire         core_idle;
    wire         fifo_wr;
    wire [31:0]  fifo_wdata;
    wire         fifo_full;
    wire         fifo_empty;
    wire [31:0]  fifo_rdata;
    wire         fifo_pop;
    wire [63:0]  slice_smp;
    wire [30:0]  slice_code;
    wire [2:0]   slice_shift;
    wire [87:0]  slice_ctl;
    wire [3:0]   eng_valid;
    wire [3:0]   eng_pass2;
    wire [27:0]  eng_lag;
    wire [127:0] eng_energy;
    wire [31:0]  eng_i;
    wire [31:0]  eng_q;
    wire [3:0]   eng_noise_valid;
    wire [151:0] eng_noise;

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    // clocks
    rate_clock_mux u_rate_mux (
        .clk_fs  (clk_fs),
        .clk_fs2 (clk_fs2),
        .rst_n   (rate_rst_n),
        .select  (copy[1]),
        .clk_out (rate_clock)
    );

    clock_mux2 u_smp_scan_mux (
        .clk0    (rate_clock),
        .clk1    (clk_scan),
        .select  (scan_mode),
        .clk_out (sample_clock)
    );

    clock_mux2 u_sys_scan_mux (
        .clk0    (clk_sys),
        .clk1    (clk_scan),
        .select  (scan_mode),
        .clk_out (system_clock)
    );

    // Resets. The crossing logic of each side resets at once with its own port reset, and with the other
    // port reset only at an edge of its own clock. The rate select resets only with both.
    assign both_rst_n = rst_smp_n || rst_sys_n;

    reset_sync u_smp_rst_sync (
        .clk       (sample_clock),
        .rst_in_n  (rst_smp_n),
        .scan_mode (scan_mode),
        .rst_out_n (smp_rst_n)
    );

    reset_sync u_sys_rst_sync (
        .clk       (system_clock),
        .rst_in_n  (rst_sys_n),
        .scan_mode (scan_mode),
        .rst_out_n (sys_rst_n)
    );

    reset_sync u_rate_rst_sync (
        .clk       (sample_clock),
        .rst_in_n  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rate_rst_n)
    );

    reset_cross_sync u_smp_cross_rst_sync (
        .clk         (sample_clock),
        .rst_in_n    (rst_smp_n),
        .other_rst_n (rst_sys_n),
        .scan_mode   (scan_mode),
        .rst_out_n   (smp_cross_rst_n)
    );

    reset_cross_sync u_sys_cross_rst_sync (
        .clk         (system_clock),
        .rst_in_n    (rst_sys_n),
        .other_rst_n (rst_smp_n),
        .scan_mode   (scan_mode),
        .rst_out_n   (sys_cross_rst_n)
    );

    // The FIFO's write side takes either reset only at a sample edge, so that its pointer and the word it
    // addresses never change between two edges while the receiver, cleared at once, may still be writing.
    assign either_rst_n = rst_smp_n && rst_sys_n;

    reset_cross_sync u_fifo_wr_rst_sync (
        .clk         (sample_clock),
        .rst_in_n    (1'b1),
        .other_rst_n (either_rst_n),
        .scan_mode   (scan_mode),
        .rst_out_n   (fifo_wr_rst_n)
    );

    // the tap memory's write enable takes the sample reset only at a sample edge
    reset_cross_sync u_memory_rst_sync (
        .clk         (sample_clock),
        .rst_in_n    (1'b1),
        .other_rst_n (rst_smp_n),
        .scan_mode   (scan_mode),
        .rst_out_n   (memory_rst_n)
    );

    // system domain
    cmd_decoder u_cmd_decoder (
        .clk            (system_clock),
        .rst_n          (sys_rst_n),
        .cross_rst_n    (sys_cross_rst_n),
        .cmd_data       (cmd_data),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .reg_write      (reg_write),
        .reg_write_addr (reg_write_addr),
        .reg_write_data (reg_write_data),
        .reg_read_addr  (reg_read_addr),
        .reg_read_data  (reg_read_data),
        .read_valid     (read_valid),
        .read_word      (read_word),
        .read_taken     (read_taken),
        .est_start      (est_start),
        .est_addr       (est_start_addr),
        .est_busy       (est_busy)
    );

    reg_file #(
        .RAKE_FINGERS (RAKE_FINGERS)
    ) u_reg_file (
        .clk          (system_clock),
        .rst_n        (sys_rst_n),
        .scan_en      (scan_en),
        .write        (reg_write),
        .write_addr   (reg_write_addr),
        .write_data   (reg_write_data),
        .read_addr    (reg_read_addr),
        .read_data    (reg_read_data),
        .copied_write (copied_write),
        .config_bus   (registers)
    );

    rx_output u_rx_output (
        .clk          (system_clock),
        .rst_n        (sys_rst_n),
        .scan_en      (scan_en),
        .both_running (sys_cross_rst_n),
        .reg_valid    (read_valid),
        .reg_word     (read_word),
        .reg_taken    (read_taken),
        .fifo_empty   (fifo_empty),
        .fifo_data    (fifo_rdata),
        .fifo_pop     (fifo_pop),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .rx_ready     (rx_ready)
    );

    // crossings
    cfg_transfer #(
        .RESET_VALUE (CONFIG_RESET)
    ) u_cfg_transfer (
        .scan_en      (scan_en),
        .sys_clk      (system_clock),
        .sys_rst_n    (sys_cross_rst_n),
        .copied_write (copied_write),
        .registers    (registers),
        .smp_clk      (sample_clock),
        .smp_rst_n    (smp_cross_rst_n),
        .rate_rst_n   (rate_rst_n),
        .core_idle    (core_idle),
        .cfg_busy     (cfg_busy),
        .rx_en_live   (rx_en_live),
        .copy         (copy)
    );

    // An estimate read that the system side has taken outlives a reset of the sample side, until its
    // fourth word enters the output stage. The sample side's end of the handshake resets with the FIFO's
    // write side, so that its words always find the FIFO running.
    assign est_last_loaded = fifo_pop && fifo_rdata[31:28] == 4'd6 && fifo_rdata[19:18] == 2'd3;

    est_read_transfer u_est_transfer (
        .scan_en     (scan_en),
        .sys_clk     (system_clock),
        .sys_rst_n   (sys_rst_n),
        .start       (est_start),
        .start_addr  (est_start_addr),
        .last_loaded (est_last_loaded),
        .busy        (est_busy),
        .smp_clk     (sample_clock),
        .smp_rst_n   (fifo_wr_rst_n),
        .est_req     (est_req),
        .est_addr    (est_addr),
        .est_done    (est_done)
    );

    async_fifo u_rx_fifo (
        .scan_en  (scan_en),
        .wr_clk   (sample_clock),
        .wr_rst_n (fifo_wr_rst_n),
        .wr_en    (fifo_wr),
        .wr_data  (fifo_wdata),
        .full     (fifo_full),
        .rd_clk   (system_clock),
        .rd_rst_n (sys_cross_rst_n),
        .rd_en    (fifo_pop),
        .rd_data  (fifo_rdata),
        .empty    (fifo_empty)
    );

    // sample domain
    rx_core #(
        .RAKE_FINGERS (RAKE_FINGERS)
    ) u_core (
        .clk             (sample_clock),
        .rst_n           (smp_rst_n),
        .memory_rst_n    (memory_rst_n),
        .scan_en         (scan_en),
        .adc_data        (adc_data),
        .cfg_rx_en       (copy[0]),
        .cfg_rate        (copy[1]),
        .cfg_dc_en       (copy[2]),
        .cfg_code        (copy[33:3]),
        .cfg_block_n     (copy[40:34]),
        .cfg_acc_shift   (copy[43:41]),
        .cfg_det_factor  (copy[51:44]),
        .cfg_fp_factor   (copy[59:52]),
        .cfg_win_back    (copy[66:60]),
        .cfg_soft_shift  (copy[70:67]),
        .cfg_sfd_pattern (copy[78:71]),
        .cfg_payload_len (copy[90:79]),
        .cfg_sfd_timeout (copy[98:91]),
        .cfg_busy        (cfg_busy),
        .rx_en_live      (rx_en_live),
        .core_idle       (core_idle),
        .est_req         (est_req),
        .est_addr        (est_addr),
        .est_done        (est_done),
        .fifo_wr         (fifo_wr),
        .fifo_wdata      (fifo_wdata),
        .fifo_full       (fifo_full),
        .slice_smp       (slice_smp),
        .slice_code      (slice_code),
        .slice_shift     (slice_shift),
        .slice_ctl       (slice_ctl),
        .eng_valid       (eng_valid),
        .eng_pass2       (eng_pass2),
        .eng_lag         (eng_lag),
        .eng_energy      (eng_energy),
        .eng_i           (eng_i),
        .eng_q           (eng_q),
        .eng_noise_valid (eng_noise_valid),
        .eng_noise       (eng_noise)
    );

    corr_slice u_slice0 (
        .clk             (sample_clock),
        .rst_n           (smp_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (2'b00),
        .scan_out        (),
        .smp_data        (slice_smp[15:0]),
        .cfg_code        (slice_code),
        .cfg_shift       (slice_shift),
        .ctl_run         (slice_ctl[21]),
        .ctl_acc         (slice_ctl[20]),
        .ctl_first       (slice_ctl[19]),
        .ctl_last        (slice_ctl[18]),
        .ctl_end         (slice_ctl[17]),
        .ctl_buf         (slice_ctl[16]),
        .ctl_lag         (slice_ctl[15:9]),
        .ctl_p2          (slice_ctl[8]),
        .ctl_p2_buf      (slice_ctl[7]),
        .ctl_p2_lag      (slice_ctl[6:0]),
        .eng_valid       (eng_valid[0]),
        .eng_pass2       (eng_pass2[0]),
        .eng_lag         (eng_lag[6:0]),
        .eng_energy      (eng_energy[31:0]),
        .eng_i           (eng_i[7:0]),
        .eng_q           (eng_q[7:0]),
        .eng_noise_valid (eng_noise_valid[0]),
        .eng_noise       (eng_noise[37:0])
    );

    corr_slice u_slice1 (
        .clk             (sample_clock),
        .rst_n           (smp_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (2'b00),
        .scan_out        (),
        .smp_data        (slice_smp[31:16]),
        .cfg_code        (slice_code),
        .cfg_shift       (slice_shift),
        .ctl_run         (slice_ctl[43]),
        .ctl_acc         (slice_ctl[42]),
        .ctl_first       (slice_ctl[41]),
        .ctl_last        (slice_ctl[40]),
        .ctl_end         (slice_ctl[39]),
        .ctl_buf         (slice_ctl[38]),
        .ctl_lag         (slice_ctl[37:31]),
        .ctl_p2          (slice_ctl[30]),
        .ctl_p2_buf      (slice_ctl[29]),
        .ctl_p2_lag      (slice_ctl[28:22]),
        .eng_valid       (eng_valid[1]),
        .eng_pass2       (eng_pass2[1]),
        .eng_lag         (eng_lag[13:7]),
        .eng_energy      (eng_energy[63:32]),
        .eng_i           (eng_i[15:8]),
        .eng_q           (eng_q[15:8]),
        .eng_noise_valid (eng_noise_valid[1]),
        .eng_noise       (eng_noise[75:38])
    );

    corr_slice u_slice2 (
        .clk             (sample_clock),
        .rst_n           (smp_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (2'b00),
        .scan_out        (),
        .smp_data        (slice_smp[47:32]),
        .cfg_code        (slice_code),
        .cfg_shift       (slice_shift),
        .ctl_run         (slice_ctl[65]),
        .ctl_acc         (slice_ctl[64]),
        .ctl_first       (slice_ctl[63]),
        .ctl_last        (slice_ctl[62]),
        .ctl_end         (slice_ctl[61]),
        .ctl_buf         (slice_ctl[60]),
        .ctl_lag         (slice_ctl[59:53]),
        .ctl_p2          (slice_ctl[52]),
        .ctl_p2_buf      (slice_ctl[51]),
        .ctl_p2_lag      (slice_ctl[50:44]),
        .eng_valid       (eng_valid[2]),
        .eng_pass2       (eng_pass2[2]),
        .eng_lag         (eng_lag[20:14]),
        .eng_energy      (eng_energy[95:64]),
        .eng_i           (eng_i[23:16]),
        .eng_q           (eng_q[23:16]),
        .eng_noise_valid (eng_noise_valid[2]),
        .eng_noise       (eng_noise[113:76])
    );

    corr_slice u_slice3 (
        .clk             (sample_clock),
        .rst_n           (smp_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (2'b00),
        .scan_out        (),
        .smp_data        (slice_smp[63:48]),
        .cfg_code        (slice_code),
        .cfg_shift       (slice_shift),
        .ctl_run         (slice_ctl[87]),
        .ctl_acc         (slice_ctl[86]),
        .ctl_first       (slice_ctl[85]),
        .ctl_last        (slice_ctl[84]),
        .ctl_end         (slice_ctl[83]),
        .ctl_buf         (slice_ctl[82]),
        .ctl_lag         (slice_ctl[81:75]),
        .ctl_p2          (slice_ctl[74]),
        .ctl_p2_buf      (slice_ctl[73]),
        .ctl_p2_lag      (slice_ctl[72:66]),
        .eng_valid       (eng_valid[3]),
        .eng_pass2       (eng_pass2[3]),
        .eng_lag         (eng_lag[27:21]),
        .eng_energy      (eng_energy[127:96]),
        .eng_i           (eng_i[31:24]),
        .eng_q           (eng_q[31:24]),
        .eng_noise_valid (eng_noise_valid[3]),
        .eng_noise       (eng_noise[151:114])
    );

endmodule
