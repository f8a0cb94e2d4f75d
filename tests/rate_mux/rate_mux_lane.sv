module rate_mux_lane #(
  parameter int      LANE = 0,
  parameter realtime PHASE = 0.0,
  parameter int      KIND = 0
) (
  output bit      done,
  output realtime narrowest_high,
  output realtime narrowest_low,
  output realtime narrowest_high_at,
  output realtime narrowest_low_at,
  output realtime sample_narrowest_high,
  output realtime sample_narrowest_low,
  output realtime longest_switch,
  output int      switches,
  output int      resets,
  output int      short_pulses,
  output int      sample_short_pulses,
  output int      unknown_levels,
  output int      incomplete
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime FS2_PERIOD = 16.026;
  localparam realtime PULSE_LIMIT = 4.0;
  localparam realtime RESET_LENGTH = 250.0;
  localparam realtime HANDSHAKE = 120.0;
  localparam realtime SETTLE = 300.0;
  localparam realtime OFFSET_STEP = 1.7;
  localparam realtime STAGGER = 37.3;
  localparam int      OFFSETS = 42;
  localparam int      MESSAGE_LIMIT = 5;

  localparam int NONE = 0;
  localparam int SAMPLE = 1;
  localparam int SYSTEM = 2;
  localparam int BOTH = 3;
  localparam int REVERSE = 4;

  logic clk_fs;
  logic clk_fs2;
  logic clk_scan;
  logic scan_mode;
  logic scan_en;
  logic rst_smp_n;
  logic rst_sys_n;
  logic rate_next;
  logic rate_scan_in;
  wire  rate_clock;
  wire  sample_clock;
  wire  select;
  wire  fs_enable;
  wire  fs2_enable;

  rate_mux_cut dut (
    .clk_fs       (clk_fs),
    .clk_fs2      (clk_fs2),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .rst_smp_n    (rst_smp_n),
    .rst_sys_n    (rst_sys_n),
    .rate_next    (rate_next),
    .rate_scan_in (rate_scan_in),
    .rate_clock   (rate_clock),
    .sample_clock (sample_clock),
    .select       (select),
    .fs_enable    (fs_enable),
    .fs2_enable   (fs2_enable)
  );

  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "no SDF file given (+sdf=FILE)");
    $sdf_annotate(sdf_file, dut);
  end

  function automatic string kind_name(int kind);
    case (kind)
      NONE: return "none";
      SAMPLE: return "sample";
      SYSTEM: return "system";
      BOTH: return "both";
      default: return "reverse";
    endcase
  endfunction

  // both ADC clocks run throughout, clk_fs2 rising PHASE after a rising edge of clk_fs
  initial begin
    clk_fs = 1'b0;
    forever #(FS_PERIOD / 2) clk_fs = !clk_fs;
  end

  initial begin
    clk_fs2 = 1'b0;
    #(FS_PERIOD / 2 + PHASE);
    forever begin
      clk_fs2 = !clk_fs2;
      #(FS2_PERIOD / 2);
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #20.0 clk_scan = !clk_scan;
  end

  // pulses at the rate mux output
  bit      measuring;
  realtime last_edge;
  realtime last_high;
  realtime last_low;
  int      messages;

  initial begin
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    sample_narrowest_high = 1.0e9;
    sample_narrowest_low = 1.0e9;
  end

  always @(rate_clock) begin
    realtime width;
    width = $realtime - last_edge;
    last_edge = $realtime;
    if (rate_clock === 1'b0) last_high = width;
    if (rate_clock === 1'b1) last_low = width;
    if (measuring) begin
      if (rate_clock !== 1'b0 && rate_clock !== 1'b1) begin
        unknown_levels++;
        if (messages++ < MESSAGE_LIMIT) $display("lane %0d: rate mux output is %b at %0.4f ns", LANE, rate_clock, $realtime);
      end else begin
        if (rate_clock === 1'b0 && width < narrowest_high) begin
          narrowest_high = width;
          narrowest_high_at = $realtime;
        end
        if (rate_clock === 1'b1 && width < narrowest_low) begin
          narrowest_low = width;
          narrowest_low_at = $realtime;
        end
        if (width < PULSE_LIMIT) begin
          short_pulses++;
          if (messages++ < MESSAGE_LIMIT) begin
            $display("lane %0d (phase %0.4f ns, reset %s): %s pulse of %0.4f ns at the rate mux output ending at %0.4f ns",
                     LANE, PHASE, kind_name(KIND), rate_clock ? "low" : "high", width, $realtime);
          end
        end
      end
    end
  end

  // pulses after the scan mux
  realtime sample_last_edge;

  always @(sample_clock) begin
    realtime width;
    width = $realtime - sample_last_edge;
    sample_last_edge = $realtime;
    if (measuring && (sample_clock === 1'b0 || sample_clock === 1'b1)) begin
      if (sample_clock === 1'b0 && width < sample_narrowest_high) sample_narrowest_high = width;
      if (sample_clock === 1'b1 && width < sample_narrowest_low) sample_narrowest_low = width;
      if (width < PULSE_LIMIT) sample_short_pulses++;
    end
  end

  // length of each switch, from the applied select to the new side's enable
  realtime select_changed;

  always @(select) select_changed = $realtime;

  always @(posedge fs_enable or posedge fs2_enable) begin
    if (measuring) begin
      switches++;
      if ($realtime - select_changed > longest_switch) longest_switch = $realtime - select_changed;
    end
  end

  // the settled state: the select applied, its gate alone open and the output at its rate
  task automatic check_rate(input bit narrow, input string label);
    realtime half;
    half = narrow ? FS2_PERIOD / 2 : FS_PERIOD / 2;
    if (select !== narrow || fs_enable !== !narrow || fs2_enable !== narrow
        || last_high < half - 0.5 || last_high > half + 0.5 || last_low < half - 0.5 || last_low > half + 0.5
        || $realtime - last_edge > half + 0.5) begin
      incomplete++;
      if (messages++ < MESSAGE_LIMIT) begin
        $display("lane %0d (phase %0.4f ns, reset %s): %s: switch to %s rate not complete at %0.4f ns (select %b, enables %b %b, last pulses %0.4f %0.4f ns)",
                 LANE, PHASE, kind_name(KIND), label, narrow ? "narrow" : "full", $realtime, select, fs_enable,
                 fs2_enable, last_high, last_low);
      end
    end
  endtask

  // resets of the lane's kind, OFFSET after the select is written
  task automatic apply_reset(input realtime offset, input int index);
    realtime stagger;
    #(offset);
    if (KIND inside {SAMPLE, SYSTEM, BOTH}) resets++;
    case (KIND)
      SAMPLE: begin
        rst_smp_n = 1'b0;
        #(RESET_LENGTH);
        rst_smp_n = 1'b1;
      end
      SYSTEM: begin
        rst_sys_n = 1'b0;
        #(RESET_LENGTH);
        rst_sys_n = 1'b1;
        // the registers came out of reset at full rate, and the receiver copies RATE again
        #(HANDSHAKE);
        rate_next = 1'b0;
      end
      BOTH: begin
        stagger = index % 2 ? STAGGER : 0.0;
        rst_smp_n = 1'b0;
        #(stagger);
        rst_sys_n = 1'b0;
        rate_next = 1'b0;
        #(RESET_LENGTH - stagger);
        rst_smp_n = 1'b1;
        #(stagger);
        rst_sys_n = 1'b1;
      end
      REVERSE: rate_next = !rate_next;
      default: ;
    endcase
  endtask

  task automatic switch_to(input bit narrow);
    rate_next = narrow;
    #(SETTLE);
    check_rate(narrow, "plain switch");
  endtask

  initial begin
    bit narrow;
    bit expected;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    rate_scan_in = 1'b0;
    rate_next = 1'b0;
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;

    // joint reset from an unknown state, then full rate
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    #(SETTLE);
    measuring = 1'b1;
    check_rate(1'b0, "after reset");

    // two live switches each way with nothing else
    repeat (2) begin
      switch_to(1'b1);
      switch_to(1'b0);
    end

    // each switch with a reset swept over its length
    for (int direction = 0; direction < 2; direction++) begin
      narrow = direction == 0;
      for (int index = 0; index < OFFSETS; index++) begin
        if (select !== !narrow) switch_to(!narrow);
        rate_next = narrow;
        case (KIND)
          SYSTEM, BOTH: expected = 1'b0;
          REVERSE: expected = !narrow;
          default: expected = narrow;
        endcase
        apply_reset(index * OFFSET_STEP, index);
        #(SETTLE);
        check_rate(expected, $sformatf("%s reset %0.1f ns after the select", kind_name(KIND), index * OFFSET_STEP));
      end
    end

    done = 1'b1;
  end

endmodule
