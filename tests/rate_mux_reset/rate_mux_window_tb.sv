module rate_mux_window_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime FS2_PERIOD = 16.026;
  localparam realtime SYS_PERIOD = 26.042;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 210.0;
  localparam realtime SETTLE = 600.0;
  localparam int      WAIT_CYCLES = 200;
  localparam int      MESSAGE_LIMIT = 20;

  localparam logic [15:0] WRITE_CTRL = 16'h9001;
  localparam logic [15:0] NARROW_CTRL = 16'h0006;

  logic        clk_fs;
  logic        clk_fs2;
  logic        clk_sys;
  logic        clk_scan;
  logic        rst_smp_n;
  logic        rst_sys_n;
  logic [63:0] adc_data;
  logic [15:0] cmd_data;
  logic        cmd_valid;
  wire         cmd_ready;
  wire  [31:0] rx_data;
  wire         rx_valid;
  logic        rx_ready;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  rxbb dut (
    .clk_fs    (clk_fs),
    .clk_fs2   (clk_fs2),
    .clk_sys   (clk_sys),
    .clk_scan  (clk_scan),
    .rst_smp_n (rst_smp_n),
    .rst_sys_n (rst_sys_n),
    .adc_data  (adc_data),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // settings. In mode switch the reset ports fall from + n * step ns after the falling edge of clk_fs2 at which
  // the narrow-rate second stage takes the first stage's 1; in mode narrow as long after a falling edge of clk_fs2
  // while narrow rate runs
  string   label;
  string   mode;
  realtime phase;
  realtime from;
  realtime step;
  int      count;
  bit      configured;

  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "no SDF file given (+sdf=FILE)");
    if (!$value$plusargs("label=%s", label)) label = "unnamed";
    if (!$value$plusargs("mode=%s", mode)) mode = "switch";
    if (mode != "switch" && mode != "narrow") $fatal(1, "unknown mode %s", mode);
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    if (!$value$plusargs("from=%f", from)) from = -3.0;
    if (!$value$plusargs("step=%f", step)) step = 0.01;
    if (!$value$plusargs("count=%d", count)) count = 400;
    tracing = $test$plusargs("trace");
    $sdf_annotate(sdf_file, dut);
    configured = 1'b1;
  end

  initial begin
    clk_fs = 1'b0;
    forever #(FS_PERIOD / 2) clk_fs = !clk_fs;
  end

  initial begin
    clk_fs2 = 1'b0;
    wait (configured);
    #(FS_PERIOD / 2 + phase);
    forever begin
      clk_fs2 = !clk_fs2;
      #(FS2_PERIOD / 2);
    end
  end

  initial begin
    clk_sys = 1'b0;
    wait (configured);
    #(3.7);
    forever begin
      clk_sys = !clk_sys;
      #(SYS_PERIOD / 2);
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = !clk_scan;
  end

  // probes on the routed netlist
  wire fs_stage1 = dut.\u_rate_mux.fs_stage1 ;
  wire fs_enable = dut.\u_rate_mux.fs_stage2 ;
  wire fs2_stage1 = dut.\u_rate_mux.fs2_stage1 ;
  wire fs2_enable = dut.\u_rate_mux.fs2_stage2 ;
  wire fs_gated = dut.\u_rate_mux.u_gate_fs.u_cell .GCLK;
  wire fs2_gated = dut.\u_rate_mux.u_gate_fs2.u_cell .GCLK;

  wire select = dut.\u_cfg_transfer.copy_rate ;
  wire fs_stage1_clock = dut.\u_rate_mux.fs_stage1$_DFF_N_ .CLK;
  wire fs_stage1_data = dut.\u_rate_mux.fs_stage1$_DFF_N_ .D;
  wire fs2_stage2_clock = dut.\u_rate_mux.fs2_stage2$_DFF_N_ .CLK;

  bit measuring;

  pulse_watch #(
    .NAME ("rate mux output")
  ) u_mux_watch (
    .clock     (dut.\u_rate_mux.u_out_buf.u_inv .Y),
    .measuring (measuring)
  );

  pulse_watch #(
    .NAME ("tree root")
  ) u_root_watch (
    .clock     (dut.\u_smp_scan_mux.u_cell .X),
    .measuring (measuring)
  );

  int      errors;
  int      messages;
  realtime both_enabled_from;
  realtime both_enabled_time;
  int      both_high;
  realtime last_fs2_fall;
  realtime fs_stage1_rise;
  realtime fs2_gated_rise;

  function automatic void report(input string text);
    errors++;
    if (messages++ < MESSAGE_LIMIT) $display("%0.4f ns: %s", $realtime, text);
  endfunction

  always @(negedge clk_fs2) last_fs2_fall = $realtime;

  // the narrow-rate gate's enable against its clock pin: the latch closes at the rising edge, so an enable that
  // changes close to it can cut a pulse
  localparam realtime GATE_MARGIN = 0.2;

  wire     gate_clock = dut.\u_rate_mux.u_gate_fs2.u_cell .CLK;
  realtime last_gate_rise = -1.0e9;
  realtime last_gate_change = -1.0e9;
  realtime setup_margin = 1.0e9;
  realtime hold_margin = 1.0e9;
  int      close_changes;

  always @(posedge gate_clock) begin
    last_gate_rise = $realtime;
    if (measuring && $realtime - last_gate_change < setup_margin) setup_margin = $realtime - last_gate_change;
    if (measuring && $realtime - last_gate_change < GATE_MARGIN) close_changes++;
  end

  always @(fs2_enable) begin
    last_gate_change = $realtime;
    if (measuring && $realtime - last_gate_rise < hold_margin) hold_margin = $realtime - last_gate_rise;
    if (measuring && $realtime - last_gate_rise < GATE_MARGIN) close_changes++;
  end

  // with +trace, every change of the nets that decide the case, from 30 ns before the reset to 30 ns after
  bit      tracing;
  realtime trace_from = 1.0e12;

  always @(select or fs2_stage1 or fs2_enable or fs_stage1_data or fs_stage1_clock or fs2_stage2_clock or fs_stage1
           or fs_enable or fs_gated or fs2_gated or rst_smp_n) begin
    if (tracing && $realtime >= trace_from && $realtime <= trace_from + 60.0) begin
      $display("trace %0.4f: clk_fs %b clk_fs2 %b reset %b select %b fs2_stage1 %b fs2_stage2 %b | fs_stage1 CLK %b D %b Q %b fs_stage2 %b | gated fs %b fs2 %b",
               $realtime, clk_fs, clk_fs2, rst_smp_n, select, fs2_stage1, fs2_enable, fs_stage1_clock, fs_stage1_data,
               fs_stage1, fs_enable, fs_gated, fs2_gated);
    end
  end
  always @(posedge fs_stage1) fs_stage1_rise = $realtime;
  always @(posedge fs2_gated) fs2_gated_rise = $realtime;

  // time with both gate enables high, and gate outputs high together
  always @(fs_enable or fs2_enable) begin
    if (measuring && fs_enable === 1'b1 && fs2_enable === 1'b1) both_enabled_from = $realtime;
    else if (both_enabled_from >= 0.0) begin
      both_enabled_time += $realtime - both_enabled_from;
      both_enabled_from = -1.0;
    end
  end

  always @(fs_gated or fs2_gated) begin
    if (measuring && fs_gated === 1'b1 && fs2_gated === 1'b1) both_high++;
  end

  // command stream
  task automatic send_word(input logic [15:0] word);
    int waited;
    @(negedge clk_sys);
    cmd_data = word;
    cmd_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_sys);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < WAIT_CYCLES);
    if (cmd_ready !== 1'b1) report($sformatf("command word %h not taken", word));
    @(negedge clk_sys);
    cmd_valid = 1'b0;
    cmd_data = 16'h0000;
  endtask

  // one switch to narrow rate, cut by a joint reset at the given time after the falling edge of clk_fs2 that
  // follows the first stage's rise
  int cases;
  int opened_both;
  int narrow_after;
  realtime narrowest;

  task automatic cut_switch(input realtime offset);
    realtime edge_time;
    realtime enabled_before;
    int      high_before;
    int      short_before;
    realtime fs2_rise_before;
    string   text;

    u_mux_watch.clear();
    u_root_watch.clear();
    send_word(WRITE_CTRL);
    send_word(NARROW_CTRL);
    @(posedge fs2_stage1);
    edge_time = last_fs2_fall + FS2_PERIOD;
    if (mode == "narrow") begin
      #(SETTLE);
      @(negedge clk_fs2);
      edge_time = $realtime;
    end
    enabled_before = both_enabled_time;
    high_before = both_high;
    short_before = u_mux_watch.short_pulses + u_root_watch.short_pulses;
    fs_stage1_rise = -1.0;
    trace_from = edge_time + offset - 30.0;
    #(edge_time + offset - $realtime);
    fs2_rise_before = fs2_gated_rise;
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    #(SETTLE);

    cases++;
    if (fs2_gated_rise != fs2_rise_before) narrow_after++;
    if (both_enabled_time > enabled_before || both_high > high_before) opened_both++;
    if (u_mux_watch.narrowest_high < narrowest) narrowest = u_mux_watch.narrowest_high;
    if (u_mux_watch.narrowest_low < narrowest) narrowest = u_mux_watch.narrowest_low;
    text = $sformatf("offset %0.3f ns: narrow gate %s, full-rate first stage rose %0.3f ns after the edge, both enables high for %0.3f ns, gate outputs high together %0d times, narrowest pulse %0.4f ns high, %0.4f ns low",
                     offset, fs2_gated_rise != fs2_rise_before ? "passed a pulse after the reset fell" : "passed no pulse after the reset fell",
                     fs_stage1_rise - edge_time, both_enabled_time - enabled_before, both_high - high_before,
                     u_mux_watch.narrowest_high, u_mux_watch.narrowest_low);
    if (both_enabled_time > enabled_before || both_high > high_before
        || u_mux_watch.short_pulses + u_root_watch.short_pulses > short_before) begin
      report(text);
    end else begin
      $display("%s", text);
    end
    if (!u_mux_watch.runs_at(FS_PERIOD) || !u_root_watch.runs_at(FS_PERIOD)) begin
      report($sformatf("offset %0.3f ns: full rate not running after the reset", offset));
    end
  endtask

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    adc_data = 64'd0;
    cmd_data = 16'd0;
    cmd_valid = 1'b0;
    rx_ready = 1'b1;
    both_enabled_from = -1.0;
    narrowest = 1.0e9;
    wait (configured);

    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    #(SETTLE);
    measuring = 1'b1;

    for (int index = 0; index < count; index++) cut_switch(from + index * step);

    $display("%s, mode %s, clk_fs2 phase %0.4f ns: %0d joint resets, %0d let the narrow gate pass a pulse after the fall, %0d opened both gates",
             label, mode, phase, cases, narrow_after, opened_both);
    $display("pulses under 4.0 ns: %0d at the rate mux output, %0d at the tree root; narrowest %0.4f ns",
             u_mux_watch.short_pulses, u_root_watch.short_pulses, narrowest);
    $display("unknown levels: %0d at the rate mux output, %0d at the tree root", u_mux_watch.unknown_levels,
             u_root_watch.unknown_levels);
    $display("narrow-rate enable at its gate: nearest change %0.4f ns before a rising clock edge and %0.4f ns after one, %0d changes within %0.1f ns of one",
             setup_margin, hold_margin, close_changes, GATE_MARGIN);
    errors += close_changes;
    errors += u_mux_watch.short_pulses + u_root_watch.short_pulses + u_mux_watch.unknown_levels
            + u_root_watch.unknown_levels;
    if (errors == 0) $display("RATE MUX WINDOW PASS");
    else $error("RATE MUX WINDOW FAIL: %0d errors", errors);
    $finish;
  end

endmodule
