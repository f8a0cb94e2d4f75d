`include "delay_line_state.svh"

module delay_line_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILL_ADVANCES = 125;
  localparam int REFILL_ADVANCES = 121;
  localparam int TREE_ADVANCES = 2;
  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 20000;
  localparam realtime STROBE_LEAD = 0.010;
  localparam realtime EDGE_KEEP_OUT = 0.200;

  // the units, the gate and the trees

  logic        clk;
  logic        rst_n;
  logic        advance;
  logic        scan_en;
  logic [15:0] sample;
  logic [30:0] code;
  wire         clk_gated;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .clk_out     (clk_gated)
  );

  wire [247:0] ref_taps_i;
  wire [247:0] ref_taps_q;

  corr_delay_line_ref u_ref (
    .clk    (clk_gated),
    .sample (sample),
    .taps_i (ref_taps_i),
    .taps_q (ref_taps_q)
  );

  wire [247:0] new_taps_i;
  wire [247:0] new_taps_q;
  wire [30:0]  new_tap_code;

  corr_delay_line u_new (
    .clk       (clk),
    .clk_gated (clk_gated),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .sample    (sample),
    .code      (code),
    .taps_i    (new_taps_i),
    .taps_q    (new_taps_q),
    .tap_code  (new_tap_code)
  );

  // both trees of a unit get the same weight, the count of ones of the code
  wire [4:0] code_weight = 5'($countones(code));

  wire [12:0] ref_result_i;
  wire [12:0] ref_result_q;
  wire [12:0] new_result_i;
  wire [12:0] new_result_q;

  corr_adder_tree u_ref_tree_i (
    .clk (clk_gated), .taps (ref_taps_i), .code (code), .code_weight (code_weight), .result (ref_result_i)
  );
  corr_adder_tree u_ref_tree_q (
    .clk (clk_gated), .taps (ref_taps_q), .code (code), .code_weight (code_weight), .result (ref_result_q)
  );
  corr_adder_tree u_new_tree_i (
    .clk (clk_gated), .taps (new_taps_i), .code (new_tap_code), .code_weight (code_weight), .result (new_result_i)
  );
  corr_adder_tree u_new_tree_q (
    .clk (clk_gated), .taps (new_taps_q), .code (new_tap_code), .code_weight (code_weight), .result (new_result_q)
  );

  // the pair multisets

  // 1 where the 31 pairs {tap, code bit} of a equal those of b as multisets
  function automatic bit same_pairs(input logic [247:0] taps_a, input logic [30:0] code_a,
                                    input logic [247:0] taps_b, input logic [30:0] code_b);
    int count [512];
    foreach (count[v]) count[v] = 0;
    for (int k = 0; k < 31; k++) begin
      count[{taps_a[8*k +: 8], code_a[k]}]++;
      count[{taps_b[8*k +: 8], code_b[k]}]--;
    end
    // the counts add up to 0, so none of them is left once those of a's pairs are 0
    for (int k = 0; k < 31; k++) begin
      if (count[{taps_a[8*k +: 8], code_a[k]}] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string pair_list(input logic [247:0] taps, input logic [30:0] code_bits);
    string text = "";
    for (int k = 0; k < 31; k++) begin
      text = {text, $sformatf(" %02h%s", taps[8*k +: 8], code_bits[k] ? "-" : "+")};
    end
    return text;
  endfunction

  // stimulus: advance patterns, codes and samples, each from a segment of random kind and length

  int adv_mode;
  int adv_left;
  int adv_gap;
  int adv_percent;
  bit adv_phase;

  function automatic int pick_length();
    randcase
      5: return $urandom_range(1, 16);
      3: return $urandom_range(17, 200);
      1: return $urandom_range(201, 1200);
      1: return $urandom_range(118, 130);
    endcase
    return 1;
  endfunction

  function automatic bit next_advance();
    bit value;
    if (adv_left == 0) begin
      adv_left = pick_length();
      adv_gap = 0;
      adv_phase = $urandom_range(0, 1);
      adv_percent = $urandom_range(5, 95);
      randcase
        3: adv_mode = 0;  // a run
        3: adv_mode = 1;  // a stop, as in a reset or an idle slice
        2: adv_mode = 2;  // single advances with gaps of 1 to 8
        2: adv_mode = 3;  // every other cycle
        2: adv_mode = 4;  // random, with a random share
        2: adv_mode = 5;  // short runs and short gaps
      endcase
    end
    adv_left--;
    case (adv_mode)
      0: value = 1'b1;
      1: value = 1'b0;
      2: begin
        if (adv_gap == 0) begin
          value = 1'b1;
          adv_gap = $urandom_range(1, 8);
        end else begin
          value = 1'b0;
          adv_gap--;
        end
      end
      3: begin
        value = adv_phase;
        adv_phase = !adv_phase;
      end
      4: value = ($urandom_range(0, 99) < adv_percent);
      default: begin
        if (adv_gap == 0) begin
          adv_phase = !adv_phase;
          adv_gap = $urandom_range(1, 4);
        end
        adv_gap--;
        value = adv_phase;
      end
    endcase
    return value;
  endfunction

  int code_mode;
  int code_left;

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
        3: code_mode = 0;  // held
        2: code_mode = 1;  // a new code every cycle
        2: code_mode = 2;  // a new code now and then
      endcase
    end
    code_left--;
    case (code_mode)
      1: value = draw_code();
      2: if ($urandom_range(0, 7) == 0) value = draw_code();
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [15:0] draw_sample();
    randcase
      12: return 16'($urandom);
      1: return {8'h80, 8'h7f};
      1: return {8'h7f, 8'h80};
    endcase
    return 16'd0;
  endfunction

  // the run

  realtime period;
  realtime high_time;
  realtime low_time;
  longint  cycles_wanted;
  longint  redraw_every;
  longint  next_draw;

  // advances seen on clk_gated, in all, since the new unit's state was last drawn and since the last reset
  longint gated_edges = 0;
  longint gated_since_draw = 0;
  longint gated_since_reset = 0;

  always @(posedge clk_gated) begin
    gated_edges++;
    gated_since_draw++;
    gated_since_reset++;
  end

  longint cycles = 0;
  longint compared = 0;
  longint compared_advancing = 0;
  longint compared_held = 0;
  longint compared_code_changes = 0;
  longint tree_compared = 0;
  longint draws = 1;
  longint latest_match = 0;
  longint resets = 0;
  longint refill_cycles = 0;
  longint latest_reset_match = 0;
  int errors = 0;

  task automatic report_mismatch(input string what, input string detail);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("cycle %0d, %0d advances since the draw and %0d since the reset: %s%s", cycles, gated_since_draw,
             gated_since_reset, what, detail);
    end
  endtask

  // the checks of one cycle, at its end, where the trees take their inputs
  logic [30:0] code_checked;
  bit          advanced_checked;
  longint      gated_before;
  bit          matched_since_draw;
  bit          matched_since_reset;

  task automatic check_cycle();
    bit pairs_ok;
    pairs_ok = same_pairs(ref_taps_i, code, new_taps_i, new_tap_code)
               && same_pairs(ref_taps_q, code, new_taps_q, new_tap_code);
    // how many advances the new unit needed after its state was drawn or its reset released, where the
    // reference was already full; a reset ends the count of a draw, and a draw that of a reset
    if (pairs_ok && !matched_since_draw && gated_edges >= 121) begin
      matched_since_draw = 1'b1;
      if (draws > 1 && gated_since_draw > latest_match) latest_match = gated_since_draw;
    end
    if (pairs_ok && !matched_since_reset && rst_n && gated_edges >= 121) begin
      matched_since_reset = 1'b1;
      if (gated_since_reset > latest_reset_match) latest_reset_match = gated_since_reset;
    end
    if (gated_since_draw < FILL_ADVANCES || gated_edges < FILL_ADVANCES) return;

    // after a reset the rows are read in another order until the line has been written again
    if (!rst_n || gated_since_reset < REFILL_ADVANCES) begin
      refill_cycles++;
      return;
    end

    compared++;
    if (advanced_checked) compared_advancing++;
    else compared_held++;
    if (code !== code_checked) compared_code_changes++;
    code_checked = code;

    if ($isunknown({ref_taps_i, ref_taps_q})) report_mismatch("the reference holds X or Z", "");
    if ($isunknown({new_taps_i, new_taps_q, new_tap_code})) report_mismatch("the new unit gives X or Z", "");
    if (!same_pairs(ref_taps_i, code, new_taps_i, new_tap_code)) begin
      report_mismatch("I pairs differ",
                      errors < 3 ? {"\n  reference:", pair_list(ref_taps_i, code),
                                    "\n  new:      ", pair_list(new_taps_i, new_tap_code)} : "");
    end
    if (!same_pairs(ref_taps_q, code, new_taps_q, new_tap_code)) begin
      report_mismatch("Q pairs differ",
                      errors < 3 ? {"\n  reference:", pair_list(ref_taps_q, code),
                                    "\n  new:      ", pair_list(new_taps_q, new_tap_code)} : "");
    end

    if (gated_since_draw >= FILL_ADVANCES + TREE_ADVANCES && gated_edges >= FILL_ADVANCES + TREE_ADVANCES
        && gated_since_reset >= REFILL_ADVANCES + TREE_ADVANCES) begin
      tree_compared++;
      if (ref_result_i !== new_result_i) begin
        report_mismatch("I tree results differ", $sformatf(": reference %0d, new %0d",
                                                           $signed(ref_result_i), $signed(new_result_i)));
      end
      if (ref_result_q !== new_result_q) begin
        report_mismatch("Q tree results differ", $sformatf(": reference %0d, new %0d",
                                                           $signed(ref_result_q), $signed(new_result_q)));
      end
    end
  endtask

  // resets away from both edges, advance low meanwhile

  function automatic realtime inside_cycle();
    realtime offset;
    offset = EDGE_KEEP_OUT + ($urandom_range(0, 1000) / 1000.0) * (period - 4 * EDGE_KEEP_OUT);
    if (offset > high_time - EDGE_KEEP_OUT) offset += 2 * EDGE_KEEP_OUT;
    return offset;
  endfunction

  initial begin
    rst_n = 1'b1;
    @(posedge clk);
    forever begin
      randcase
        1: repeat ($urandom_range(1, 150)) @(posedge clk);
        4: begin
          wait (gated_since_reset >= REFILL_ADVANCES + TREE_ADVANCES);
          repeat ($urandom_range(1, 400)) @(posedge clk);
        end
      endcase
      #(inside_cycle());
      rst_n = 1'b0;
      advance = 1'b0;
      resets++;
      gated_since_reset = 0;
      matched_since_draw = 1'b1;

      repeat ($urandom_range(1, 30)) @(posedge clk);
      #(inside_cycle());
      rst_n = 1'b1;
      gated_since_reset = 0;
      matched_since_reset = 1'b0;
    end
  end

  initial begin
    int unsigned period_ps;
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 8013;
    if (!$value$plusargs("cycles=%d", cycles_wanted)) cycles_wanted = 50000;
    if (!$value$plusargs("redraw=%d", redraw_every)) redraw_every = 0;
    period = period_ps / 1000.0;
    high_time = (period_ps / 2) / 1000.0;
    low_time = period - high_time;

    adv_left = 0;
    code_left = 0;
    matched_since_draw = 1'b0;
    matched_since_reset = 1'b1;

    clk = 1'b0;
    scan_en = 1'b0;
    advance = 1'b0;
    sample = draw_sample();
    code = draw_code();
    code_checked = code;
    advanced_checked = 1'b0;

    next_draw = redraw_every;
    while (compared < cycles_wanted && errors < ERROR_LIMIT) begin
      // a new arbitrary state of the new unit, drawn with its clock low, after which it must fill again;
      // none in reset, where the drawn position would outlast the release
      #(low_time / 2);
      if (redraw_every > 0 && compared >= next_draw && rst_n) begin
        `draw_new_state;
        gated_since_draw = 0;
        matched_since_draw = 1'b0;
        matched_since_reset = 1'b1;
        draws++;
        next_draw = compared + redraw_every;
      end

      // end of the cycle: the values that the next edge takes
      #(low_time - low_time / 2 - STROBE_LEAD);
      check_cycle();
      #(STROBE_LEAD);

      // the edge; the inputs change as from the slice's own flops
      gated_before = gated_edges;
      clk = 1'b1;
      cycles++;
      advanced_checked = advance;
      advance <= rst_n ? next_advance() : 1'b0;
      sample <= draw_sample();
      code <= next_code(code);
      #(high_time);
      if ((gated_edges - gated_before) != (advanced_checked ? 1 : 0)) begin
        report_mismatch("the gate's edges do not follow advance", "");
      end
      clk = 1'b0;

      if (cycles > STALL_LIMIT && compared == 0) begin
        report_mismatch("no comparison after the stall limit", "");
        break;
      end
    end

    $display("delay line compare: period %.3f ns, %0d cycles, %0d compared (%0d advancing, %0d held, %0d with a new code), %0d tree results compared, %0d advances, %0d states drawn, %0d advances to refill at most after a redraw",
             period, cycles, compared, compared_advancing, compared_held, compared_code_changes, tree_compared,
             gated_edges, draws, latest_match);
    $display("delay line compare: %0d resets, %0d cycles left out in reset or refill after them, %0d advances to refill at most after a reset",
             resets, refill_cycles, latest_reset_match);
    if (errors == 0) begin
      $display("DELAY LINE UNIT PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("DELAY LINE UNIT FAIL");
    end
    $finish;
  end

endmodule
