module slice_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILL_EDGES = 140;
  localparam int REFILL_EDGES = 121;
  localparam int TREE_EDGES = 2;
  localparam int ENERGY_EDGES = 8;
  localparam int ERROR_LIMIT = 10;
  localparam int X_SETTLE = 5000;
  localparam realtime STROBE_LEAD = 0.010;
  localparam realtime EDGE_KEEP_OUT = 0.200;

  // the slices

  logic        clk;
  logic        rst_n;
  logic [15:0] smp_data;
  logic [30:0] cfg_code;
  logic [2:0]  cfg_shift;
  logic        ctl_run;
  logic        ctl_acc;
  logic        ctl_first;
  logic        ctl_last;
  logic        ctl_end;
  logic        ctl_buf;
  logic [6:0]  ctl_lag;
  logic        ctl_p2;
  logic        ctl_p2_buf;
  logic [6:0]  ctl_p2_lag;

  typedef struct packed {
    logic [1:0]  scan_out;
    logic        eng_valid;
    logic        eng_pass2;
    logic [6:0]  eng_lag;
    logic [31:0] eng_energy;
    logic [7:0]  eng_i;
    logic [7:0]  eng_q;
    logic        eng_noise_valid;
    logic [37:0] eng_noise;
  } outputs_t;

  outputs_t new_out;
  outputs_t ref_out;

  corr_slice u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (new_out.scan_out),
    .smp_data        (smp_data),
    .cfg_code        (cfg_code),
    .cfg_shift       (cfg_shift),
    .ctl_run         (ctl_run),
    .ctl_acc         (ctl_acc),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_end         (ctl_end),
    .ctl_buf         (ctl_buf),
    .ctl_lag         (ctl_lag),
    .ctl_p2          (ctl_p2),
    .ctl_p2_buf      (ctl_p2_buf),
    .ctl_p2_lag      (ctl_p2_lag),
    .eng_valid       (new_out.eng_valid),
    .eng_pass2       (new_out.eng_pass2),
    .eng_lag         (new_out.eng_lag),
    .eng_energy      (new_out.eng_energy),
    .eng_i           (new_out.eng_i),
    .eng_q           (new_out.eng_q),
    .eng_noise_valid (new_out.eng_noise_valid),
    .eng_noise       (new_out.eng_noise)
  );

  corr_slice_ref u_ref (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (ref_out.scan_out),
    .smp_data        (smp_data),
    .cfg_code        (cfg_code),
    .cfg_shift       (cfg_shift),
    .ctl_run         (ctl_run),
    .ctl_acc         (ctl_acc),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_end         (ctl_end),
    .ctl_buf         (ctl_buf),
    .ctl_lag         (ctl_lag),
    .ctl_p2          (ctl_p2),
    .ctl_p2_buf      (ctl_p2_buf),
    .ctl_p2_lag      (ctl_p2_lag),
    .eng_valid       (ref_out.eng_valid),
    .eng_pass2       (ref_out.eng_pass2),
    .eng_lag         (ref_out.eng_lag),
    .eng_energy      (ref_out.eng_energy),
    .eng_i           (ref_out.eng_i),
    .eng_q           (ref_out.eng_q),
    .eng_noise_valid (ref_out.eng_noise_valid),
    .eng_noise       (ref_out.eng_noise)
  );

  // the pair multisets, as in the unit bench

  function automatic bit same_pairs(input logic [247:0] taps_a, input logic [30:0] code_a,
                                    input logic [247:0] taps_b, input logic [30:0] code_b);
    int count [512];
    foreach (count[v]) count[v] = 0;
    for (int k = 0; k < 31; k++) begin
      count[{taps_a[8*k +: 8], code_a[k]}]++;
      count[{taps_b[8*k +: 8], code_b[k]}]--;
    end
    for (int k = 0; k < 31; k++) begin
      if (count[{taps_a[8*k +: 8], code_a[k]}] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // stimulus, each control from segments of random kind and length

  function automatic int pick_length();
    randcase
      5: return $urandom_range(1, 16);
      3: return $urandom_range(17, 200);
      1: return $urandom_range(201, 1200);
      1: return $urandom_range(118, 130);
    endcase
    return 1;
  endfunction

  // ctl_run: runs, stops, single cycles, every other cycle, random share, short bursts
  int run_mode;
  int run_left = 0;
  int run_gap;
  int run_percent;
  bit run_phase;

  function automatic bit next_run();
    bit value;
    if (run_left == 0) begin
      run_left = pick_length();
      run_gap = 0;
      run_phase = $urandom_range(0, 1);
      run_percent = $urandom_range(5, 95);
      randcase
        3: run_mode = 0;
        3: run_mode = 1;
        2: run_mode = 2;
        2: run_mode = 3;
        2: run_mode = 4;
        2: run_mode = 5;
      endcase
    end
    run_left--;
    case (run_mode)
      0: value = 1'b1;
      1: value = 1'b0;
      2: begin
        if (run_gap == 0) begin
          value = 1'b1;
          run_gap = $urandom_range(1, 8);
        end else begin
          value = 1'b0;
          run_gap--;
        end
      end
      3: begin
        value = run_phase;
        run_phase = !run_phase;
      end
      4: value = ($urandom_range(0, 99) < run_percent);
      default: begin
        if (run_gap == 0) begin
          run_phase = !run_phase;
          run_gap = $urandom_range(1, 4);
        end
        run_gap--;
        value = run_phase;
      end
    endcase
    return value;
  endfunction

  // the other single-bit controls: each a share of ones, drawn again at the end of each segment
  localparam int BITS = 6;  // acc, first, last, end, p2, buf and p2_buf share segments of one length
  int bit_left = 0;
  int bit_percent [BITS];
  bit idle;

  function automatic logic [BITS-1:0] next_bits();
    logic [BITS-1:0] value;
    if (bit_left == 0) begin
      bit_left = pick_length();
      // half of the segments are idle, with no accumulation and no pass-2 read
      idle = ($urandom_range(0, 1) == 0);
      foreach (bit_percent[b]) begin
        if (idle) bit_percent[b] = 0;
        else randcase
          2: bit_percent[b] = 0;
          3: bit_percent[b] = $urandom_range(1, 20);
          3: bit_percent[b] = $urandom_range(21, 80);
          1: bit_percent[b] = 100;
        endcase
      end
    end
    bit_left--;
    foreach (bit_percent[b]) value[b] = ($urandom_range(0, 99) < bit_percent[b]);
    return value;
  endfunction

  int code_mode;
  int code_left = 0;

  function automatic logic [30:0] draw_code();
    randcase
      8: return 31'($urandom);
      1: return 31'd0;
      1: return {31{1'b1}};
      1: return 31'd1 << $urandom_range(0, 30);
      1: return ~(31'd1 << $urandom_range(0, 30));
    endcase
    return 31'd0;
  endfunction

  function automatic logic [30:0] next_code(input logic [30:0] current);
    logic [30:0] value = current;
    if (code_left == 0) begin
      code_left = pick_length();
      randcase
        4: code_mode = 0;
        1: code_mode = 1;
        2: code_mode = 2;
      endcase
    end
    code_left--;
    case (code_mode)
      1: value = draw_code();
      2: if ($urandom_range(0, 15) == 0) value = draw_code();
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [15:0] draw_sample();
    randcase
      12: return 16'($urandom);
      1: return {8'h80, 8'h80};
      1: return {8'h7f, 8'h7f};
    endcase
    return 16'd0;
  endfunction

  // gate edges of each slice

  longint new_gated = 0;
  longint ref_gated = 0;
  longint gated_at_release = 0;

  always @(posedge u_new.clk_gated) new_gated++;
  always @(posedge u_ref.clk_gated) ref_gated++;

  // checks

  realtime period;
  realtime high_time;
  realtime low_time;
  longint  cycles_wanted;

  bit     comparing = 1'b0;
  bit     refilling = 1'b0;
  longint cycles = 0;
  longint compared = 0;
  longint compared_gate_open = 0;
  longint refill_cycles = 0;
  longint refill_in_reset = 0;
  longint drain_cycles = 0;
  longint output_x_cycles = 0;
  longint last_output_x = -1;
  longint valid_results = 0;
  longint pass2_results = 0;
  longint noise_results = 0;
  longint resets = 0;
  longint code_changes = 0;
  logic [30:0] code_seen;
  int errors = 0;

  task automatic report_mismatch(input string what, input string detail);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("cycle %0d: %s%s", cycles, what, detail);
    end
  endtask

  task automatic check_cycle();
    longint   since_release;
    bit       settled;
    outputs_t new_seen;
    outputs_t ref_seen;
    if (!comparing) return;

    // after a reset the new line is read in another order until it has been written again, so no result is
    // asked for and no taps or tree results are compared before then
    since_release = new_gated - gated_at_release;
    refilling = (rst_n !== 1'b1) || (since_release < REFILL_EDGES);
    settled = (rst_n === 1'b1) && (since_release >= REFILL_EDGES + ENERGY_EDGES);
    if (settled) begin
      compared++;
      if (u_ref.gate_enable === 1'b1) compared_gate_open++;
      if (u_ref.code !== code_seen) code_changes++;
    end else if (refilling) begin
      refill_cycles++;
      if (rst_n !== 1'b1) refill_in_reset++;
    end else begin
      drain_cycles++;
    end
    code_seen = u_ref.code;

    if (u_new.gate_enable !== u_ref.gate_enable) report_mismatch("gate enables differ", "");
    if ($isunknown({u_new.taps_i, u_new.taps_q, u_new.tap_code})) report_mismatch("new taps hold X or Z", "");
    if ($isunknown({u_ref.taps_i, u_ref.taps_q})) report_mismatch("reference taps hold X or Z", "");
    if (!refilling) begin
      if (!same_pairs(u_ref.taps_i, u_ref.code, u_new.taps_i, u_new.tap_code)) report_mismatch("I pairs differ", "");
      if (!same_pairs(u_ref.taps_q, u_ref.code, u_new.taps_q, u_new.tap_code)) report_mismatch("Q pairs differ", "");
    end
    if (!refilling && since_release >= REFILL_EDGES + TREE_EDGES) begin
      if (u_new.correlation_i !== u_ref.correlation_i) begin
        report_mismatch("I tree results differ", $sformatf(": reference %0d, new %0d",
                        $signed(u_ref.correlation_i), $signed(u_new.correlation_i)));
      end
      if (u_new.correlation_q !== u_ref.correlation_q) begin
        report_mismatch("Q tree results differ", $sformatf(": reference %0d, new %0d",
                        $signed(u_ref.correlation_q), $signed(u_new.correlation_q)));
      end
    end
    // the stale words reach eng_energy, which carries a value only with eng_valid, 8 edges after the refill
    new_seen = new_out;
    ref_seen = ref_out;
    if (!settled && ref_out.eng_valid !== 1'b1) begin
      new_seen.eng_energy = '0;
      ref_seen.eng_energy = '0;
    end
    if (new_seen !== ref_seen) begin
      report_mismatch("outputs differ", $sformatf(":\n  reference %p\n  new       %p", ref_out, new_out));
    end
    if ($isunknown(ref_out) || $isunknown(new_out)) begin
      output_x_cycles++;
      last_output_x = cycles;
      if (compared > X_SETTLE) report_mismatch("an output holds X", $sformatf(": %p", new_out));
    end
    if (ref_out.eng_valid === 1'b1) valid_results++;
    if (ref_out.eng_valid === 1'b1 && ref_out.eng_pass2 === 1'b1) pass2_results++;
    if (ref_out.eng_noise_valid === 1'b1) noise_results++;
  endtask

  // resets, asserted and released at random times away from both edges; each holds at least one rising edge,
  // so that no control driven before it is taken after it

  function automatic realtime inside_cycle();
    realtime offset;
    offset = EDGE_KEEP_OUT + ($urandom_range(0, 1000) / 1000.0) * (period - 4 * EDGE_KEEP_OUT);
    if (offset > high_time - EDGE_KEEP_OUT) offset += 2 * EDGE_KEEP_OUT;
    return offset;
  endfunction

  initial begin
    wait (comparing);
    forever begin
      repeat ($urandom_range(20, 1500)) @(posedge clk);
      #(inside_cycle());
      rst_n = 1'b0;
      resets++;
      repeat ($urandom_range(1, 30)) @(posedge clk);
      #(inside_cycle());
      rst_n = 1'b1;
      gated_at_release = new_gated;
    end
  end

  // the run

  initial begin
    int unsigned period_ps;
    logic [BITS-1:0] bits;
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 8013;
    if (!$value$plusargs("cycles=%d", cycles_wanted)) cycles_wanted = 50000;
    period = period_ps / 1000.0;
    high_time = (period_ps / 2) / 1000.0;
    low_time = period - high_time;

    // both memories start with the same words
    for (int a = 0; a < 256; a++) begin
      automatic logic [31:0] word = $urandom;
      u_new.u_accumulator.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = word;
      u_ref.u_accumulator.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = word;
    end

    clk = 1'b0;
    rst_n = 1'b0;
    smp_data = draw_sample();
    cfg_code = draw_code();
    cfg_shift = 3'($urandom);
    {ctl_run, ctl_acc, ctl_first, ctl_last, ctl_end, ctl_buf, ctl_p2, ctl_p2_buf} = '0;
    ctl_lag = '0;
    ctl_p2_lag = '0;

    while (compared < cycles_wanted && errors < ERROR_LIMIT) begin
      #(low_time - STROBE_LEAD);
      check_cycle();
      #(STROBE_LEAD);

      clk = 1'b1;
      cycles++;
      smp_data <= draw_sample();
      if (!comparing) begin
        ctl_lag <= 7'($urandom);
        ctl_p2_lag <= 7'($urandom);
        // fill: out of reset after a few cycles, then the gate open with no accumulation or pass-2 read
        ctl_run <= (cycles >= 4);
        {ctl_acc, ctl_first, ctl_last, ctl_end, ctl_p2} <= '0;
        {ctl_buf, ctl_p2_buf} <= 2'($urandom);
        if (new_gated >= FILL_EDGES && ref_gated >= FILL_EDGES) begin
          comparing = 1'b1;
          code_seen = u_ref.code;
          $display("filled after %0d cycles: %0d and %0d gate edges", cycles, new_gated, ref_gated);
        end
      end else if (refilling) begin
        // the refill after a reset: the gate opens with ctl_run alone
        ctl_run <= next_run();
        {ctl_acc, ctl_first, ctl_last, ctl_end, ctl_p2, ctl_buf, ctl_p2_buf} <= '0;
        ctl_lag <= '0;
        ctl_p2_lag <= '0;
        cfg_code <= next_code(cfg_code);
        if ($urandom_range(0, 499) == 0) cfg_shift <= 3'($urandom);
      end else begin
        bits = next_bits();
        ctl_run <= next_run();
        ctl_lag <= 7'($urandom);
        ctl_p2_lag <= 7'($urandom);
        {ctl_acc, ctl_first, ctl_last, ctl_end, ctl_p2, ctl_buf} <= bits;
        ctl_p2_buf <= 1'($urandom);
        cfg_code <= next_code(cfg_code);
        if ($urandom_range(0, 499) == 0) cfg_shift <= 3'($urandom);
      end
      #(high_time / 2);
      if (!comparing && cycles == 4) rst_n = 1'b1;
      #(high_time - high_time / 2);
      clk = 1'b0;
    end

    $display("slice compare: period %.3f ns, %0d cycles, %0d compared (%0d with the gate open, %0d with a new code), %0d and %0d gate edges, %0d results (%0d of pass 2), %0d noise sums, %0d cycles with an output X (the last %0d)",
             period, cycles, compared, compared_gate_open, code_changes, new_gated, ref_gated,
             valid_results, pass2_results, noise_results, output_x_cycles, last_output_x);
    $display("slice compare: %0d resets, %0d refill cycles with the controls held (%0d in reset) and %0d more until eng_energy was new, all with every output compared but eng_energy only with eng_valid",
             resets, refill_cycles, refill_in_reset, drain_cycles);
    if (errors == 0) begin
      $display("DELAY LINE SLICE PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("DELAY LINE SLICE FAIL");
    end
    $finish;
  end

endmodule
