module rate_mux_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime FS2_PERIOD = 16.026;
  localparam realtime SYS_PERIOD = 26.042;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 210.0;
  localparam realtime STAGGER = 37.3;
  localparam realtime SETTLE = 600.0;
  localparam realtime WINDOW = 600.0;
  localparam int      WAIT_CYCLES = 80;
  localparam realtime TIME_LIMIT = 1.0e6;
  localparam int      MESSAGE_LIMIT = 10;
  localparam realtime SYS_PHASE_STEP = 7.3117;

  // resets are asserted from half a cycle of clk_sys after the edge that takes the write on, at offsets spread
  // over RESET_SPAN and shifted in each lane by a fraction of their step, so that the lanes together assert and
  // release them in every cycle of the handshake
  localparam realtime RESET_SPAN = 312.5;
  localparam int      RESET_OFFSETS = 8;
  localparam int      BOTH_OFFSETS = 4;
  localparam int      REVERSE_GAPS = 4;
  localparam int      STAGES = 4;

  // the joint reset sweep aims the clear of the narrow-rate enable so that, where that clear also reaches the
  // gate's latch, the enable falls at even steps from SWEEP_MARGIN before the latch's setup limit to SWEEP_MARGIN
  // after its hold limit, against the rising edge of clk_fs2 at the latch. the lanes interleave the steps, with
  // SWEEP_POINTS in each lane for every kind of reset
  localparam int      SWEEP_POINTS = 5;
  localparam realtime SWEEP_MARGIN = 0.04;

  // where the joint reset clears no enable flop, the select's clear is aimed instead at the narrow-rate first
  // stage's D, across the windows of both narrow-rate stages for a falling D at a falling edge of clk_fs2. the
  // margin is halved, because that span is several times the latch's window and each stage's window must still
  // hold 24 joint resets at the fast corner
  localparam realtime DATA_MARGIN = 0.02;
  localparam realtime RATE_TIMEOUT = 2000.0;
  localparam realtime CLEAR_TIMEOUT = 20.0;

  // the joint reset at the start of narrow rate clears the narrow-rate first stage at START_POINTS offsets from its
  // second stage's edge, from a third of START_SPAN before the earliest clear after which the second stage still
  // takes the 1, to the end of the span. START_SPAN is the widest pulse that the two stages can leave at the
  // full-rate first stage's D, and no less than START_SPAN_MIN. a lane takes one point, and a run of the case alone
  // takes them all
  localparam int      START_POINTS = 24;
  localparam int      START_LEAD = 6;
  localparam realtime START_SPAN_MIN = 0.2;

  // delay from a rising edge of clk_fs to one of clk_fs2, in sixteen even steps and 20 ps either side of
  // each point where the edges of the two clocks meet
  localparam int PHASES = 24;
  localparam realtime PHASE[PHASES] = '{
    0.0, 1.001625, 2.00325, 3.004875, 4.0065, 5.008125, 6.00975, 7.011375,
    8.013, 9.014625, 10.01625, 11.017875, 12.0195, 13.021125, 14.02275, 15.024375,
    0.02, 16.006, 3.9865, 4.0265, 7.993, 8.033, 11.9995, 12.0395
  };

  localparam int PLAIN = 0;
  localparam int SAMPLE = 1;
  localparam int SYSTEM = 2;
  localparam int BOTH = 3;
  localparam int REVERSE = 4;
  localparam int STAGED = 5;

  // kinds of reset in the sweep: both ports fall together, or one port is released and the other asserted a
  // little later
  localparam int JOINT = 0;
  localparam int SYSTEM_FIRST = 1;
  localparam int SAMPLE_FIRST = 2;
  localparam int KINDS = 3;

  localparam int FULL = 0;
  localparam int NARROW = 1;

  // command and receive words
  localparam logic [15:0] WRITE_CTRL = 16'h9001;
  localparam logic [15:0] READ_CTRL = 16'hA001;
  localparam logic [14:0] RX_EN = 15'h1;
  localparam logic [14:0] DC_EN = 15'h4;
  localparam logic [31:0] ABORT_WORD = 32'h4700_0000;
  localparam logic [31:0] CTRL_WORD = 32'h5001_0000;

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

  int      lane;
  string   corner;
  string   value;
  realtime phase;
  realtime sys_phase;
  realtime gate_setup;
  realtime gate_hold;
  realtime clear_to_gate;
  realtime start_clear;
  realtime start_capture;
  realtime start_first_rise;
  realtime start_second_fall;
  realtime start_select_rise;
  realtime start_select_first;
  realtime start_setup;
  realtime start_hold;
  realtime data_first_from;
  realtime data_first_to;
  realtime data_second_from;
  realtime data_second_to;
  realtime data_select;
  bit      start_only;
  bit      configured;

  initial begin
    string sdf_file;
    if (!$value$plusargs("lane=%d", lane) || lane < 0 || lane >= PHASES) $fatal(1, "no lane from 0 to %0d given (+lane=N)", PHASES - 1);
    if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "no SDF file given (+sdf=FILE)");
    if (!$value$plusargs("gate_setup=%f", gate_setup) || !$value$plusargs("gate_hold=%f", gate_hold)
        || !$value$plusargs("clear_to_gate=%f", clear_to_gate)) begin
      $fatal(1, "no window of the narrow-rate gate given (+gate_setup=NS +gate_hold=NS +clear_to_gate=NS)");
    end
    if (!$value$plusargs("start_clear=%f", start_clear) || !$value$plusargs("start_capture=%f", start_capture)
        || !$value$plusargs("start_first_rise=%f", start_first_rise)
        || !$value$plusargs("start_second_fall=%f", start_second_fall)
        || !$value$plusargs("start_select_rise=%f", start_select_rise)
        || !$value$plusargs("start_select_first=%f", start_select_first)
        || !$value$plusargs("start_setup=%f", start_setup) || !$value$plusargs("start_hold=%f", start_hold)) begin
      $fatal(1, "no delays of the narrow-rate start given (+start_clear=NS and the other +start_ figures)");
    end
    if (!$value$plusargs("data_first_from=%f", data_first_from) || !$value$plusargs("data_first_to=%f", data_first_to)
        || !$value$plusargs("data_second_from=%f", data_second_from)
        || !$value$plusargs("data_second_to=%f", data_second_to) || !$value$plusargs("data_select=%f", data_select)) begin
      $fatal(1, "no windows of the narrow-rate stages' D given (+data_first_from=NS and the other +data_ figures)");
    end
    start_only = $test$plusargs("start_only");
    if (!$value$plusargs("corner=%s", corner)) corner = "unnamed";
    if (!$value$plusargs("value=%s", value)) value = "unnamed";
    $sdf_annotate(sdf_file, dut);
    phase = PHASE[lane];
    sys_phase = lane * SYS_PHASE_STEP - SYS_PERIOD * $floor(lane * SYS_PHASE_STEP / SYS_PERIOD);
    configured = 1'b1;
  end

  // both ADC clocks run throughout, clk_fs2 rising PHASE after a rising edge of clk_fs, and clk_sys at a phase of
  // its own in each lane. a shift of clk_fs2 stretches its next half period once, and is made only while its gate
  // is closed
  initial begin
    clk_fs = 1'b0;
    forever #(FS_PERIOD / 2) clk_fs = !clk_fs;
  end

  realtime fs2_shift;

  initial begin
    realtime stretch;
    clk_fs2 = 1'b0;
    wait (configured);
    #(FS_PERIOD / 2 + phase);
    forever begin
      clk_fs2 = !clk_fs2;
      stretch = fs2_shift;
      fs2_shift = 0.0;
      #(FS2_PERIOD / 2 + stretch);
    end
  end

  initial begin
    clk_sys = 1'b0;
    wait (configured);
    #(1.0 + sys_phase);
    forever begin
      clk_sys = !clk_sys;
      #(SYS_PERIOD / 2);
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = !clk_scan;
  end

  // pulses at the rate mux output and at the root of the sample clock tree
  bit measuring;
  int settled_rate = -1;

  clock_pulse_monitor #(
    .NAME ("rate mux output")
  ) u_mux_monitor (
    .clock        (dut.\u_rate_mux.u_out_buf.u_inv .Y),
    .measuring    (measuring),
    .settled_rate (settled_rate)
  );

  clock_pulse_monitor #(
    .NAME ("tree root")
  ) u_root_monitor (
    .clock        (dut.\u_smp_scan_mux.u_cell .X),
    .measuring    (measuring),
    .settled_rate (settled_rate)
  );

  // failures
  int messages;
  int incomplete;
  int aborts_missing;
  int registers_wrong;
  int unexpected_words;
  int command_timeouts;
  int unknown_outputs;

  // moves of a side's pair of enable stages from 10 to 01 at one edge, counted and never failed
  int narrow_jumps;
  int full_jumps;

  function automatic string rate_name(input int rate);
    return rate == NARROW ? "narrow" : "full";
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      PLAIN: return "plain";
      SAMPLE: return "sample reset";
      SYSTEM: return "system reset";
      BOTH: return "joint reset";
      STAGED: return "joint reset after a stage";
      default: return "reversed";
    endcase
  endfunction

  function automatic void report(input string text);
    if (messages++ < MESSAGE_LIMIT) $display("lane %0d, %0.4f ns: %s", lane, $realtime, text);
  endfunction

  // receive stream, always ready
  logic [31:0] received [$];

  always @(posedge clk_sys) begin
    if (measuring && ($isunknown(cmd_ready) || $isunknown(rx_valid) || (rx_valid === 1'b1 && $isunknown(rx_data)))) begin
      unknown_outputs++;
      report($sformatf("cmd_ready %b, rx_valid %b, rx_data %h", cmd_ready, rx_valid, rx_data));
    end
    if (rx_valid === 1'b1 && rx_ready) received.push_back(rx_data);
  end

  task automatic expect_word(input logic [31:0] expected, input string what);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk_sys);
      #0.1;
      waited++;
    end
    if (received.size() == 0) begin
      if (expected == ABORT_WORD) aborts_missing++;
      else registers_wrong++;
      report($sformatf("%s: no word within %0d cycles of clk_sys", what, WAIT_CYCLES));
    end else if (received[0] !== expected) begin
      if (expected == ABORT_WORD) aborts_missing++;
      else registers_wrong++;
      report($sformatf("%s: word %h where %h was expected", what, received[0], expected));
      void'(received.pop_front());
    end else begin
      void'(received.pop_front());
    end
  endtask

  // command stream, words offered at the falling edge of clk_sys as the input budget allows
  realtime accepted_at;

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
    if (cmd_ready !== 1'b1) begin
      command_timeouts++;
      report($sformatf("command word %h not taken within %0d cycles of clk_sys", word, WAIT_CYCLES));
    end
    accepted_at = $realtime;
    @(negedge clk_sys);
    cmd_valid = 1'b0;
  endtask

  task automatic write_ctrl(input int rate, input bit enable);
    send_word(WRITE_CTRL);
    send_word({1'b0, DC_EN | (rate == NARROW ? 15'h2 : 15'h0) | (enable ? RX_EN : 15'h0)});
  endtask

  // resets of minimum length
  int sample_resets;
  int system_resets;
  int joint_resets;

  task automatic pulse_reset(input int kind, input bit staggered);
    case (kind)
      SAMPLE: begin
        sample_resets++;
        rst_smp_n = 1'b0;
        #(RESET_LENGTH);
        rst_smp_n = 1'b1;
      end
      SYSTEM: begin
        system_resets++;
        rst_sys_n = 1'b0;
        #(RESET_LENGTH);
        rst_sys_n = 1'b1;
      end
      default: begin
        joint_resets++;
        rst_smp_n = 1'b0;
        if (staggered) #(STAGGER);
        rst_sys_n = 1'b0;
        #(RESET_LENGTH - (staggered ? STAGGER : 0.0));
        rst_smp_n = 1'b1;
        if (staggered) #(STAGGER);
        rst_sys_n = 1'b1;
      end
    endcase
  endtask

  // time from the edge that takes a plain write to the first period of the new rate at the tree root
  realtime longest_switch;

  task automatic time_switch(input int rate, input realtime start);
    realtime last;
    realtime period;
    period = rate == NARROW ? FS2_PERIOD : FS_PERIOD;
    last = 0.0;
    forever begin
      @(posedge dut.\u_smp_scan_mux.u_cell .X);
      if (last > 0.0 && $realtime - last > period - 0.1 && $realtime - last < period + 0.1) break;
      last = $realtime;
    end
    if ($realtime - start > longest_switch) longest_switch = $realtime - start;
  endtask

  // the outcome of a switch: CTRL read back, then the new rate settled at both points while a short reception runs,
  // which is stopped and must end with ABORT. the reception is written with the rate read back, so it never
  // changes the rate itself
  int steps;

  task automatic check_rate(input int expected, input string label);
    logic [31:0] ctrl_word;
    steps++;
    ctrl_word = CTRL_WORD | DC_EN | (expected == NARROW ? 32'h2 : 32'h0);
    send_word(READ_CTRL);
    expect_word(ctrl_word, $sformatf("CTRL after the %s", label));
    #(SETTLE);
    settled_rate = expected;
    write_ctrl(expected, 1'b1);
    #(WINDOW);
    if (!u_mux_monitor.runs_at(expected) || !u_root_monitor.runs_at(expected)) begin
      incomplete++;
      report($sformatf("%s: %s rate not seen, last pulses %0.4f and %0.4f ns at the mux output, %0.4f and %0.4f ns at the tree root",
                       label, rate_name(expected), u_mux_monitor.last_high, u_mux_monitor.last_low,
                       u_root_monitor.last_high, u_root_monitor.last_low));
    end
    settled_rate = -1;
    write_ctrl(expected, 1'b0);
    expect_word(ABORT_WORD, $sformatf("ABORT after the %s", label));
    repeat (4) @(posedge clk_sys);
    if (received.size() != 0) begin
      unexpected_words += received.size();
      report($sformatf("%s: %0d receive words more than expected, the first %h", label, received.size(), received[0]));
      received.delete();
    end
  endtask

  // the four enable stages of the rate mux change in order: the old side's two, then the new side's two
  task automatic wait_stage(input int target, input int stage);
    case ({target == NARROW, 2'(stage)})
      3'b100: @(negedge dut.\u_rate_mux.fs_stage1 );
      3'b101: @(negedge dut.\u_rate_mux.fs_stage2 );
      3'b110: @(posedge dut.\u_rate_mux.fs2_stage1 );
      3'b111: @(posedge dut.\u_rate_mux.fs2_stage2 );
      3'b000: @(negedge dut.\u_rate_mux.fs2_stage1 );
      3'b001: @(negedge dut.\u_rate_mux.fs2_stage2 );
      3'b010: @(posedge dut.\u_rate_mux.fs_stage1 );
      default: @(posedge dut.\u_rate_mux.fs_stage2 );
    endcase
  endtask

  // one switch as the MAC makes it, with a reset or a second write where the kind asks for one
  int rate = FULL;
  int switches [2];

  task automatic switch_step(input int kind, input int target, input realtime offset, input bit staggered);
    int expected;
    realtime wait_time;
    switches[target]++;
    write_ctrl(target, 1'b0);
    case (kind)
      PLAIN: begin
        fork
          time_switch(target, accepted_at);
        join_none
      end
      SAMPLE, SYSTEM, BOTH: begin
        wait_time = accepted_at + offset - $realtime;
        if (wait_time > 0.0) #(wait_time);
        pulse_reset(kind, staggered);
      end
      REVERSE: begin
        repeat (int'(offset)) @(posedge clk_sys);
        switches[!target]++;
        write_ctrl(!target, 1'b0);
      end
      STAGED: begin
        fork
          begin
            wait_stage(target, int'(offset));
            #((lane + 0.5) * FS2_PERIOD / PHASES);
            pulse_reset(BOTH, 1'b0);
          end
          begin
            #(RATE_TIMEOUT);
            incomplete++;
            report($sformatf("stage %0d of the switch to %s rate not seen", int'(offset), rate_name(target)));
          end
        join_any
        disable fork;
      end
      default: ;
    endcase
    case (kind)
      SYSTEM, BOTH, STAGED: expected = FULL;
      REVERSE: expected = !target;
      default: expected = target;
    endcase
    // after a stage only the rate is waited for, to keep the run short
    if (kind == STAGED) begin
      wait_rate(expected, $sformatf("%s %0d, switch to %s rate", kind_name(kind), int'(offset), rate_name(target)));
    end else begin
      check_rate(expected, $sformatf("%s switch to %s rate, offset %0.3f", kind_name(kind), rate_name(target), offset));
    end
    disable fork;
    rate = expected;
  endtask

  task automatic ensure_rate(input int target);
    if (rate != target) switch_step(PLAIN, target, 0.0, 1'b0);
  endtask

  // joint reset sweep: the latch of the narrow-rate gate, the clear of its enable flops and the joint reset
  // inside the block, with the last time each fell or rose
  wire latch_clock = dut.\u_rate_mux.u_gate_fs2.u_cell .CLK;
  wire latch_enable = dut.\u_rate_mux.u_gate_fs2.u_cell .GATE;
  wire enable_clear = dut.\u_rate_mux.fs2_stage1$_DFF_N_ .RESET_B;
  wire joint_reset_n = dut.\u_rate_rst_sync.rst_in_n ;

  realtime clear_fell_at = -1.0;
  realtime enable_fell_at = -1.0;
  realtime joint_fell_at = -1.0;
  realtime joint_rose_at = -1.0;
  realtime select_cleared_at = -1.0;

  always @(negedge enable_clear) clear_fell_at = $realtime;
  always @(negedge latch_enable) enable_fell_at = $realtime;
  always @(negedge joint_reset_n) joint_fell_at = $realtime;
  always @(negedge dut.\u_cfg_transfer.copy_rate ) select_cleared_at = $realtime;
  always @(posedge joint_reset_n) joint_rose_at = $realtime;

  // the select's clear at the narrow-rate first stage's D, and that stage's fall
  wire     first_data = dut.\u_rate_mux.fs2_stage1$_DFF_N_ .D;
  wire     first_clock = dut.\u_rate_mux.fs2_stage1$_DFF_N_ .CLK;
  realtime data_fell_last = -1.0;
  realtime stage_fell_last = -1.0;

  always @(negedge first_data) data_fell_last = $realtime;
  always @(negedge dut.\u_rate_mux.fs2_stage1 ) stage_fell_last = $realtime;

  realtime clock_delay;
  realtime data_clock_delay;
  realtime select_delay;
  realtime select_clear_delay [KINDS];
  bit      select_overlaps [KINDS];
  bit      by_select;
  realtime clear_delay [KINDS];
  realtime no_gap_overlap [KINDS];
  realtime largest_overlap [KINDS];
  bit      overlaps [KINDS];
  int      sweep_points;
  int      sweep_skipped;

  function automatic string sweep_name(input int kind);
    case (kind)
      JOINT: return "joint";
      SYSTEM_FIRST: return "system first";
      default: return "sample first";
    endcase
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic wait_rate(input int target, input string label);
    realtime limit;
    limit = $realtime + RATE_TIMEOUT;
    while (!(u_mux_monitor.runs_at(target) && u_root_monitor.runs_at(target)) && $realtime < limit) #(FS_PERIOD);
    if (!(u_mux_monitor.runs_at(target) && u_root_monitor.runs_at(target))) begin
      incomplete++;
      report($sformatf("%s: %s rate not reached within %0.0f ns", label, rate_name(target), RATE_TIMEOUT));
    end
  endtask

  // the port resets of one kind, with the fall that starts the joint reset inside the block at fall_at. the port
  // released first is released gap ahead of it, after its own reset of minimum length
  task automatic sweep_resets(input int kind, input realtime fall_at, input realtime gap);
    case (kind)
      JOINT: begin
        joint_resets++;
        wait_until(fall_at);
        rst_smp_n = 1'b0;
        rst_sys_n = 1'b0;
        wait_until(fall_at + RESET_LENGTH);
        rst_smp_n = 1'b1;
        rst_sys_n = 1'b1;
      end
      SYSTEM_FIRST: begin
        system_resets++;
        sample_resets++;
        wait_until(fall_at - gap - RESET_LENGTH);
        rst_sys_n = 1'b0;
        wait_until(fall_at - gap);
        rst_sys_n = 1'b1;
        wait_until(fall_at);
        rst_smp_n = 1'b0;
        wait_until(fall_at + RESET_LENGTH);
        rst_smp_n = 1'b1;
      end
      default: begin
        sample_resets++;
        system_resets++;
        wait_until(fall_at - gap - RESET_LENGTH);
        rst_smp_n = 1'b0;
        wait_until(fall_at - gap);
        rst_smp_n = 1'b1;
        wait_until(fall_at);
        rst_sys_n = 1'b0;
        wait_until(fall_at + RESET_LENGTH);
        rst_sys_n = 1'b1;
      end
    endcase
  endtask

  // one reset of the sweep from narrow rate. the clear is aimed at offset from the rising edge of clk_fs2 at the
  // latch, less the delay from that clear to the latch's GATE, at the first edge whose resets all start ahead.
  // the outcome is full rate
  task automatic sweep_point(input int kind, input string label, input realtime offset, input realtime gap);
    realtime edge_at;
    realtime fall_at;
    realtime lead;
    realtime started;
    realtime overlap;
    int      pairs_before;
    int      full_pairs_before;
    logic    open;
    string   clear_seen;
    string   enable_seen;

    switches[NARROW]++;
    write_ctrl(NARROW, 1'b0);
    wait_rate(NARROW, $sformatf("sweep, %s before the %s", rate_name(NARROW), label));
    started = $realtime;

    // the rising edge of clk_fs2 at the latch, or the edge at the narrow-rate stages where the select is aimed
    lead = kind == JOINT ? 0.0 : gap + RESET_LENGTH;
    if (by_select) begin
      @(negedge clk_fs2);
      edge_at = $realtime;
      fall_at = edge_at + data_clock_delay + offset - data_select - select_clear_delay[kind];
    end else begin
      @(posedge clk_fs2);
      edge_at = $realtime;
      fall_at = edge_at + clock_delay + offset - clear_to_gate - clear_delay[kind];
    end
    pairs_before = narrow_jumps;
    full_pairs_before = full_jumps;
    while (fall_at - lead < $realtime + 1.0) begin
      edge_at += FS2_PERIOD;
      fall_at += FS2_PERIOD;
    end

    fork
      sweep_resets(kind, fall_at, gap);
      begin
        wait_until(fall_at);
        open = latch_enable;
      end
    join
    wait_until(fall_at + CLEAR_TIMEOUT);

    clear_seen = clear_fell_at >= fall_at ? $sformatf("%0.4f ns", clear_fell_at - edge_at - clock_delay) : "none";
    enable_seen = enable_fell_at >= fall_at && enable_fell_at < fall_at + CLEAR_TIMEOUT
                ? $sformatf("%0.4f ns", enable_fell_at - edge_at - clock_delay) : "none";
    overlap = kind != JOINT && joint_fell_at >= fall_at - gap ? joint_rose_at - joint_fell_at : 0.0;
    if (overlap > largest_overlap[kind]) largest_overlap[kind] = overlap;

    wait_rate(FULL, $sformatf("sweep, full rate after the %s", label));

    // the select's clear at the first stage's D, and the enable's fall at the second edge or later
    if (by_select) begin
      edge_at += data_clock_delay;
      clear_seen = data_fell_last >= fall_at && data_fell_last < fall_at + CLEAR_TIMEOUT
                 ? $sformatf("%0.4f ns", data_fell_last - edge_at) : "none";
      enable_seen = enable_fell_at >= fall_at ? $sformatf("%0.4f ns", enable_fell_at - edge_at) : "none";
    end else begin
      edge_at += clock_delay;
    end
    $display("sweep %s: %s, aimed %0.4f ns, gap %0.4f ns, from %0.4f to %0.4f ns, clear %s, enable fell %s, open %b, overlap %0.4f ns, by %s, first stage fell %s, pairs 10 to 01 %0d narrow, %0d full",
             label, sweep_name(kind), offset, gap, started, $realtime, clear_seen, enable_seen, open, overlap,
             by_select ? "select" : "clear", stage_fell_last >= fall_at ? $sformatf("%0.4f ns", stage_fell_last - edge_at) : "none",
             narrow_jumps - pairs_before, full_jumps - full_pairs_before);
  endtask

  // each kind is measured once from narrow rate, with the port reset 2 ns after a rising edge, so that the clear
  // comes while the latch is closed: the delay from the port to the clear of the enable flops and, for two ports,
  // the overlap inside the block when one is released as the other is asserted
  task automatic calibrate(input int kind);
    realtime fall_at;
    realtime lead;

    switches[NARROW]++;
    write_ctrl(NARROW, 1'b0);
    wait_rate(NARROW, $sformatf("calibration of %s", sweep_name(kind)));
    @(posedge clk_fs2);
    lead = kind == JOINT ? 0.0 : RESET_LENGTH;
    fall_at = $realtime + 2.0;
    while (fall_at - lead < $realtime + 1.0) fall_at += FS2_PERIOD;
    sweep_resets(kind, fall_at, 0.0);

    overlaps[kind] = clear_fell_at >= fall_at;
    clear_delay[kind] = clear_fell_at - fall_at;
    if (kind == JOINT) select_delay = select_cleared_at - fall_at;
    select_overlaps[kind] = select_cleared_at >= fall_at && select_cleared_at < fall_at + CLEAR_TIMEOUT;
    select_clear_delay[kind] = select_cleared_at - fall_at;
    no_gap_overlap[kind] = kind != JOINT && joint_fell_at >= fall_at ? joint_rose_at - joint_fell_at : 0.0;
    largest_overlap[kind] = no_gap_overlap[kind];
    wait_rate(FULL, $sformatf("full rate after the calibration of %s", sweep_name(kind)));
    if (overlaps[kind]) begin
      $display("sweep calibration: %s, clock to latch %0.4f ns, port to clear %0.4f ns, overlap %0.4f ns at no gap",
               sweep_name(kind), clock_delay, clear_delay[kind], no_gap_overlap[kind]);
    end else if (select_overlaps[kind]) begin
      $display("sweep calibration: %s, clock to latch %0.4f ns, no clear at no gap, port to select %0.4f ns, overlap %0.4f ns",
               sweep_name(kind), clock_delay, select_clear_delay[kind], no_gap_overlap[kind]);
    end else begin
      $display("sweep calibration: %s, clock to latch %0.4f ns, no clear at no gap", sweep_name(kind), clock_delay);
    end
  endtask

  // resets at two ports are spaced by a share of the overlap measured at no gap, so that the overlap inside the
  // block runs from nine tenths of it to a tenth
  task automatic reset_sweep();
    realtime first;
    realtime step;
    int      index;

    @(posedge clk_fs2);
    clock_delay = $realtime;
    @(posedge latch_clock);
    clock_delay = $realtime - clock_delay;
    first = -gate_setup - SWEEP_MARGIN;
    step = (gate_hold + gate_setup + 2 * SWEEP_MARGIN) / (PHASES * SWEEP_POINTS - 1);
    $display("sweep window: setup %0.4f ns, hold %0.4f ns, clear to enable %0.4f ns, offsets from %0.4f ns in steps of %0.4f ns",
             gate_setup, gate_hold, clear_to_gate, first, step);

    for (int kind = 0; kind < KINDS; kind++) begin
      calibrate(kind);

      // no enable flop cleared: the sweep moves to the select
      if (kind == JOINT && !overlaps[JOINT] && select_overlaps[JOINT]) begin
        by_select = 1'b1;
        @(negedge clk_fs2);
        data_clock_delay = $realtime;
        @(posedge first_clock);
        data_clock_delay = $realtime - data_clock_delay;
        first = (data_first_from < data_second_from ? data_first_from : data_second_from) - DATA_MARGIN;
        step = ((data_first_to > data_second_to ? data_first_to : data_second_to) + DATA_MARGIN - first)
             / (PHASES * SWEEP_POINTS - 1);
        $display("sweep data window: first stage %0.4f to %0.4f ns, second stage %0.4f to %0.4f ns, select to data %0.4f ns, clock to stages %0.4f ns, offsets from %0.4f ns in steps of %0.4f ns",
                 data_first_from, data_first_to, data_second_from, data_second_to, data_select, data_clock_delay,
                 first, step);
      end

      for (int point = 0; point < SWEEP_POINTS; point++) begin
        index = point * PHASES + lane;
        if (by_select ? !select_overlaps[kind] : !overlaps[kind]) begin
          sweep_skipped++;
        end else begin
          sweep_points++;
          sweep_point(kind, $sformatf("point %0d", index), first + index * step,
                      kind == JOINT ? 0.0 : no_gap_overlap[kind] * (0.1 + 0.2 * (index % 5)));
        end
      end
    end
  endtask

  // both enables, or both gated clocks, high at once
  wire full_enable = dut.\u_rate_mux.fs_stage2 ;
  wire narrow_enable = dut.\u_rate_mux.fs2_stage2 ;
  wire full_gated = dut.\u_rate_mux.u_gate_fs.u_cell .GCLK;
  wire narrow_gated = dut.\u_rate_mux.u_gate_fs2.u_cell .GCLK;

  int      enables_together;
  int      gates_together;
  realtime enables_together_at = -1.0;
  realtime gates_together_at = -1.0;

  always @(full_enable or narrow_enable) begin
    if (measuring && full_enable === 1'b1 && narrow_enable === 1'b1) begin
      if (enables_together++ == 0) enables_together_at = $realtime;
      report("both enables high");
    end
  end

  always @(full_gated or narrow_gated) begin
    if (measuring && full_gated === 1'b1 && narrow_gated === 1'b1) begin
      if (gates_together++ == 0) gates_together_at = $realtime;
      report("both gated clocks high");
    end
  end

  // the joint reset at the start of narrow rate: the narrow-rate stages, the select, and the full-rate first stage
  // with its D and clock pins, each with its first change from case_from on
  wire first_stage = dut.\u_rate_mux.fs2_stage1 ;
  wire second_stage = dut.\u_rate_mux.fs2_stage2 ;
  wire second_clock = dut.\u_rate_mux.fs2_stage2$_DFF_N_ .CLK;
  wire select_copy = dut.\u_cfg_transfer.copy_rate ;
  wire sampled_stage = dut.\u_rate_mux.fs_stage1 ;
  wire sampled_data = dut.\u_rate_mux.fs_stage1$_DFF_N_ .D;
  wire sampled_clock = dut.\u_rate_mux.fs_stage1$_DFF_N_ .CLK;

  // each side's pair is read at every clock edge of its flops, before they change. on release 2.2 the select's
  // clear can reach the first stage's D just ahead of an edge and the second stage's majority just after it
  logic [1:0] narrow_pair = 2'b00;
  logic [1:0] full_pair = 2'b00;

  always @(posedge second_clock) begin
    if (measuring && narrow_pair == 2'b10 && {first_stage, second_stage} == 2'b01) begin
      narrow_jumps++;
      $display("pair 10 to 01 at the narrow-rate side, edge before %0.4f ns", $realtime);
    end
    narrow_pair = {first_stage, second_stage};
  end

  always @(posedge sampled_clock) begin
    if (measuring && full_pair == 2'b10 && {sampled_stage, full_enable} == 2'b01) begin
      full_jumps++;
      $display("pair 10 to 01 at the full-rate side, edge before %0.4f ns", $realtime);
    end
    full_pair = {sampled_stage, full_enable};
  end

  realtime case_from = 1.0e12;
  realtime aimed_clock_at;
  realtime narrow_fell_at;
  realtime first_fell_at;
  realtime second_rose_at;
  realtime second_fell_at;
  realtime select_fell_at;
  realtime data_rose_at;
  realtime data_fell_at;
  realtime sampled_rose_at;
  realtime clock_rose_at;
  int      start_points;
  int      start_failed;

  always @(negedge clk_fs2) narrow_fell_at = $realtime;
  always @(negedge first_stage) if ($realtime >= case_from && first_fell_at < 0.0) first_fell_at = $realtime;
  always @(posedge second_stage) if ($realtime >= case_from && second_rose_at < 0.0) second_rose_at = $realtime;
  always @(negedge second_stage) if (second_rose_at >= 0.0 && second_fell_at < 0.0) second_fell_at = $realtime;
  always @(negedge select_copy) if ($realtime >= case_from && select_fell_at < 0.0) select_fell_at = $realtime;
  always @(posedge sampled_data) if ($realtime >= case_from && data_rose_at < 0.0) data_rose_at = $realtime;
  always @(negedge sampled_data) if (data_rose_at >= 0.0 && data_fell_at < 0.0) data_fell_at = $realtime;
  always @(posedge sampled_stage) if ($realtime >= case_from && sampled_rose_at < 0.0) sampled_rose_at = $realtime;
  always @(posedge sampled_clock) begin
    if ($realtime >= aimed_clock_at - FS_PERIOD / 2 && clock_rose_at < 0.0) clock_rose_at = $realtime;
  end

  function automatic string since(input realtime moment, input realtime origin);
    return moment < 0.0 ? "none" : $sformatf("%0.4f ns", moment - origin);
  endfunction

  // one point: the narrow-rate first stage is cleared at offset from its second stage's edge, and a rising edge at
  // the full-rate first stage's clock pin is placed on the middle of the pulse that the two stages can leave at its
  // D, so that the simulator's sampling instant and the flop's window both lie in it. the outcome is full rate
  task automatic start_case(input int point);
    realtime mark;
    realtime second_delay;
    realtime sampled_delay;
    realtime span;
    realtime offset;
    realtime target;
    realtime shift;
    realtime second_edge;
    realtime fall_at;
    realtime started;
    int      short_before;
    int      enables_before;
    int      gates_before;
    int      incomplete_before;
    int      short_count;
    int      pairs_before;
    int      full_pairs_before;

    ensure_rate(FULL);

    // clock pins of the two flops
    @(negedge clk_fs2);
    mark = $realtime;
    @(posedge second_clock);
    second_delay = $realtime - mark;
    @(negedge clk_fs);
    mark = $realtime;
    @(posedge sampled_clock);
    sampled_delay = $realtime - mark;

    span = start_second_fall - start_first_rise - start_capture;
    if (span < START_SPAN_MIN) span = START_SPAN_MIN;
    offset = start_capture + (point - START_LEAD) * span / (START_POINTS - START_LEAD);
    target = offset + start_first_rise + start_second_fall + start_setup - (start_hold > 0.0 ? start_hold : 0.0);
    target = target / 2.0;

    // clk_fs falls at whole periods from time 0. clk_fs2 is moved while it is gated off, so that its falls, and so
    // the second stage's edge, come target before a rising edge at the full-rate first stage
    shift = sampled_delay - second_delay - target - narrow_fell_at;
    fs2_shift = shift - FS_PERIOD * $floor(shift / FS_PERIOD);
    repeat (3) @(negedge clk_fs2);

    // the switch, and the reset aimed at the edge after the first stage rises
    switches[NARROW]++;
    write_ctrl(NARROW, 1'b0);
    fork
      begin
        fork
          @(posedge first_stage);
          #(RATE_TIMEOUT);
        join_any
        disable fork;
      end
    join
    if (first_stage !== 1'b1) begin
      incomplete++;
      start_failed++;
      report($sformatf("narrow start point %0d: the narrow-rate first stage did not rise", point));
      return;
    end
    second_edge = narrow_fell_at + FS2_PERIOD + second_delay;
    // where the joint reset does not clear the first stage, the select's clear is aimed at its D instead
    if (overlaps[JOINT]) fall_at = second_edge + offset - start_clear - clear_delay[JOINT];
    else fall_at = second_edge + offset - start_select_first - select_delay;
    aimed_clock_at = second_edge + target;

    first_fell_at = -1.0;
    second_rose_at = -1.0;
    second_fell_at = -1.0;
    select_fell_at = -1.0;
    data_rose_at = -1.0;
    data_fell_at = -1.0;
    sampled_rose_at = -1.0;
    clock_rose_at = -1.0;
    case_from = fall_at;
    short_before = u_mux_monitor.short_pulses + u_root_monitor.short_pulses;
    enables_before = enables_together;
    gates_before = gates_together;
    incomplete_before = incomplete;
    u_mux_monitor.restart();
    u_root_monitor.restart();
    started = $realtime;
    pairs_before = narrow_jumps;
    full_pairs_before = full_jumps;

    sweep_resets(JOINT, fall_at, 0.0);
    wait_rate(FULL, $sformatf("narrow start point %0d", point));
    case_from = 1.0e12;
    rate = FULL;

    short_count = u_mux_monitor.short_pulses + u_root_monitor.short_pulses - short_before;
    start_points++;
    if (short_count != 0 || enables_together != enables_before || gates_together != gates_before
        || incomplete != incomplete_before) begin
      start_failed++;
    end
    $display({$sformatf("narrow start point %0d: aimed %0.4f ns, clock %s, clear %s, second rose %s, second fell %s, ",
                        point, offset, since(clock_rose_at, second_edge), since(first_fell_at, second_edge),
                        since(second_rose_at, second_edge), since(second_fell_at, second_edge)),
              $sformatf("stages leave data from %s to %s, select reaches data %s, ",
                        since(first_fell_at < 0.0 ? -1.0 : first_fell_at + start_first_rise, second_edge),
                        since(second_rose_at < 0.0 ? -1.0 : second_edge + start_second_fall, second_edge),
                        since(select_fell_at < 0.0 ? -1.0 : select_fell_at + start_select_rise, second_edge)),
              $sformatf("data rose %s, data fell %s, sampled rose %s, ", since(data_rose_at, second_edge),
                        since(data_fell_at, second_edge), since(sampled_rose_at, second_edge)),
              $sformatf("enables together %0d, gates together %0d, short pulses %0d, ", enables_together - enables_before,
                        gates_together - gates_before, short_count),
              $sformatf("narrowest mux high %0.4f ns, low %0.4f ns, root high %0.4f ns, low %0.4f ns, from %0.4f to %0.4f ns, ",
                        u_mux_monitor.recent_high, u_mux_monitor.recent_low, u_root_monitor.recent_high,
                        u_root_monitor.recent_low, started, $realtime),
              $sformatf("pairs 10 to 01 %0d narrow, %0d full", narrow_jumps - pairs_before, full_jumps - full_pairs_before)});
  endtask

  function automatic realtime reset_offset(input int index, input int count);
    return SYS_PERIOD / 2 + (index + real'(lane) / PHASES) * RESET_SPAN / count;
  endfunction

  realtime sweep_from;
  realtime sweep_to;
  int      sweep_short;
  int      sweep_unknown;
  int      sweep_incomplete;

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    adc_data = 64'd0;
    cmd_data = 16'd0;
    cmd_valid = 1'b0;
    rx_ready = 1'b1;

    // joint reset from an unknown state, then the reset rate checked like a switch
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    #(SETTLE);
    measuring = 1'b1;
    check_rate(FULL, "joint reset from an unknown state");

    // the narrow-rate start case alone, at every point
    if (start_only) begin
      @(posedge clk_fs2);
      clock_delay = $realtime;
      @(posedge latch_clock);
      clock_delay = $realtime - clock_delay;
      calibrate(JOINT);
      for (int point = 0; point < START_POINTS; point++) start_case(point);
      summary();
      $finish;
    end

    // two live switches each way
    repeat (2) begin
      switch_step(PLAIN, NARROW, 0.0, 1'b0);
      switch_step(PLAIN, FULL, 0.0, 1'b0);
    end

    // a reset of either domain alone, then of both, at offsets spread over the handshake
    for (int index = 0; index < RESET_OFFSETS; index++) begin
      for (int target = 0; target < 2; target++) begin
        ensure_rate(!target);
        switch_step(SAMPLE, target, reset_offset(index, RESET_OFFSETS), 1'b0);
      end
    end
    for (int index = 0; index < RESET_OFFSETS; index++) begin
      for (int target = 0; target < 2; target++) begin
        ensure_rate(!target);
        switch_step(SYSTEM, target, reset_offset(index, RESET_OFFSETS), 1'b0);
      end
    end
    for (int index = 0; index < BOTH_OFFSETS; index++) begin
      for (int target = 0; target < 2; target++) begin
        ensure_rate(!target);
        switch_step(BOTH, target, reset_offset(index, BOTH_OFFSETS), index % 2);
      end
    end

    // a second write that reverses the first, one to four idle cycles of clk_sys after it
    for (int gap = 0; gap < REVERSE_GAPS; gap++) begin
      for (int target = 0; target < 2; target++) begin
        ensure_rate(!target);
        switch_step(REVERSE, target, gap, 1'b0);
      end
    end

    // both resets after each stage of the mux's enables
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int target = 0; target < 2; target++) begin
        ensure_rate(!target);
        switch_step(STAGED, target, stage, 1'b0);
      end
    end

    // the joint reset sweep from narrow rate, then one checked step
    ensure_rate(FULL);
    sweep_from = $realtime;
    sweep_short = u_mux_monitor.short_pulses + u_root_monitor.short_pulses;
    sweep_unknown = u_mux_monitor.unknown_levels + u_root_monitor.unknown_levels;
    sweep_incomplete = incomplete;
    reset_sweep();
    sweep_short = u_mux_monitor.short_pulses + u_root_monitor.short_pulses - sweep_short;
    sweep_unknown = u_mux_monitor.unknown_levels + u_root_monitor.unknown_levels - sweep_unknown;
    sweep_incomplete = incomplete - sweep_incomplete;
    sweep_to = $realtime;
    rate = FULL;
    check_rate(FULL, "joint reset sweep");

    // the joint reset at the start of narrow rate, at the lane's point
    start_case(lane);

    summary();
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("time limit of %0.0f ns reached", TIME_LIMIT);
    incomplete++;
    summary();
    $finish;
  end

  function automatic void summary();
    int failures;
    failures = u_mux_monitor.short_pulses + u_root_monitor.short_pulses + u_mux_monitor.unknown_levels
             + u_root_monitor.unknown_levels + u_mux_monitor.off_rate + u_root_monitor.off_rate + incomplete
             + aborts_missing + registers_wrong + unexpected_words + command_timeouts + unknown_outputs
             + enables_together + gates_together;
    $display("corner: %s", corner);
    $display("value: %s", value);
    $display("lane: %0d", lane);
    $display("phase of clk_fs2: %0.6f ns", phase);
    $display("phase of clk_sys: %0.4f ns", sys_phase);
    $display("steps: %0d", steps);
    $display("switches: %0d to full rate, %0d to narrow rate", switches[FULL], switches[NARROW]);
    $display("resets: %0d sample, %0d system, %0d joint", sample_resets, system_resets, joint_resets);
    $display("longest switch: %0.3f ns", longest_switch);
    $display("rate mux output narrowest: high %0.4f ns at %0.4f ns, low %0.4f ns at %0.4f ns",
             u_mux_monitor.narrowest_high, u_mux_monitor.narrowest_high_at, u_mux_monitor.narrowest_low,
             u_mux_monitor.narrowest_low_at);
    $display("tree root narrowest: high %0.4f ns at %0.4f ns, low %0.4f ns at %0.4f ns",
             u_root_monitor.narrowest_high, u_root_monitor.narrowest_high_at, u_root_monitor.narrowest_low,
             u_root_monitor.narrowest_low_at);
    for (int settled = 0; settled < 2; settled++) begin
      $display("settled %s rate: rate mux output high %0.4f ns, low %0.4f ns, tree root high %0.4f ns, low %0.4f ns",
               rate_name(settled), u_mux_monitor.settled_high[settled], u_mux_monitor.settled_low[settled],
               u_root_monitor.settled_high[settled], u_root_monitor.settled_low[settled]);
    end
    $display("pulses under 4.0 ns: %0d at the rate mux output, %0d at the tree root", u_mux_monitor.short_pulses,
             u_root_monitor.short_pulses);
    $display("unknown levels: %0d at the rate mux output, %0d at the tree root", u_mux_monitor.unknown_levels,
             u_root_monitor.unknown_levels);
    $display("pulses off the settled rate: %0d at the rate mux output, %0d at the tree root", u_mux_monitor.off_rate,
             u_root_monitor.off_rate);
    $display("switches not complete: %0d", incomplete);
    $display("ABORT words missing: %0d", aborts_missing);
    $display("register words wrong: %0d", registers_wrong);
    $display("unexpected receive words: %0d", unexpected_words);
    $display("command words not taken: %0d", command_timeouts);
    $display("unknown control outputs: %0d", unknown_outputs);
    $display("reset sweep: from %0.4f to %0.4f ns, %0d points, %0d left out, largest overlap %0.4f ns system first, %0.4f ns sample first",
             sweep_from, sweep_to, sweep_points, sweep_skipped, largest_overlap[SYSTEM_FIRST], largest_overlap[SAMPLE_FIRST]);
    $display("reset sweep failures: %0d pulses under 4.0 ns, %0d unknown levels, %0d not complete", sweep_short,
             sweep_unknown, sweep_incomplete);
    $display("both enables high: %0d, first at %0.4f ns", enables_together, enables_together_at);
    $display("both gated clocks high: %0d, first at %0.4f ns", gates_together, gates_together_at);
    $display("narrow start case: %0d points, %0d failed", start_points, start_failed);
    $display("pairs 10 to 01: %0d narrow-rate side, %0d full-rate side", narrow_jumps, full_jumps);
    $display("RATE MUX SWITCH %s", failures == 0 ? "PASS" : "FAIL");
  endfunction

endmodule
