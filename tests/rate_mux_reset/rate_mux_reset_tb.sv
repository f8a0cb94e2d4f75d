module rate_mux_reset_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime FS2_PERIOD = 16.026;
  localparam realtime SYS_PERIOD = 26.042;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 210.0;
  localparam realtime SETTLE = 1200.0;
  localparam realtime RATE_LIMIT = 3000.0;
  localparam int      WAIT_CYCLES = 200;
  localparam int      MESSAGE_LIMIT = 20;

  localparam int FULL = 0;
  localparam int NARROW = 1;

  localparam int SAMPLE = 0;
  localparam int SYSTEM = 1;
  localparam int JOINT = 2;

  localparam logic [15:0] WRITE_CTRL = 16'h9001;
  localparam logic [15:0] READ_CTRL = 16'hA001;
  localparam logic [14:0] DC_EN = 15'h4;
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

  // settings
  string   test;
  realtime phase;
  realtime sys_phase;
  realtime reset_at;
  int      steps;
  realtime return_limit;
  bit      configured;

  initial begin
    if (!$value$plusargs("test=%s", test)) $fatal(1, "no test given (+test=NAME)");
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    if (!$value$plusargs("sys_phase=%f", sys_phase)) sys_phase = 3.7;
    if (!$value$plusargs("reset_at=%f", reset_at)) reset_at = 0.0;
    if (!$value$plusargs("steps=%d", steps)) steps = 64;
    if (!$value$plusargs("return_limit=%f", return_limit)) return_limit = 0.0;
    configured = 1'b1;
  end

  // clk_fs2 rises phase after a rising edge of clk_fs, as in the switching simulation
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
    #(sys_phase);
    forever begin
      clk_sys = !clk_sys;
      #(SYS_PERIOD / 2);
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = !clk_scan;
  end

  // probes
  wire rate_clock = dut.rate_clock;
  wire sample_clock = dut.sample_clock;
  wire fs_enable = dut.u_rate_mux.fs_stage2;
  wire fs2_enable = dut.u_rate_mux.fs2_stage2;
  wire fs_gated = dut.u_rate_mux.fs_gated;
  wire fs2_gated = dut.u_rate_mux.fs2_gated;
  wire select = dut.u_rate_mux.select;
  wire [3:0] mux_state = {dut.u_rate_mux.fs_stage1, dut.u_rate_mux.fs_stage2, dut.u_rate_mux.fs2_stage1,
                          dut.u_rate_mux.fs2_stage2};

  bit measuring;
  bit sample_measuring;

  pulse_watch #(
    .NAME ("rate mux output")
  ) u_rate_watch (
    .clock     (rate_clock),
    .measuring (measuring)
  );

  pulse_watch #(
    .NAME ("sample clock")
  ) u_sample_watch (
    .clock     (sample_clock),
    .measuring (sample_measuring)
  );

  // the sample clock across scan_mode changes, reported but not judged, since the scan mux is a plain mux
  bit scan_measuring;

  pulse_watch #(
    .NAME ("sample clock in scan changes")
  ) u_scan_watch (
    .clock     (sample_clock),
    .measuring (scan_measuring)
  );

  // the rate mux output while a power-up reset is low, reported but not judged
  bit in_reset_measuring;

  pulse_watch #(
    .NAME ("rate mux output in the power-up reset")
  ) u_reset_watch (
    .clock     (rate_clock),
    .measuring (in_reset_measuring)
  );

  // the rate mux output from 40 ns after a power-up reset falls, from where the interface requires whole pulses
  localparam realtime POWER_UP_WINDOW = 40.0;
  bit window_measuring;

  pulse_watch #(
    .NAME ("rate mux output after the power-up window")
  ) u_window_watch (
    .clock     (rate_clock),
    .measuring (window_measuring)
  );

  // failures
  int messages;
  int errors;
  int both_enabled;
  int both_high;
  int unknown_state;
  int unknown_outputs;

  function automatic void report(input string text);
    errors++;
    if (messages++ < MESSAGE_LIMIT) $display("%0.4f ns: %s", $realtime, text);
  endfunction

  function automatic string rate_name(input int rate);
    return rate == NARROW ? "narrow" : "full";
  endfunction

  function automatic realtime period_of(input int rate);
    return rate == NARROW ? FS2_PERIOD : FS_PERIOD;
  endfunction

  // break before make, at the enables and at the gate outputs
  always @(fs_enable or fs2_enable) begin
    if (measuring && fs_enable === 1'b1 && fs2_enable === 1'b1) begin
      both_enabled++;
      report("both gate enables high");
    end
  end

  always @(fs_gated or fs2_gated) begin
    if (measuring && fs_gated === 1'b1 && fs2_gated === 1'b1) begin
      both_high++;
      report("both gate outputs high");
    end
  end

  always @(posedge clk_fs or posedge clk_fs2) begin
    if (measuring && ($isunknown(mux_state) || $isunknown(select))) begin
      unknown_state++;
      report($sformatf("rate mux state %b, select %b", mux_state, select));
    end
  end

  // control outputs known at every clock edge once both resets are released
  bit checking_outputs;

  always @(clk_sys or clk_fs or clk_fs2) begin
    if (checking_outputs && ($isunknown(cmd_ready) || $isunknown(rx_valid) || $isunknown(scan_out)
        || (rx_valid === 1'b1 && $isunknown(rx_data)))) begin
      unknown_outputs++;
      report($sformatf("cmd_ready %b, rx_valid %b, scan_out %b, rx_data %h", cmd_ready, rx_valid, scan_out, rx_data));
    end
  end

  // edges after a mark
  realtime mark;
  realtime first_fs_rise;
  realtime write_side_fall;
  realtime read_side_fall;

  logic fs_gated_last;

  always @(fs_gated) begin
    if (fs_gated === 1'b1 && fs_gated_last === 1'b0 && first_fs_rise < mark) first_fs_rise = $realtime;
    fs_gated_last = fs_gated;
  end
  always @(negedge dut.fifo_wr_rst_n) if (write_side_fall < mark) write_side_fall = $realtime;
  always @(negedge dut.sys_cross_rst_n) if (read_side_fall < mark) read_side_fall = $realtime;

  task automatic set_mark();
    mark = $realtime;
    first_fs_rise = -1.0;
    write_side_fall = -1.0;
    read_side_fall = -1.0;
    u_rate_watch.clear();
    u_sample_watch.clear();
  endtask

  // receive stream, always ready
  logic [31:0] received [$];

  always @(posedge clk_sys) begin
    if (rx_valid === 1'b1 && rx_ready === 1'b1) received.push_back(rx_data);
  end

  // command stream
  event word_taken;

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
    else -> word_taken;
    @(negedge clk_sys);
    cmd_valid = 1'b0;
    cmd_data = 16'h0000;
  endtask

  realtime accepted_at;

  task automatic write_ctrl(input int rate);
    send_word(WRITE_CTRL);
    accepted_at = $realtime - SYS_PERIOD / 2;
    send_word({1'b0, DC_EN | (rate == NARROW ? 15'h2 : 15'h0)});
    accepted_at = $realtime - SYS_PERIOD / 2;
  endtask

  // CTRL read back with the rate, and nothing else in the receive stream
  task automatic check_ctrl(input int rate, input string label);
    int waited;
    received.delete();
    send_word(READ_CTRL);
    waited = 0;
    while (received.size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk_sys);
      #0.1;
      waited++;
    end
    repeat (8) @(posedge clk_sys);
    if (received.size() != 1 || received[0] !== (CTRL_WORD | DC_EN | (rate == NARROW ? 32'h2 : 32'h0))) begin
      report($sformatf("%s: %0d receive words, the first %h, where CTRL with %s rate was expected", label,
                       received.size(), received.size() ? received[0] : 32'h0, rate_name(rate)));
    end
    received.delete();
  endtask

  task automatic wait_rate(input int rate, output bit reached);
    realtime start;
    start = $realtime;
    reached = 1'b0;
    while (!reached && $realtime - start < RATE_LIMIT) begin
      #(FS_PERIOD);
      reached = select === rate && u_rate_watch.runs_at(period_of(rate)) && u_sample_watch.runs_at(period_of(rate));
    end
  endtask

  task automatic set_rate(input int rate);
    bit reached;
    if (select === rate && u_rate_watch.runs_at(period_of(rate))) return;
    write_ctrl(rate);
    wait_rate(rate, reached);
    if (!reached) report($sformatf("%s rate not reached after a write", rate_name(rate)));
    #(SETTLE / 4);
  endtask

  // after every reset the clock must settle at the expected rate and the register must agree
  task automatic check_outcome(input int rate, input string label);
    bit reached;
    wait_rate(rate, reached);
    if (!reached) begin
      report($sformatf("%s: %s rate not seen, last pulses %0.4f and %0.4f ns, select %b", label, rate_name(rate),
                       u_rate_watch.last_high, u_rate_watch.last_low, select));
    end
    check_ctrl(rate, label);
  endtask

  task automatic assert_resets(input int kind);
    if (kind != SYSTEM) rst_smp_n = 1'b0;
    if (kind != SAMPLE) rst_sys_n = 1'b0;
  endtask

  task automatic release_resets();
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      SAMPLE: return "sample reset";
      SYSTEM: return "system reset";
      default: return "joint reset";
    endcase
  endfunction

  // joint reset at every phase of clk_fs2 (two cycles of clk_fs), from each rate
  task automatic phase_test();
    realtime offset;
    realtime worst_return;
    realtime worst_return_offset;
    realtime worst_gap;
    realtime worst_write;
    realtime worst_read;
    int resets;
    for (int start = 0; start < 2; start++) begin
      worst_return = 0.0;
      worst_gap = 0.0;
      worst_write = 0.0;
      worst_read = 0.0;
      resets = 0;
      for (int step = 0; step < steps; step++) begin
        set_rate(start);
        offset = step * FS2_PERIOD / steps;
        @(posedge clk_fs2);
        #(offset);
        set_mark();
        assert_resets(JOINT);
        resets++;
        #(RESET_LENGTH);
        if (start == NARROW && first_fs_rise - mark > worst_return) begin
          worst_return = first_fs_rise - mark;
          worst_return_offset = offset;
        end
        if (start == NARROW && return_limit > 0.0 && first_fs_rise - mark > return_limit) begin
          report($sformatf("joint reset in narrow rate at %0.3f ns into clk_fs2: full-rate gate open %0.3f ns after the fall, later than %0.1f ns",
                           offset, first_fs_rise - mark, return_limit));
        end
        if (start == FULL && u_rate_watch.longest_gap > FS_PERIOD + 0.01) begin
          report($sformatf("joint reset in full rate at %0.3f ns into clk_fs2: %0.3f ns without a rising edge",
                           offset, u_rate_watch.longest_gap));
        end
        if (first_fs_rise < 0.0) report($sformatf("joint reset at %0.3f ns into clk_fs2: full-rate gate never opened",
                                                  offset));
        if (u_rate_watch.longest_gap > worst_gap) worst_gap = u_rate_watch.longest_gap;
        if (write_side_fall - mark > worst_write) worst_write = write_side_fall - mark;
        if (read_side_fall - mark > worst_read) worst_read = read_side_fall - mark;
        release_resets();
        check_outcome(FULL, $sformatf("joint reset from %s rate at %0.3f ns into clk_fs2", rate_name(start), offset));
      end
      $display("joint resets from %s rate: %0d; full-rate gate open by %0.3f ns after the fall (offset %0.3f ns into clk_fs2); longest time without a rising edge %0.3f ns; write side in reset by %0.3f ns, read side by %0.3f ns",
               rate_name(start), resets, worst_return, worst_return_offset, worst_gap, worst_write, worst_read);
    end
  endtask

  // two resets that overlap by a lot, by under a nanosecond, or not at all, in both orders
  localparam int OVERLAPS = 9;
  localparam realtime OVERLAP [OVERLAPS] = '{210.0, 172.7, 105.0, 0.9, 0.7, 0.5, 0.3, 0.1, -0.5};

  task automatic overlap_test();
    realtime delay;
    realtime offset;
    realtime worst_gap_out;
    int pairs;
    for (int start = 0; start < 2; start++) begin
      for (int order = 0; order < 2; order++) begin
        for (int index = 0; index < OVERLAPS; index++) begin
          worst_gap_out = 0.0;
          for (int step = 0; step < steps / 4; step++) begin
            set_rate(start);
            delay = RESET_LENGTH - OVERLAP[index];
            offset = step * FS2_PERIOD / (steps / 4);
            // the second reset falls at this offset into clk_fs2
            @(posedge clk_fs2);
            #(offset - delay - FS2_PERIOD * $floor((offset - delay) / FS2_PERIOD));
            set_mark();
            pairs++;
            fork
              begin
                if (order == 0) rst_smp_n = 1'b0;
                else rst_sys_n = 1'b0;
                #(RESET_LENGTH);
                if (order == 0) rst_smp_n = 1'b1;
                else rst_sys_n = 1'b1;
              end
              begin
                #(delay);
                if (order == 0) rst_sys_n = 1'b0;
                else rst_smp_n = 1'b0;
                #(RESET_LENGTH);
                if (order == 0) rst_sys_n = 1'b1;
                else rst_smp_n = 1'b1;
              end
            join
            check_outcome(FULL, $sformatf("%s first, overlap %0.1f ns, from %s rate, second fall at %0.3f ns into clk_fs2",
                                          order == 0 ? "rst_smp_n" : "rst_sys_n", OVERLAP[index], rate_name(start),
                                          offset));
          end
        end
      end
    end
    $display("reset pairs: %0d", pairs);
  endtask

  // a reset of each kind at each step of a switch in each direction: first timed from the edge that takes the
  // write, through the handshake, then from the select change, through both sides' stages and the wait
  localparam int WRITE_OFFSETS = 50;
  localparam int SWITCH_OFFSETS = 290;

  function automatic realtime switch_offset(input int index);
    if (index < WRITE_OFFSETS) return index * 3.0;
    if (index < WRITE_OFFSETS + 160) return (index - WRITE_OFFSETS) * 0.5;
    return 80.0 + (index - WRITE_OFFSETS - 160) * 5.0;
  endfunction

  task automatic switch_test();
    realtime offset;
    realtime worst_write;
    realtime worst_gap;
    int expected;
    int cases;
    for (int target = 0; target < 2; target++) begin
      for (int kind = 0; kind < 3; kind++) begin
        worst_write = 0.0;
        worst_gap = 0.0;
        for (int index = 0; index < SWITCH_OFFSETS; index++) begin
          set_rate(!target);
          offset = switch_offset(index);
          fork
            write_ctrl(target);
          join_none
          @(word_taken);
          @(word_taken);
          if (index >= WRITE_OFFSETS) @(select);
          #(offset);
          set_mark();
          assert_resets(kind);
          #(RESET_LENGTH);
          if (write_side_fall < 0.0) report("write side never in reset");
          else if (write_side_fall - mark > worst_write) worst_write = write_side_fall - mark;
          if (u_sample_watch.longest_gap > worst_gap) worst_gap = u_sample_watch.longest_gap;
          release_resets();
          wait fork;
          cases++;
          expected = kind == SAMPLE ? target : FULL;
          check_outcome(expected, $sformatf("%s %0.1f ns after the %s of a switch to %s rate", kind_name(kind), offset,
                                            index < WRITE_OFFSETS ? "write" : "select change", rate_name(target)));
        end
        $display("%s during switches to %s rate: write side in reset by %0.3f ns, longest time without a sample clock edge %0.3f ns",
                 kind_name(kind), rate_name(target), worst_write, worst_gap);
      end
    end
    $display("resets during switches: %0d", cases);
  endtask

  // from an unknown state: both resets at reset_at, held for the minimum
  task automatic power_up_test();
    bit cleared;
    #(reset_at);
    // a clear that is already low at time 0 never acts in a simulation, so the strict judgement leaves such a start
    cleared = dut.rate_rst_n === 1'b1;
    $display("rate mux state %b, select %b before the resets, select clear %s", mux_state, select,
             cleared ? "high" : "already low at the start");
    set_mark();
    assert_resets(JOINT);
    in_reset_measuring = 1'b1;
    #(POWER_UP_WINDOW);
    window_measuring = 1'b1;
    #(RESET_LENGTH - POWER_UP_WINDOW);
    in_reset_measuring = 1'b0;
    window_measuring = 1'b0;
    release_resets();
    measuring = 1'b1;
    sample_measuring = 1'b1;
    checking_outputs = 1'b1;
    $display("resets asserted at %0.3f ns; rate mux output unknown last at %0.3f ns, sample clock at %0.3f ns; enables known since the reset by %s",
             mark, u_rate_watch.last_unknown, u_sample_watch.last_unknown,
             $isunknown(mux_state) ? "never" : "now");
    if (u_rate_watch.last_unknown > mark) begin
      $display("rate mux output unknown for %0.3f ns after the resets fell", u_rate_watch.last_unknown - mark);
    end
    if (first_fs_rise > 0.0) $display("first clean full-rate edge %0.3f ns after the resets fell", first_fs_rise - mark);
    $display("while the resets were low: %0d pulses under 4.0 ns at the rate mux output, narrowest high %0.4f ns, low %0.4f ns",
             u_reset_watch.short_pulses, u_reset_watch.narrowest_high, u_reset_watch.narrowest_low);
    if ($test$plusargs("judge_reset") && cleared && u_reset_watch.short_pulses > 0) begin
      report("pulse under 4.0 ns at the rate mux output after the power-up reset fell");
    end
    $display("from %0.1f ns after the resets fell: %0d pulses under 4.0 ns and %0d unknown levels at the rate mux output",
             POWER_UP_WINDOW, u_window_watch.short_pulses, u_window_watch.unknown_levels);
    // the mux reads no clear, so every start is judged from the window on
    if ($test$plusargs("judge_window") && (u_window_watch.short_pulses > 0 || u_window_watch.unknown_levels > 0)) begin
      report("pulse under 4.0 ns or unknown level at the rate mux output later than 40 ns after the power-up reset fell");
    end
    check_outcome(FULL, "power-up");
    set_rate(NARROW);
    check_ctrl(NARROW, "narrow rate after power-up");
  endtask

  // scan mode entered and left with and without resets; the sample clock is a plain mux there, so only the rate
  // mux output is judged across the changes
  task automatic scan_step(input bit reset_before, input bit reset_inside, input bit reset_after, input string label);
    set_rate(NARROW);
    sample_measuring = 1'b0;
    if (reset_before) assert_resets(JOINT);
    #(37.0);
    scan_mode = 1'b1;
    repeat (4) @(negedge clk_scan);
    scan_en = 1'b1;
    repeat (10) @(negedge clk_scan) scan_in = $urandom;
    scan_en = 1'b0;
    if (reset_inside) begin
      assert_resets(JOINT);
      #(RESET_LENGTH);
      if (!reset_after) release_resets();
    end else if (reset_before && !reset_after) begin
      release_resets();
    end
    repeat (4) @(negedge clk_scan);
    #(13.0);
    scan_mode = 1'b0;
    if (reset_after) begin
      if (!reset_before && !reset_inside) assert_resets(JOINT);
      #(RESET_LENGTH);
      release_resets();
    end
    #(200.0);
    sample_measuring = 1'b1;
    check_outcome(reset_before || reset_inside || reset_after ? FULL : NARROW, label);
  endtask

  task automatic scan_test();
    scan_measuring = 1'b1;
    scan_step(1'b0, 1'b0, 1'b0, "scan mode without reset");
    scan_step(1'b1, 1'b0, 1'b1, "scan mode entered and left in reset");
    scan_step(1'b0, 1'b1, 1'b0, "joint reset inside scan mode");
    scan_step(1'b0, 1'b1, 1'b1, "scan mode left in reset");
    scan_step(1'b1, 1'b0, 1'b0, "scan mode entered in reset, released inside");
    scan_step(1'b0, 1'b0, 1'b1, "joint reset after scan mode");
    scan_measuring = 1'b0;
    $display("sample clock across scan mode changes: %0d pulses under 4.0 ns, narrowest high %0.4f ns, low %0.4f ns",
             u_scan_watch.short_pulses, u_scan_watch.narrowest_high, u_scan_watch.narrowest_low);
  endtask

  // resets shorter than the minimum, from narrow rate, then the register read and the rate
  localparam int LENGTHS = 7;
  localparam realtime LENGTH [LENGTHS] = '{40.0, 50.0, 60.0, 69.0, 100.0, 150.0, 210.0};

  task automatic length_test();
    realtime offset;
    realtime worst_write;
    int errors_before;
    int failed;
    for (int index = 0; index < LENGTHS; index++) begin
      worst_write = 0.0;
      failed = 0;
      for (int step = 0; step < steps / 4; step++) begin
        set_rate(NARROW);
        offset = step * FS2_PERIOD / (steps / 4);
        @(posedge clk_fs2);
        #(offset);
        set_mark();
        assert_resets(JOINT);
        #(LENGTH[index]);
        release_resets();
        errors_before = errors;
        if (write_side_fall < 0.0) report($sformatf("joint reset of %0.1f ns: write side never in reset", LENGTH[index]));
        else if (write_side_fall - mark > worst_write) worst_write = write_side_fall - mark;
        check_outcome(FULL, $sformatf("joint reset of %0.1f ns at %0.3f ns into clk_fs2", LENGTH[index], offset));
        // below the minimum a wrong outcome is counted, not failed
        if (errors != errors_before) failed++;
        if (LENGTH[index] < RESET_LENGTH) errors = errors_before;
      end
      $display("joint reset of %0.1f ns from narrow rate: write side in reset by %0.3f ns, %0d of %0d outcomes wrong",
               LENGTH[index], worst_write, failed, steps / 4);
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
    wait (configured);
    rst_smp_n = test == "power_up" && reset_at == 0.0 ? 1'b0 : 1'b1;
    rst_sys_n = rst_smp_n;

    if (test == "power_up") begin
      power_up_test();
    end else begin
      assert_resets(JOINT);
      #(RESET_LENGTH);
      release_resets();
      #(SETTLE);
      measuring = 1'b1;
      sample_measuring = 1'b1;
      checking_outputs = 1'b1;
      case (test)
        "phase": phase_test();
        "overlap": overlap_test();
        "switch": switch_test();
        "scan": scan_test();
        "length": length_test();
        default: $fatal(1, "unknown test %s", test);
      endcase
    end

    $display("test %s, clk_fs2 phase %0.4f ns", test, phase);
    $display("pulses under 4.0 ns: %0d at the rate mux output, %0d at the sample clock", u_rate_watch.short_pulses,
             u_sample_watch.short_pulses);
    $display("narrowest at the rate mux output: high %0.4f ns, low %0.4f ns", u_rate_watch.narrowest_high,
             u_rate_watch.narrowest_low);
    $display("unknown levels: %0d at the rate mux output, %0d at the sample clock", u_rate_watch.unknown_levels,
             u_sample_watch.unknown_levels);
    $display("both enables high: %0d, both gate outputs high: %0d", both_enabled, both_high);
    $display("unknown rate mux state: %0d, unknown control outputs: %0d", unknown_state, unknown_outputs);
    errors += u_rate_watch.short_pulses + u_sample_watch.short_pulses + u_rate_watch.unknown_levels
            + u_sample_watch.unknown_levels;
    if (errors == 0) $display("RATE MUX RESET PASS");
    else $error("RATE MUX RESET FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(50ms);
    $error("RATE MUX RESET FAIL: time-out");
    $finish;
  end

endmodule
