module rate_mux_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime PULSE_LIMIT = 4.0;
  localparam realtime TIME_LIMIT = 1.0e6;

  // delay from a rising edge of clk_fs to one of clk_fs2, in sixteen even steps and 20 ps either side of
  // each point where the edges of the two clocks meet
  localparam int PHASES = 24;
  localparam realtime PHASE[PHASES] = '{
    0.0, 1.001625, 2.00325, 3.004875, 4.0065, 5.008125, 6.00975, 7.011375,
    8.013, 9.014625, 10.01625, 11.017875, 12.0195, 13.021125, 14.02275, 15.024375,
    0.02, 16.006, 3.9865, 4.0265, 7.993, 8.033, 11.9995, 12.0395
  };

  // no reset, sample reset, system reset, both, select reversed
  localparam int KINDS = 5;
  localparam int LANES = PHASES * KINDS;

  bit      done [LANES];
  realtime narrowest_high [LANES];
  realtime narrowest_low [LANES];
  realtime narrowest_high_at [LANES];
  realtime narrowest_low_at [LANES];
  realtime sample_narrowest_high [LANES];
  realtime sample_narrowest_low [LANES];
  realtime longest_switch [LANES];
  int      switches [LANES];
  int      resets [LANES];
  int      short_pulses [LANES];
  int      sample_short_pulses [LANES];
  int      unknown_levels [LANES];
  int      incomplete [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    rate_mux_lane #(
      .LANE  (lane),
      .PHASE (PHASE[lane / KINDS]),
      .KIND  (lane % KINDS)
    ) u_lane (
      .done                  (done[lane]),
      .narrowest_high        (narrowest_high[lane]),
      .narrowest_low         (narrowest_low[lane]),
      .narrowest_high_at     (narrowest_high_at[lane]),
      .narrowest_low_at      (narrowest_low_at[lane]),
      .sample_narrowest_high (sample_narrowest_high[lane]),
      .sample_narrowest_low  (sample_narrowest_low[lane]),
      .longest_switch        (longest_switch[lane]),
      .switches              (switches[lane]),
      .resets                (resets[lane]),
      .short_pulses          (short_pulses[lane]),
      .sample_short_pulses   (sample_short_pulses[lane]),
      .unknown_levels        (unknown_levels[lane]),
      .incomplete            (incomplete[lane])
    );
  end

  // summary, one figure a line
  initial begin
    string   corner;
    int      high_lane;
    int      low_lane;
    realtime high;
    realtime low;
    realtime sample_high;
    realtime sample_low;
    realtime switch_time;
    int      switch_count;
    int      reset_count;
    int      short_count;
    int      sample_short_count;
    int      unknown_count;
    int      incomplete_count;
    bit      finished;

    if (!$value$plusargs("corner=%s", corner)) corner = "unnamed";
    fork
      begin
        foreach (done[lane]) wait (done[lane]);
        finished = 1'b1;
      end
      #(TIME_LIMIT);
    join_any

    high = 1.0e9;
    low = 1.0e9;
    sample_high = 1.0e9;
    sample_low = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      if (narrowest_high[lane] < high) begin
        high = narrowest_high[lane];
        high_lane = lane;
      end
      if (narrowest_low[lane] < low) begin
        low = narrowest_low[lane];
        low_lane = lane;
      end
      if (sample_narrowest_high[lane] < sample_high) sample_high = sample_narrowest_high[lane];
      if (sample_narrowest_low[lane] < sample_low) sample_low = sample_narrowest_low[lane];
      if (longest_switch[lane] > switch_time) switch_time = longest_switch[lane];
      switch_count += switches[lane];
      reset_count += resets[lane];
      short_count += short_pulses[lane];
      sample_short_count += sample_short_pulses[lane];
      unknown_count += unknown_levels[lane];
      incomplete_count += incomplete[lane];
    end

    $display("corner: %s", corner);
    $display("lanes: %0d (%0d phases of clk_fs2, %0d kinds of reset)", LANES, PHASES, KINDS);
    $display("switches: %0d", switch_count);
    $display("resets: %0d", reset_count);
    $display("longest switch: %0.3f ns", switch_time);
    $display("rate mux narrowest high: %0.4f ns (phase %0.4f ns, lane %0d, at %0.4f ns)", high,
             PHASE[high_lane / KINDS], high_lane, narrowest_high_at[high_lane]);
    $display("rate mux narrowest low: %0.4f ns (phase %0.4f ns, lane %0d, at %0.4f ns)", low,
             PHASE[low_lane / KINDS], low_lane, narrowest_low_at[low_lane]);
    $display("scan mux narrowest high: %0.4f ns", sample_high);
    $display("scan mux narrowest low: %0.4f ns", sample_low);
    $display("rate mux pulses under %0.1f ns: %0d", PULSE_LIMIT, short_count);
    $display("scan mux pulses under %0.1f ns: %0d", PULSE_LIMIT, sample_short_count);
    $display("unknown levels: %0d", unknown_count);
    $display("switches not complete: %0d", incomplete_count);
    // the target is set at the rate mux output; the scan mux figures are reported beside it
    if (finished && short_count == 0 && unknown_count == 0 && incomplete_count == 0 && switch_count > 0) begin
      $display("RATE MUX SWITCH PASS");
    end else begin
      if (!finished) $display("time limit of %0.0f ns reached", TIME_LIMIT);
      $display("RATE MUX SWITCH FAIL");
    end
    $finish;
  end

endmodule
