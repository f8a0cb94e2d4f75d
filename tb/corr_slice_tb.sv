module corr_slice_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime FULL_PERIOD = 8.013;
  localparam logic [30:0] RESET_CODE = 31'h2EC7CD21;
  localparam int SYMBOL = 124;
  localparam int GAP = 32;
  localparam int LATENCY = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 400000;

  // sample sources
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_PREAMBLE = 1;
  localparam int SOURCE_FULL_SCALE = 2;
  localparam int SOURCE_CONSTANT = 3;

  // places where a reset can be injected
  localparam int RESET_NONE = 0;
  localparam int RESET_FIRST_SYMBOL = 1;
  localparam int RESET_LAST_SYMBOL = 2;
  localparam int RESET_AFTER_END = 3;
  localparam int RESET_PASS2 = 4;
  localparam int RESET_STOPPED = 5;
  localparam int RESET_AFTER_PASS2 = 6;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire  [1:0]  scan_out;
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
  wire         eng_valid;
  wire         eng_pass2;
  wire  [6:0]  eng_lag;
  wire  [31:0] eng_energy;
  wire  [7:0]  eng_i;
  wire  [7:0]  eng_q;
  wire         eng_noise_valid;
  wire  [37:0] eng_noise;

  corr_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .eng_valid       (eng_valid),
    .eng_pass2       (eng_pass2),
    .eng_lag         (eng_lag),
    .eng_energy      (eng_energy),
    .eng_i           (eng_i),
    .eng_q           (eng_q),
    .eng_noise_valid (eng_noise_valid),
    .eng_noise       (eng_noise)
  );

  string   test;
  realtime period;
  event    start;
  bit      checking;
  int      errors;
  string   first_error;

  // reference state
  longint      edge_count;
  logic [15:0] sample_history [128];
  int          run_streak;
  int          acc_i [2][SYMBOL];
  int          acc_q [2][SYMBOL];
  bit          acc_known [2][SYMBOL];
  longint      noise_sum;
  longint      last_request;

  // expected outputs by edge, LATENCY + 1 ahead at most
  bit          expect_valid [16];
  bit          expect_pass2 [16];
  logic [6:0]  expect_lag [16];
  logic [31:0] expect_energy [16];
  logic [7:0]  expect_i [16];
  logic [7:0]  expect_q [16];
  bit          expect_noise_valid [16];
  logic [37:0] expect_noise [16];

  // output checks besides the expected results
  bit          fresh_from_reset;
  bit          holding;
  logic [95:0] held_outputs;
  bit          reset_holding;
  longint      reset_hold_first;
  longint      reset_hold_last;
  logic [95:0] reset_outputs;

  // stimulus state
  int          source;
  int          amplitude;
  int          preamble_origin;
  int          constant_i;
  int          constant_q;
  bit          next_buffer;
  int          reset_point;
  int          reset_offset;
  bit          reset_active;
  int          pause_percent;
  bit          aborted;
  int          turn_symbol;
  int          turn_i;
  int          turn_q;

  // coverage of the stimulus
  int          pass1_results;
  int          pass2_results;
  int          noise_results;
  int          saturated_high;
  int          saturated_low;
  int          clipped_high;
  int          clipped_low;
  int          hold_cycles;
  int          resets_injected;
  int          resets_active;
  int          resets_met_pass1;
  int          resets_met_pass2;
  int          resets_met_noise;
  int          paused_cycles;
  int          interleaved_reads;
  bit [7:0]    shifts_used;

  // result rate of the pass-1 streams
  longint      stream_first;
  longint      stream_last;
  int          stream_results;
  longint      stream_cycles;
  longint      streamed_results;

  // scan_out is left out, because in the netlist it follows the last flop of a chain, which may be ungated
  wire [95:0] all_outputs = {eng_valid, eng_pass2, eng_lag, eng_energy, eng_i, eng_q, eng_noise_valid, eng_noise};

  task automatic fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("ERROR %.3f ns edge %0d: %s", $realtime, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $finish;
    end
  endtask

  // arithmetic of the specification
  function automatic int sat16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [7:0] round8(int value);
    int rounded;
    rounded = (value + 128) >>> 8;
    if (rounded > 127) rounded = 127;
    if (rounded < -127) rounded = -127;
    return rounded[7:0];
  endfunction

  function automatic logic [31:0] energy(int i, int q);
    longint total;
    total = longint'(i) * i + longint'(q) * q;
    return total[31:0];
  endfunction

  function automatic logic [7:0] sat8(int value);
    if (value > 127) return 8'sd127;
    if (value < -128) return 8'h80;
    return value[7:0];
  endfunction

  function automatic int lag_at(longint edge_index);
    return int'((edge_index - 120 + 1000 * SYMBOL) % SYMBOL);
  endfunction

  // reference slice, one call per rising edge with the inputs it captured
  task automatic capture();
    int slot;
    int y_i;
    int y_q;
    int sum_i;
    int sum_q;
    int read_i;
    int read_q;
    logic [15:0] word;
    logic [31:0] result;

    if (!checking) return;
    edge_count++;
    if (!rst_n) begin
      run_streak = 0;
      return;
    end
    sample_history[edge_count[6:0]] = smp_data;
    run_streak = ctl_run ? run_streak + 1 : 0;
    slot = int'((edge_count + LATENCY) % 16);

    if (ctl_acc && ctl_p2) fail("stimulus: accumulation and pass 2 in one cycle");

    if (ctl_acc) begin
      if (run_streak < 128) fail($sformatf("stimulus: ctl_acc after only %0d cycles of ctl_run", run_streak));
      if (ctl_lag >= SYMBOL) fail("stimulus: lag group out of range");
      y_i = 0;
      y_q = 0;
      for (int k = 0; k < 31; k++) begin
        word = sample_history[7'(edge_count - 120 + 4 * k)];
        if (cfg_code[k]) begin
          y_i -= int'($signed(word[7:0]));
          y_q -= int'($signed(word[15:8]));
        end else begin
          y_i += int'($signed(word[7:0]));
          y_q += int'($signed(word[15:8]));
        end
      end
      y_i = y_i >>> cfg_shift;
      y_q = y_q >>> cfg_shift;
      shifts_used[cfg_shift] = 1'b1;
      if (ctl_first) begin
        sum_i = sat16(y_i);
        sum_q = sat16(y_q);
        acc_known[ctl_buf][ctl_lag] = 1'b1;
      end else begin
        if (!acc_known[ctl_buf][ctl_lag]) fail("stimulus: accumulation onto an unwritten group");
        sum_i = sat16(acc_i[ctl_buf][ctl_lag] + y_i);
        sum_q = sat16(acc_q[ctl_buf][ctl_lag] + y_q);
      end
      acc_i[ctl_buf][ctl_lag] = sum_i;
      acc_q[ctl_buf][ctl_lag] = sum_q;
      if (sum_i == 32767 || sum_q == 32767) saturated_high++;
      if (sum_i == -32768 || sum_q == -32768) saturated_low++;
      last_request = edge_count;

      if (ctl_last) begin
        result = energy(sum_i, sum_q);
        expect_valid[slot] = 1'b1;
        expect_pass2[slot] = 1'b0;
        expect_lag[slot] = ctl_lag;
        expect_energy[slot] = result;
        expect_i[slot] = 8'h00;
        expect_q[slot] = 8'h00;
        noise_sum += longint'(result);
      end
      if (ctl_end) begin
        if (!ctl_last) fail("stimulus: ctl_end outside the last symbol");
        expect_noise_valid[(slot + 1) % 16] = 1'b1;
        expect_noise[(slot + 1) % 16] = noise_sum[37:0];
        noise_sum = 0;
        last_request = edge_count + 1;
      end
    end

    if (ctl_p2) begin
      if (ctl_p2_lag >= SYMBOL) fail("stimulus: pass-2 group out of range");
      if (!acc_known[ctl_p2_buf][ctl_p2_lag]) fail("stimulus: pass 2 of an unwritten group");
      read_i = acc_i[ctl_p2_buf][ctl_p2_lag];
      read_q = acc_q[ctl_p2_buf][ctl_p2_lag];
      expect_valid[slot] = 1'b1;
      expect_pass2[slot] = 1'b1;
      expect_lag[slot] = ctl_p2_lag;
      expect_energy[slot] = energy(read_i, read_q);
      expect_i[slot] = round8(read_i);
      expect_q[slot] = round8(read_q);
      if (read_i >= 32640 || read_q >= 32640) clipped_high++;
      if (read_i < -32640 || read_q < -32640) clipped_low++;
      last_request = edge_count;
    end
  endtask

  task automatic clear_expected();
    for (int slot = 0; slot < 16; slot++) begin
      expect_valid[slot] = 1'b0;
      expect_noise_valid[slot] = 1'b0;
    end
  endtask

  task automatic check_reset_values(string when);
    if (eng_valid !== 1'b0) fail($sformatf("%s: eng_valid is %b", when, eng_valid));
    if (eng_pass2 !== 1'b0) fail($sformatf("%s: eng_pass2 is %b", when, eng_pass2));
    if (eng_noise_valid !== 1'b0) fail($sformatf("%s: eng_noise_valid is %b", when, eng_noise_valid));
    if (eng_i !== 8'h00) fail($sformatf("%s: eng_i is %h", when, eng_i));
    if (eng_q !== 8'h00) fail($sformatf("%s: eng_q is %h", when, eng_q));
  endtask

  // output checks, once a cycle between the edges
  task automatic check();
    int slot;

    if (!checking) return;
    slot = int'(edge_count % 16);

    // the slice takes no control in reset, so from the first edge in reset until the first edge after its
    // release every output holds, even with the controls active
    if (reset_holding) begin
      if (edge_count == reset_hold_first) reset_outputs = all_outputs;
      else if (all_outputs !== reset_outputs)
        fail($sformatf("outputs changed in reset: %h, held %h", all_outputs, reset_outputs));
      if (edge_count >= reset_hold_last) reset_holding = 1'b0;
    end

    if (!rst_n) begin
      check_reset_values("in reset");
      return;
    end

    if (eng_valid !== expect_valid[slot]) begin
      fail($sformatf("eng_valid is %b, expected %b", eng_valid, expect_valid[slot]));
    end else if (expect_valid[slot]) begin
      if (eng_pass2 !== expect_pass2[slot])
        fail($sformatf("eng_pass2 is %b, expected %b", eng_pass2, expect_pass2[slot]));
      if (eng_lag !== expect_lag[slot])
        fail($sformatf("eng_lag is %0d, expected %0d", eng_lag, expect_lag[slot]));
      if (eng_energy !== expect_energy[slot])
        fail($sformatf("eng_energy is %0d, expected %0d (pass %0d, group %0d)", eng_energy, expect_energy[slot],
                       expect_pass2[slot] + 1, expect_lag[slot]));
      if (eng_i !== expect_i[slot] || eng_q !== expect_q[slot])
        fail($sformatf("eng_i, eng_q are %0d, %0d, expected %0d, %0d (pass %0d, group %0d)", $signed(eng_i),
                       $signed(eng_q), $signed(expect_i[slot]), $signed(expect_q[slot]), expect_pass2[slot] + 1,
                       expect_lag[slot]));
      if (expect_pass2[slot]) begin
        pass2_results++;
      end else begin
        pass1_results++;
        if (stream_results == 0) stream_first = edge_count;
        stream_last = edge_count;
        stream_results++;
      end
    end

    if (eng_noise_valid !== expect_noise_valid[slot]) begin
      fail($sformatf("eng_noise_valid is %b, expected %b", eng_noise_valid, expect_noise_valid[slot]));
    end else if (expect_noise_valid[slot]) begin
      if (eng_noise !== expect_noise[slot])
        fail($sformatf("eng_noise is %0d, expected %0d", eng_noise, expect_noise[slot]));
      noise_results++;
      if (stream_results > 0) begin
        stream_cycles += stream_last - stream_first + 1;
        streamed_results += stream_results;
        stream_results = 0;
      end
    end

    if (fresh_from_reset) begin
      if (eng_valid === 1'b1) fresh_from_reset = 1'b0;
      else check_reset_values("after reset");
    end

    if (holding) begin
      if (all_outputs !== held_outputs)
        fail($sformatf("outputs changed while stopped: %h, held %h", all_outputs, held_outputs));
      hold_cycles++;
    end

    expect_valid[slot] = 1'b0;
    expect_noise_valid[slot] = 1'b0;
  endtask

  // stimulus
  function automatic logic [15:0] next_sample(longint edge_index);
    int chip;
    int offset;
    int value_i;
    int value_q;

    case (source)
      SOURCE_PREAMBLE: begin
        offset = int'((edge_index - preamble_origin + 1000 * SYMBOL) % SYMBOL);
        chip = offset / 4;
        value_i = $urandom_range(0, 32) - 16;
        value_q = $urandom_range(0, 32) - 16;
        if (offset % 4 == 0) begin
          value_i += cfg_code[chip] ? -amplitude : amplitude;
          value_q += cfg_code[chip] ? amplitude / 2 : -amplitude / 2;
        end
        return {sat8(value_q), sat8(value_i)};
      end
      SOURCE_FULL_SCALE: begin
        return {$urandom_range(0, 1) ? 8'h7f : 8'h80, $urandom_range(0, 1) ? 8'h7f : 8'h80};
      end
      SOURCE_CONSTANT: begin
        return {sat8(constant_q), sat8(constant_i)};
      end
      default: begin
        return 16'($urandom);
      end
    endcase
  endfunction

  task automatic quiet_controls();
    ctl_acc = 1'b0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
    ctl_end = 1'b0;
    ctl_p2 = 1'b0;
  endtask

  task automatic scramble_unused_controls();
    ctl_buf = 1'($urandom);
    ctl_lag = 7'($urandom_range(0, SYMBOL - 1));
    ctl_p2_buf = 1'($urandom);
    ctl_p2_lag = 7'($urandom_range(0, SYMBOL - 1));
  endtask

  // controls that a reset must ignore
  task automatic drive_controls_in_reset();
    ctl_run = $urandom_range(0, 7) != 0;
    ctl_acc = $urandom_range(0, 3) != 0;
    ctl_first = 1'($urandom);
    ctl_last = 1'($urandom);
    ctl_end = 1'($urandom);
    ctl_p2 = !ctl_acc && $urandom_range(0, 1);
    scramble_unused_controls();
  endtask

  task automatic reset_abort(string where);
    realtime delay;
    int length;

    if (eng_valid === 1'b1 && eng_pass2 === 1'b0) resets_met_pass1++;
    if (eng_valid === 1'b1 && eng_pass2 === 1'b1) resets_met_pass2++;
    if (eng_noise_valid === 1'b1) resets_met_noise++;

    // the assertion is asynchronous, so it falls between edges
    delay = 0.2 + (period / 2.0 - 0.6) * ($urandom_range(0, 1000) / 1000.0);
    #(delay);
    rst_n = 1'b0;
    quiet_controls();
    ctl_run = 1'b0;
    if (reset_active) drive_controls_in_reset();
    holding = 1'b0;
    reset_holding = 1'b1;
    reset_hold_first = edge_count + 1;
    reset_hold_last = edge_count + 1000000;
    stream_results = 0;
    clear_expected();
    noise_sum = 0;
    for (int buffer = 0; buffer < 2; buffer++)
      for (int group = 0; group < SYMBOL; group++)
        acc_known[buffer][group] = 1'b0;
    fresh_from_reset = 1'b1;
    resets_injected++;
    #0.1;
    check_reset_values($sformatf("at reset assertion %s", where));

    length = reset_active ? $urandom_range(12, 40) : $urandom_range(2, 30);
    if (reset_active) resets_active++;
    for (int cycle = 0; cycle < length; cycle++) begin
      smp_data = next_sample(edge_count + 1);
      if (reset_active) drive_controls_in_reset();
      step();
    end
    rst_n = 1'b1;
    quiet_controls();
    ctl_run = 1'b0;
    reset_hold_last = edge_count + 1;
    aborted = 1'b1;
  endtask

  // the reference captures at the rising edge, and the outputs are checked at the falling edge, where the
  // stimulus also changes
  always @(posedge clk) capture();

  always @(negedge clk) check();

  task automatic step();
    @(negedge clk);
  endtask

  task automatic maybe_reset(int point, int cycle);
    string names [7] = '{"", "in the first symbol", "in the last symbol", "after the block", "in pass 2",
                         "while stopped", "after pass 2"};
    if (reset_point == point && reset_offset == cycle) begin
      reset_point = RESET_NONE;
      reset_abort($sformatf("%s, cycle %0d", names[point], cycle));
    end
  endtask

  task automatic idle(int cycles);
    quiet_controls();
    for (int cycle = 0; cycle < cycles && !aborted; cycle++) begin
      scramble_unused_controls();
      smp_data = next_sample(edge_count + 1);
      step();
    end
  endtask

  task automatic run_block(int symbols, bit buffer);
    for (int symbol = 0; symbol < symbols; symbol++) begin
      if (symbol == turn_symbol) begin
        constant_i = turn_i;
        constant_q = turn_q;
      end
      for (int cycle = 0; cycle < SYMBOL; cycle++) begin
        ctl_acc = 1'b1;
        ctl_first = symbol == 0;
        ctl_last = symbol == symbols - 1;
        ctl_end = symbol == symbols - 1 && cycle == SYMBOL - 1;
        ctl_buf = buffer;
        ctl_lag = 7'(lag_at(edge_count + 1));
        ctl_p2 = 1'b0;
        ctl_p2_buf = 1'($urandom);
        ctl_p2_lag = 7'($urandom_range(0, SYMBOL - 1));

        // a pause skips this cycle's group, and may carry a pass-2 read of the other buffer
        if (pause_percent > 0 && symbol > 0 && cycle < SYMBOL - 1 && $urandom_range(0, 99) < pause_percent) begin
          ctl_acc = 1'b0;
          ctl_first = 1'b0;
          ctl_last = 1'b0;
          ctl_end = 1'b0;
          if (symbol == symbols - 1) paused_cycles++;
          if ($urandom_range(0, 1) && acc_known[!buffer][ctl_p2_lag]) begin
            ctl_p2 = 1'b1;
            ctl_p2_buf = !buffer;
            interleaved_reads++;
          end
        end

        smp_data = next_sample(edge_count + 1);
        step();
        if (symbol == 0) maybe_reset(RESET_FIRST_SYMBOL, cycle);
        if (symbol == symbols - 1) maybe_reset(RESET_LAST_SYMBOL, cycle);
        if (aborted) return;
      end
    end
    quiet_controls();
  endtask

  task automatic read_pass2(bit buffer, int start);
    for (int position = 0; position < SYMBOL; position++) begin
      ctl_acc = 1'b0;
      ctl_first = 1'b0;
      ctl_last = 1'b0;
      ctl_end = 1'b0;
      ctl_buf = 1'($urandom);
      ctl_lag = 7'($urandom_range(0, SYMBOL - 1));
      ctl_p2 = 1'b1;
      ctl_p2_buf = buffer;
      ctl_p2_lag = 7'((start + position) % SYMBOL);
      smp_data = next_sample(edge_count + 1);
      step();
      maybe_reset(RESET_PASS2, position);
      if (aborted) return;
    end
    quiet_controls();
  endtask

  // stop the slice, let every result leave, then hold it stopped while the inputs move
  task automatic stop_and_hold(int cycles, logic [30:0] code, logic [2:0] shift);
    ctl_run = 1'b0;
    idle(LATENCY + 8);
    if (aborted) return;
    if (edge_count - last_request <= LATENCY + 1) fail("stimulus: hold check with a result in flight");
    held_outputs = all_outputs;
    holding = 1'b1;
    for (int cycle = 0; cycle < cycles && !aborted; cycle++) begin
      if (cycle == cycles / 2) begin
        cfg_code = code;
        cfg_shift = shift;
      end
      quiet_controls();
      scramble_unused_controls();
      smp_data = 16'($urandom);
      step();
      maybe_reset(RESET_STOPPED, cycle);
    end
    holding = 1'b0;
    cfg_code = code;
    cfg_shift = shift;
  endtask

  // one receive attempt: start, a few blocks, then pass 2 of the held buffers
  task automatic receive(int blocks, int min_symbols, int max_symbols, bit run_in_pass2, bit read_both,
                         int lead = 0);
    int symbols;
    int gap;
    bit last_buffer;

    ctl_run = 1'b1;
    idle(lead > 0 ? lead : $urandom_range(128, 170));
    for (int block = 0; block < blocks && !aborted; block++) begin
      symbols = $urandom_range(min_symbols, max_symbols);
      last_buffer = next_buffer;
      next_buffer = !next_buffer;
      run_block(symbols, last_buffer);
      if (aborted) break;
      gap = block == blocks - 1 || $urandom_range(0, 2) != 0 ? GAP : $urandom_range(GAP, 3 * GAP);
      if (block == blocks - 1 && !run_in_pass2) ctl_run = 1'b0;
      for (int cycle = 0; cycle < gap && !aborted; cycle++) begin
        idle(1);
        maybe_reset(RESET_AFTER_END, cycle);
      end
    end
    if (aborted) return;

    read_pass2(last_buffer, $urandom_range(0, SYMBOL - 1));
    if (reset_point == RESET_AFTER_PASS2) begin
      for (int cycle = 0; cycle < LATENCY + 3 && !aborted; cycle++) begin
        idle(1);
        maybe_reset(RESET_AFTER_PASS2, cycle);
      end
    end
    if (aborted || !read_both) return;
    if (acc_known[!last_buffer][0]) read_pass2(!last_buffer, $urandom_range(0, SYMBOL - 1));
  endtask

  function automatic logic [30:0] random_code();
    return 31'($urandom);
  endfunction

  task automatic prepare_receive(int new_source, logic [30:0] code, logic [2:0] shift, int hold);
    stop_and_hold(hold, code, shift);
    source = new_source;
    amplitude = $urandom_range(20, 127);
    preamble_origin = $urandom_range(0, SYMBOL - 1);
  endtask

  // runs
  task automatic test_blocks(int rounds, int shift_base);
    for (int round = 0; round < rounds; round++) begin
      aborted = 1'b0;
      pause_percent = round % 3 == 0 ? 6 : 0;
      prepare_receive(round % 3 == 1 ? SOURCE_PREAMBLE : (round % 3 == 2 ? SOURCE_FULL_SCALE : SOURCE_RANDOM),
                      round % 2 == 0 ? RESET_CODE : random_code(), 3'(shift_base + round), $urandom_range(200, 400));
      receive($urandom_range(1, 3), 2, 10, round % 4 < 2, round % 2 == 0, round == 0 ? 128 : 0);

      // pass 2 with the slice running, straight into the next block
      if (round % 4 == 1) begin
        idle(GAP);
        run_block($urandom_range(2, 4), next_buffer);
        next_buffer = !next_buffer;
        idle(GAP);
      end
    end
    pause_percent = 0;
  endtask

  // sustained search as the sequencer schedules it: blocks of eight symbols with the gap between them, and the
  // pass-2 slot of a detection after every third block
  task automatic test_workload();
    bit buffer;

    aborted = 1'b0;
    prepare_receive(SOURCE_PREAMBLE, RESET_CODE, 3'd0, 100);
    amplitude = 40;
    ctl_run = 1'b1;
    idle(128);
    for (int block = 0; block < 12; block++) begin
      buffer = next_buffer;
      next_buffer = !next_buffer;
      run_block(8, buffer);
      idle(GAP);
      if (block % 3 == 2) begin
        read_pass2(buffer, $urandom_range(0, SYMBOL - 1));
        idle(GAP);
      end
    end
  endtask

  task automatic test_saturate();
    // equal samples with an all-zero or all-one code add 31 equal chips, so ten symbols pass the 16-bit range
    aborted = 1'b0;
    constant_i = 127;
    constant_q = -128;
    prepare_receive(SOURCE_CONSTANT, 31'h0, 3'd0, 200);
    receive(1, 10, 10, 1'b0, 1'b0);

    constant_i = -128;
    constant_q = 127;
    prepare_receive(SOURCE_CONSTANT, 31'h7fffffff, 3'd0, 200);
    receive(1, 10, 10, 1'b1, 1'b1);

    // the sign turns in the last symbol, so saturation must apply at each step, after a reset of the stopped
    // slice that holds clipped pass-2 values
    constant_i = 127;
    constant_q = 127;
    reset_point = RESET_STOPPED;
    reset_offset = 40;
    prepare_receive(SOURCE_CONSTANT, 31'h0, 3'd0, 200);
    if (reset_point != RESET_NONE) fail("stimulus: reset point never reached");
    aborted = 1'b0;
    turn_symbol = 9;
    turn_i = -128;
    turn_q = -40;
    receive(1, 10, 10, 1'b1, 1'b0);
    turn_symbol = -1;

    // a full-scale preamble saturates at its peak groups only
    prepare_receive(SOURCE_PREAMBLE, RESET_CODE, 3'd0, 200);
    amplitude = 127;
    receive(2, 9, 10, 1'b0, 1'b1);

    prepare_receive(SOURCE_FULL_SCALE, random_code(), 3'd0, 200);
    receive(1, 10, 10, 1'b1, 1'b0);

    if (saturated_high == 0 || saturated_low == 0) fail("no sum reached both saturation limits");
    if (clipped_high == 0 || clipped_low == 0) fail("no pass-2 value reached both rounding clips");
  endtask

  task automatic test_reset();
    int points [5] = '{RESET_FIRST_SYMBOL, RESET_LAST_SYMBOL, RESET_AFTER_END, RESET_PASS2, RESET_STOPPED};

    // each place once with quiet controls in reset, then once with active ones
    for (int round = 0; round < 10; round++) begin
      aborted = 1'b0;
      reset_point = points[round % 5];
      reset_active = round >= 5;
      case (reset_point)
        RESET_AFTER_END: reset_offset = $urandom_range(0, LATENCY + 2);
        RESET_STOPPED: reset_offset = $urandom_range(0, 150);
        default: reset_offset = $urandom_range(0, SYMBOL - 1);
      endcase
      // equal samples make every pass-2 value large, so a reset in pass 2 always meets nonzero eng_i and eng_q
      constant_i = 100;
      constant_q = -100;
      if (reset_point == RESET_PASS2) prepare_receive(SOURCE_CONSTANT, 31'h0, 3'd0, 300);
      else prepare_receive(round % 2 ? SOURCE_PREAMBLE : SOURCE_RANDOM, round % 2 ? RESET_CODE : random_code(),
                           3'($urandom_range(0, 7)), 300);
      if (!aborted) receive(1, 2, 4, round % 2 == 0, 1'b0);
      if (!aborted) fail($sformatf("stimulus: reset point %0d never reached", reset_point));
      reset_point = RESET_NONE;

      // a clean sequence right after the reset, in every other round from its first cycle
      aborted = 1'b0;
      if (round % 2 == 0) prepare_receive(SOURCE_RANDOM, random_code(), 3'($urandom_range(0, 7)), 200);
      receive(1, 2, 3, 1'b1, 1'b0);
    end
    reset_active = 1'b0;
  endtask

  // a reset in every cycle of the flight of the last results of each pass and of the noise sum
  task automatic test_reset_sweep();
    int cycles = LATENCY + 3;

    for (int round = 0; round < 4 * cycles; round++) begin
      aborted = 1'b0;
      reset_point = (round / cycles) % 2 ? RESET_AFTER_PASS2 : RESET_AFTER_END;
      reset_offset = round % cycles;
      reset_active = round >= 2 * cycles;
      constant_i = 100;
      constant_q = -100;
      if (reset_point == RESET_AFTER_PASS2) prepare_receive(SOURCE_CONSTANT, 31'h0, 3'd0, 40);
      else prepare_receive(SOURCE_RANDOM, random_code(), 3'($urandom_range(0, 7)), 40);
      receive(1, 2, 2, 1'b1, 1'b0);
      if (!aborted) fail($sformatf("stimulus: reset point %0d never reached", reset_point));
      reset_point = RESET_NONE;

      aborted = 1'b0;
      if (round % 2 == 0) prepare_receive(SOURCE_RANDOM, random_code(), 3'($urandom_range(0, 7)), 40);
      receive(1, 2, 2, 1'b1, 1'b0);
    end
    reset_active = 1'b0;
  endtask

  // clock
  initial begin
    @(start);
    clk = 1'b0;
    forever begin
      #(period / 2.0);
      clk = !clk;
    end
  end

  // watchdog
  initial begin
    @(start);
    #(real'(WATCHDOG_CYCLES) * period);
    $display("BENCH FAIL watchdog: %s still running after %0d cycles", test, edge_count);
    $finish;
  end

  initial begin
    int seed;
    real given;

    // the narrow run takes twice the full-rate period
    if (!$value$plusargs("test=%s", test)) test = "blocks";
    period = FULL_PERIOD;
    if ($value$plusargs("period_ns=%f", given)) period = given;
    if (test == "narrow") period = 2.0 * period;

    // every variable is set here, since a netlist run may start them at random values
    checking = 1'b0;
    errors = 0;
    pass1_results = 0;
    pass2_results = 0;
    noise_results = 0;
    saturated_high = 0;
    saturated_low = 0;
    clipped_high = 0;
    clipped_low = 0;
    hold_cycles = 0;
    resets_injected = 0;
    resets_active = 0;
    resets_met_pass1 = 0;
    resets_met_pass2 = 0;
    resets_met_noise = 0;
    paused_cycles = 0;
    interleaved_reads = 0;
    stream_first = 0;
    stream_last = 0;
    stream_results = 0;
    stream_cycles = 0;
    streamed_results = 0;
    shifts_used = '0;
    edge_count = 0;
    run_streak = 0;
    noise_sum = 0;
    last_request = 0;
    next_buffer = 1'b0;
    reset_point = RESET_NONE;
    reset_active = 1'b0;
    pause_percent = 0;
    turn_symbol = -1;
    aborted = 1'b0;
    holding = 1'b0;
    reset_holding = 1'b0;
    reset_hold_first = 0;
    reset_hold_last = 0;
    reset_outputs = '0;
    fresh_from_reset = 1'b0;
    source = SOURCE_RANDOM;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clear_expected();
    for (int buffer = 0; buffer < 2; buffer++)
      for (int group = 0; group < SYMBOL; group++)
        acc_known[buffer][group] = 1'b0;

    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    smp_data = 16'h0000;
    cfg_code = RESET_CODE;
    cfg_shift = 3'd0;
    ctl_run = 1'b0;
    quiet_controls();
    ctl_buf = 1'b0;
    ctl_lag = 7'd0;
    ctl_p2_buf = 1'b0;
    ctl_p2_lag = 7'd0;

    // first reset, asserted after time 0 and before the first edge, released between edges
    #0.5;
    -> start;
    #0.5;
    rst_n = 1'b0;
    checking = 1'b1;
    fresh_from_reset = 1'b1;
    repeat (6) begin
      smp_data = 16'($urandom);
      step();
    end
    rst_n = 1'b1;

    case (test)
      "blocks": test_blocks(12, 0);
      "narrow": test_blocks(4, 4);
      "saturate": test_saturate();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    ctl_run = 1'b0;
    aborted = 1'b0;
    stop_and_hold(1000, cfg_code, cfg_shift);

    $display("%s: %0d cycles of %.3f ns, %0d pass-1 and %0d pass-2 results, %0d noise sums, %0d stopped cycles",
             test, edge_count, period, pass1_results, pass2_results, noise_results, hold_cycles);
    $display("%s: shifts %b, saturated sums %0d high %0d low, clipped values %0d high %0d low", test, shifts_used,
             saturated_high, saturated_low, clipped_high, clipped_low);
    $display("%s: %0d resets, %0d with active controls, met %0d pass-1 and %0d pass-2 results and %0d noise sums",
             test, resets_injected, resets_active, resets_met_pass1, resets_met_pass2, resets_met_noise);
    $display("%s: %0d paused cycles in last symbols, %0d pass-2 reads in pauses", test, paused_cycles,
             interleaved_reads);
    if (pass1_results == 0 || pass2_results == 0 || noise_results == 0) fail("no result of some kind was checked");
    if ((test == "blocks" || test == "narrow") && (paused_cycles == 0 || interleaved_reads == 0))
      fail("no pause in a last symbol, or no pass-2 read in a pause");
    if (test == "reset" && (resets_injected != 10 || resets_active != 5))
      fail($sformatf("%0d of 10 resets injected, %0d of 5 with active controls", resets_injected, resets_active));
    if (test == "reset_sweep" && (resets_injected != 4 * (LATENCY + 3) || resets_met_pass1 == 0 ||
                                  resets_met_pass2 == 0 || resets_met_noise == 0))
      fail("the sweep missed a reset or met no result of some kind");
    if (test == "workload" && streamed_results > 0)
      $display("FIGURE symbol_cycles %0.2f", real'(stream_cycles) * SYMBOL / streamed_results);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  end

endmodule
