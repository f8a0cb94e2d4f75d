module clock_pulse_monitor #(
  parameter string NAME = "clock"
) (
  input wire clock,
  input bit  measuring,
  input int  settled_rate
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime FS2_PERIOD = 16.026;
  localparam realtime PULSE_LIMIT = 4.0;
  localparam realtime RATE_TOLERANCE = 0.1;
  localparam int      MESSAGE_LIMIT = 5;

  realtime last_edge;
  realtime last_rise;
  realtime last_high;
  realtime last_low;
  realtime last_period;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  realtime narrowest_high_at;
  realtime narrowest_low_at;
  realtime recent_high = 1.0e9;
  realtime recent_low = 1.0e9;
  realtime settled_high [2] = '{1.0e9, 1.0e9};
  realtime settled_low [2] = '{1.0e9, 1.0e9};
  int      short_pulses;
  int      unknown_levels;
  int      off_rate;
  int      messages;

  function automatic realtime half_period(input int rate);
    return rate == 1 ? FS2_PERIOD / 2 : FS_PERIOD / 2;
  endfunction

  function automatic string rate_name(input int rate);
    return rate == 1 ? "narrow" : "full";
  endfunction

  always @(clock) begin
    realtime width;
    width = $realtime - last_edge;
    last_edge = $realtime;

    if (clock !== 1'b0 && clock !== 1'b1) begin
      if (measuring) begin
        unknown_levels++;
        if (messages++ < MESSAGE_LIMIT) $display("%s is %b at %0.4f ns", NAME, clock, $realtime);
      end
    end else if (clock === 1'b0) begin
      last_high = width;
    end else begin
      last_low = width;
      last_period = $realtime - last_rise;
      last_rise = $realtime;
    end

    if (measuring && (clock === 1'b0 || clock === 1'b1)) begin
      if (clock === 1'b0 && width < narrowest_high) begin
        narrowest_high = width;
        narrowest_high_at = $realtime;
      end
      if (clock === 1'b1 && width < narrowest_low) begin
        narrowest_low = width;
        narrowest_low_at = $realtime;
      end
      if (clock === 1'b0 && width < recent_high) recent_high = width;
      if (clock === 1'b1 && width < recent_low) recent_low = width;
      if (width < PULSE_LIMIT) begin
        short_pulses++;
        if (messages++ < MESSAGE_LIMIT) begin
          $display("%s: %s pulse of %0.4f ns ending at %0.4f ns", NAME, clock ? "low" : "high", width, $realtime);
        end
      end

      // while a rate is settled every pulse is half its period
      if (settled_rate >= 0) begin
        if (clock === 1'b0 && width < settled_high[settled_rate]) settled_high[settled_rate] = width;
        if (clock === 1'b1 && width < settled_low[settled_rate]) settled_low[settled_rate] = width;
        if (width < half_period(settled_rate) - RATE_TOLERANCE || width > half_period(settled_rate) + RATE_TOLERANCE) begin
          off_rate++;
          if (messages++ < MESSAGE_LIMIT) begin
            $display("%s: %s pulse of %0.4f ns ending at %0.4f ns while %s rate is settled", NAME,
                     clock ? "low" : "high", width, $realtime, rate_name(settled_rate));
          end
        end
      end
    end
  end

  // narrowest pulses from now on
  function automatic void restart();
    recent_high = 1.0e9;
    recent_low = 1.0e9;
  endfunction

  // the clock runs at the rate: both last pulses and the last period match it, and no edge is overdue
  function automatic bit runs_at(input int rate);
    realtime half;
    half = half_period(rate);
    return last_high > half - RATE_TOLERANCE && last_high < half + RATE_TOLERANCE
        && last_low > half - RATE_TOLERANCE && last_low < half + RATE_TOLERANCE
        && last_period > 2 * half - RATE_TOLERANCE && last_period < 2 * half + RATE_TOLERANCE
        && $realtime - last_edge < half + RATE_TOLERANCE;
  endfunction

endmodule
