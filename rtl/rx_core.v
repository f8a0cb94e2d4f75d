module rx_core #(
    parameter RAKE_FINGERS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         memory_rst_n,
    input  wire         scan_en,
    input  wire [63:0]  adc_data,
    input  wire         cfg_rx_en,
    input  wire         cfg_rate,
    input  wire         cfg_dc_en,
    input  wire [30:0]  cfg_code,
    input  wire [6:0]   cfg_block_n,
    input  wire [2:0]   cfg_acc_shift,
    input  wire [7:0]   cfg_det_factor,
    input  wire [7:0]   cfg_fp_factor,
    input  wire [6:0]   cfg_win_back,
    input  wire [3:0]   cfg_soft_shift,
    input  wire [7:0]   cfg_sfd_pattern,
    input  wire [11:0]  cfg_payload_len,
    input  wire [7:0]   cfg_sfd_timeout,
    input  wire         cfg_busy,
    input  wire         rx_en_live,
    output wire         core_idle,
    input  wire         est_req,
    input  wire [7:0]   est_addr,
    output wire         est_done,
    output wire         fifo_wr,
    output wire [31:0]  fifo_wdata,
    input  wire         fifo_full,
    output wire [63:0]  slice_smp,
    output wire [30:0]  slice_code,
    output wire [2:0]   slice_shift,
    output wire [87:0]  slice_ctl,
    input  wire [3:0]   eng_valid,
    input  wire [3:0]   eng_pass2,
    input  wire [27:0]  eng_lag,
    input  wire [127:0] eng_energy,
    input  wire [31:0]  eng_i,
    input  wire [31:0]  eng_q,
    input  wire [3:0]   eng_noise_valid,
    input  wire [151:0] eng_noise
);

    // front end
    wire [63:0] sample_word;
    wire [39:0] word_index;

    adc_frontend u_frontend (
        .clk         (clk),
        .rst_n       (rst_n),
        .adc_data    (adc_data),
        .dc_enable   (cfg_dc_en),
        .sample_word (sample_word),
        .word_index  (word_index)
    );

    // sequencer and distribution
    wire        result_enable;
    wire        detector_active;
    wire        abort;
    wire [14:0] block_first_word;
    wire        decision_valid;
    wire        detected;
    wire [6:0]  window_start;
    wire        estimate_done;
    wire [39:0] word_time;
    wire        rake_start;
    wire [39:0] rake_first_word;
    wire [39:0] block_last_word;
    wire        rake_done;

    rx_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .memory_rst_n     (memory_rst_n),
        .scan_en          (scan_en),
        .cfg_rx_en        (cfg_rx_en),
        .cfg_rate         (cfg_rate),
        .cfg_busy         (cfg_busy),
        .rx_en_live       (rx_en_live),
        .cfg_block_n      (cfg_block_n),
        .cfg_code         (cfg_code),
        .cfg_acc_shift    (cfg_acc_shift),
        .sample_word      (sample_word),
        .word_index       (word_index),
        .core_idle        (core_idle),
        .detector_active  (detector_active),
        .slice_smp        (slice_smp),
        .slice_code       (slice_code),
        .slice_shift      (slice_shift),
        .slice_ctl        (slice_ctl),
        .result_enable    (result_enable),
        .abort            (abort),
        .block_first_word (block_first_word),
        .decision_valid   (decision_valid),
        .detected         (detected),
        .window_start     (window_start),
        .estimate_done    (estimate_done),
        .word_time        (word_time),
        .rake_start       (rake_start),
        .rake_first_word  (rake_first_word),
        .block_last_word  (block_last_word),
        .rake_done        (rake_done)
    );

    // sample buffer, written with the word that leaves dc removal
    wire        buffer_read;
    wire [8:0]  buffer_read_index;
    wire [63:0] buffer_read_data;

    sample_buffer u_sample_buffer (
        .clk      (clk),
        .scan_en  (scan_en),
        .wr_en    (~core_idle),
        .wr_index (word_index[8:0]),
        .wr_data  (sample_word),
        .rd_en    (buffer_read),
        .rd_index (buffer_read_index),
        .rd_data  (buffer_read_data)
    );

    // peak detector
    wire [7*RAKE_FINGERS-1:0] finger_u;
    wire [2*RAKE_FINGERS-1:0] finger_p;
    wire [6:0]                first_path_u;
    wire [1:0]                first_path_p;
    wire                      estimate_buffer;
    wire                      tap_write;
    wire [7:0]                tap_address;
    wire [63:0]               tap_data;
    wire                      detector_word_valid;
    wire [31:0]               detector_word_data;

    peak_detector #(
        .RAKE_FINGERS (RAKE_FINGERS)
    ) u_peak_detector (
        .clk              (clk),
        .rst_n            (rst_n),
        .memory_rst_n     (memory_rst_n),
        .scan_en          (scan_en),
        .result_enable    (result_enable),
        .active           (detector_active),
        .flush            (abort),
        .det_factor       (cfg_det_factor),
        .fp_factor        (cfg_fp_factor),
        .win_back         (cfg_win_back),
        .block_first_word (block_first_word),
        .eng_valid        (eng_valid),
        .eng_pass2        (eng_pass2),
        .eng_lag          (eng_lag),
        .eng_energy       (eng_energy),
        .eng_i            (eng_i),
        .eng_q            (eng_q),
        .eng_noise_valid  (eng_noise_valid),
        .eng_noise        (eng_noise),
        .decision_valid   (decision_valid),
        .detected         (detected),
        .window_start     (window_start),
        .estimate_done    (estimate_done),
        .estimate_buffer  (estimate_buffer),
        .finger_u         (finger_u),
        .finger_p         (finger_p),
        .first_path_u     (first_path_u),
        .first_path_p     (first_path_p),
        .tap_write        (tap_write),
        .tap_address      (tap_address),
        .tap_data         (tap_data),
        .word_valid       (detector_word_valid),
        .word_data        (detector_word_data)
    );

    // tap memory
    wire        rake_tap_req;
    wire [7:0]  rake_tap_addr;
    wire        rake_tap_rvalid;
    wire [63:0] rake_tap_rdata;
    wire        estimate_req;
    wire [7:0]  estimate_addr;
    wire        estimate_rvalid;
    wire [63:0] estimate_rdata;

    tap_memory u_tap_memory (
        .clk          (clk),
        .rst_n        (rst_n),
        .memory_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .wr_en        (tap_write),
        .wr_addr      (tap_address),
        .wr_data      (tap_data),
        .rake_req     (rake_tap_req),
        .rake_addr    (rake_tap_addr),
        .rake_rvalid  (rake_tap_rvalid),
        .rake_rdata   (rake_tap_rdata),
        .est_req      (estimate_req),
        .est_addr     (estimate_addr),
        .est_rvalid   (estimate_rvalid),
        .est_rdata    (estimate_rdata)
    );

    // demodulator
    wire        rake_word_valid;
    wire [31:0] rake_word_data;

    rake #(
        .RAKE_FINGERS (RAKE_FINGERS)
    ) u_rake (
        .clk             (clk),
        .rst_n           (rst_n),
        .memory_rst_n    (memory_rst_n),
        .scan_en         (scan_en),
        .cfg_code        (cfg_code),
        .cfg_soft_shift  (cfg_soft_shift),
        .cfg_sfd_pattern (cfg_sfd_pattern),
        .cfg_payload_len (cfg_payload_len),
        .cfg_sfd_timeout (cfg_sfd_timeout),
        .word_time       (word_time),
        .start           (rake_start),
        .start_r0        (rake_first_word),
        .start_end       (block_last_word),
        .finger_u        (finger_u),
        .finger_p        (finger_p),
        .fp_u            (first_path_u),
        .fp_p            (first_path_p),
        .est_buf         (estimate_buffer),
        .abort           (abort),
        .tap_req         (rake_tap_req),
        .tap_addr        (rake_tap_addr),
        .tap_rvalid      (rake_tap_rvalid),
        .tap_rdata       (rake_tap_rdata),
        .buf_rd_en       (buffer_read),
        .buf_rd_index    (buffer_read_index),
        .buf_rd_data     (buffer_read_data),
        .word_valid      (rake_word_valid),
        .word_data       (rake_word_data),
        .done            (rake_done)
    );

    // receive words into the fifo
    rx_word_merge u_word_merge (
        .clk                 (clk),
        .rst_n               (rst_n),
        .memory_rst_n        (memory_rst_n),
        .scan_en             (scan_en),
        .detector_word_valid (detector_word_valid),
        .detector_word_data  (detector_word_data),
        .rake_word_valid     (rake_word_valid),
        .rake_word_data      (rake_word_data),
        .abort               (abort),
        .est_req             (est_req),
        .est_addr            (est_addr),
        .est_done            (est_done),
        .tap_est_req         (estimate_req),
        .tap_est_addr        (estimate_addr),
        .tap_est_rvalid      (estimate_rvalid),
        .tap_est_rdata       (estimate_rdata),
        .fifo_wr             (fifo_wr),
        .fifo_wdata          (fifo_wdata),
        .fifo_full           (fifo_full)
    );

endmodule
