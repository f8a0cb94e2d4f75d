module tap_memory_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime RESET_LENGTH = 210.0;
  localparam realtime SETTLE = 200.0;
  localparam realtime TRIGGER_LIMIT = 200000.0;

  rxbb_tb bench ();

  wire        sample_clock = bench.dut.sample_clock;
  wire        tap_write = bench.dut.u_core.u_peak_detector.tap_write;
  wire [7:0]  tap_address = bench.dut.u_core.u_peak_detector.tap_address;
  wire        macro_clock = bench.dut.u_core.u_tap_memory.u_memory.u_macro.A_CLK;
  wire        macro_enable = bench.dut.u_core.u_tap_memory.u_memory.u_macro.A_MEN;
  wire        macro_write = bench.dut.u_core.u_tap_memory.u_memory.u_macro.A_WEN;
  wire [7:0]  macro_address = bench.dut.u_core.u_tap_memory.u_memory.u_macro.A_ADDR;
  wire [63:0] macro_data = bench.dut.u_core.u_tap_memory.u_memory.u_macro.A_DIN;

  string       name;
  int          group;
  real         lead;
  int          seed;
  bit          cut_buffer;
  bit          watching;
  int          failures;
  logic [63:0] kept [0:127];

  // the same draw as the reset delays of the copied sources
  function automatic int unsigned draw(input int seed, input string text);
    int unsigned hash;
    hash = 32'd2166136261 ^ seed;
    for (int position = 0; position < text.len(); position++) hash = (hash ^ int'(text[position])) * 32'd16777619;
    hash = (hash ^ (hash >> 16)) * 32'h045D9F3B;
    return hash ^ (hash >> 16);
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s: %s", name, message);
  endfunction

  // every write that the macro takes from the fall on
  always @(posedge macro_clock) begin
    if (watching && macro_enable !== 1'b0 && macro_write !== 1'b0 && macro_address[7] !== cut_buffer)
      fail($sformatf("the macro took a write at %t to %h (%h), outside buffer %0d that pass 2 was writing",
                     $realtime, macro_address, macro_data, cut_buffer));
  end

  initial begin : run
    realtime edge_time;
    realtime period;
    realtime fall_time;
    int known;

    $timeformat(-9, 3, " ns", 12);
    failures = 0;
    watching = 1'b0;
    cut_buffer = 1'b1;
    if (!$value$plusargs("case=%s", name)) name = "unnamed";

    // A drawn case takes its group and lead from the seed that draws the reset delays. The lead is spread
    // evenly on a log scale from 0.02 to 8 ns, so that leads shorter than the delays come up often.
    if ($value$plusargs("reset_skew_draw=%d", seed)) begin
      group = 10 + int'(draw(seed, "group") % 32'd101);
      lead = 0.02 * 400.0 ** (real'(draw(seed, "lead") % 32'd10000) / 10000.0);
    end else begin
      if (!$value$plusargs("u=%d", group)) group = 50;
      if (!$value$plusargs("lead=%f", lead)) lead = 0.15;
    end

    // the pass-2 write of {1, u}, taken by the macro at the edge after the peak detector raises it
    edge_time = 0.0;
    forever begin
      @(posedge sample_clock);
      edge_time = $realtime;
      if (tap_write === 1'b1 && tap_address === {cut_buffer, 7'(group)}) break;
      if ($realtime > TRIGGER_LIMIT) begin
        fail($sformatf("no pass-2 write of {%0d, %0d} by %t", cut_buffer, group, $realtime));
        $finish;
      end
    end
    @(posedge sample_clock);
    period = $realtime - edge_time;
    if (period < FS_PERIOD - 0.001 || period > FS_PERIOD + 0.001)
      fail($sformatf("the sample clock runs at %0.3f ns, not at full rate", period));

    // the other buffer must hold the first estimate to be kept
    known = 0;
    for (int address = 0; address < 128; address++) begin
      kept[address] = bench.dut.u_core.u_tap_memory.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      if (address < 124 && !$isunknown(kept[address]) && kept[address] != 64'd0) known++;
    end
    if (known == 0) fail($sformatf("buffer %0d holds no estimate", !cut_buffer));

    // sample reset LEAD before the next rising sample edge
    #(period - lead);
    fall_time = $realtime;
    watching = 1'b1;
    bench.rst_smp_n = 1'b0;
    #(RESET_LENGTH);
    bench.rst_smp_n = 1'b1;
    #(SETTLE);
    watching = 1'b0;

    for (int address = 0; address < 128; address++) begin
      logic [63:0] word;
      word = bench.dut.u_core.u_tap_memory.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      if (word !== kept[address]) fail($sformatf("word %h of buffer %0d changed from %h to %h", 8'(address),
                                                 !cut_buffer, kept[address], word));
    end

    if (failures == 0) begin
      $display("PASS %s: u %0d, rst_smp_n fell at %t, %0.3f ns before a sample edge, and buffer %0d kept its %0d words",
               name, group, fall_time, lead, !cut_buffer, known);
      $display("TAP MEMORY RESET PASS");
    end else begin
      $display("FAIL %s: u %0d, rst_smp_n fell at %t, %0.3f ns before a sample edge, %0d failures", name, group,
               fall_time, lead, failures);
    end
    $finish;
  end

endmodule
