module pulse_watch #(
  parameter string NAME = "clock"
) (
  input wire clock,
  input bit  measuring
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime PULSE_LIMIT = 4.0;
  localparam realtime TOLERANCE = 0.01;
  localparam int      MESSAGE_LIMIT = 5;

  logic    last_level = 1'bx;
  realtime last_edge;
  realtime last_rise;
  realtime last_high;
  realtime last_low;
  realtime last_period;
  realtime last_unknown = -1.0;
  realtime narrowest_high;
  realtime narrowest_low;
  realtime longest_gap;
  int      short_pulses;
  int      unknown_levels;
  int      messages;

  function automatic void clear();
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    longest_gap = 0.0;
  endfunction

  initial clear();

  // a width is judged only between two known levels
  always @(clock) begin
    realtime width;
    width = $realtime - last_edge;
    last_edge = $realtime;

    if (clock !== 1'b0 && clock !== 1'b1) begin
      last_unknown = $realtime;
      if (measuring) begin
        unknown_levels++;
        if (messages++ < MESSAGE_LIMIT) $display("%s is %b at %0.4f ns", NAME, clock, $realtime);
      end
    end else if (last_level === 1'b0 || last_level === 1'b1) begin
      if (clock === 1'b0) last_high = width;
      else last_low = width;
      if (measuring) begin
        if (clock === 1'b0 && width < narrowest_high) narrowest_high = width;
        if (clock === 1'b1 && width < narrowest_low) narrowest_low = width;
        if (width < PULSE_LIMIT) begin
          short_pulses++;
          if (messages++ < MESSAGE_LIMIT) begin
            $display("%s: %s pulse of %0.4f ns ending at %0.4f ns", NAME, clock ? "low" : "high", width, $realtime);
          end
        end
      end
    end

    if (clock === 1'b1) begin
      if (measuring && $realtime - last_rise > longest_gap) longest_gap = $realtime - last_rise;
      last_period = $realtime - last_rise;
      last_rise = $realtime;
    end
    last_level = clock;
  end

  // both last pulses and the last period are those of the given period, and no edge is overdue
  function automatic bit runs_at(input realtime period);
    return last_high > period / 2 - TOLERANCE && last_high < period / 2 + TOLERANCE
        && last_low > period / 2 - TOLERANCE && last_low < period / 2 + TOLERANCE
        && last_period > period - TOLERANCE && last_period < period + TOLERANCE
        && $realtime - last_edge < period / 2 + TOLERANCE;
  endfunction

endmodule
