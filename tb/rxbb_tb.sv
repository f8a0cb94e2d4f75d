module rxbb_tb
  import rxbb_tb_pkg::*;
  ();

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime FS2_PERIOD = 16.026;
  localparam realtime SYS_PERIOD = 26.042;
  localparam realtime RESET_LENGTH = 210.0;
  localparam realtime RESET_LONG = 500.0;
  localparam realtime OUTPUT_BUDGET = 11.7;
  localparam int ADC_LINES = 65536;
  localparam int LIST_LINES = 4096;
  localparam int ERROR_LIMIT = 20;

  // facts of the reset_sys case
  localparam longint RESET_SYS_HOLD_WORD = 512;
  localparam longint RESET_SYS_WORD = 1464;
  localparam logic [15:0] RESET_SYS_DATA = 16'h0456;

  localparam int RESET_SAMPLE = 0;
  localparam int RESET_SYSTEM = 1;
  localparam int RESET_BOTH = 2;

  localparam int TRANSFER_FIFO = 0;
  localparam int TRANSFER_COPY = 1;
  localparam int TRANSFER_ESTIMATE = 2;

  localparam int ACTIVITY_WRITE = 0;
  localparam int ACTIVITY_READ = 1;
  localparam int ACTIVITY_RECEIVE = 2;
  localparam int ACTIVITY_ESTIMATE = 3;

  // steps of the phase sweep: rising edges of clk_sys from the anchor to the edge that the reset follows, and the
  // edge at which rx_ready rises (HOLD: four edges after the release)
  localparam int HOLD = -1;
  localparam int WRITE_LEADS [5] = '{0, 1, 2, 3, 4};
  localparam int READ_LEADS [9] = '{0, 1, 1, 1, 1, 2, 0, 1, 1};
  localparam int READ_RELEASES [9] = '{HOLD, HOLD, 0, 1, 2, 0, 0, 3, 4};
  localparam int RECEIVE_LEADS [12] = '{0, 1, 1, 1, 1, 2, 0, 1, 1, 1, 1, 2};
  localparam int RECEIVE_RELEASES [12] = '{HOLD, 0, 1, 2, 3, 0, HOLD, 0, 1, 2, 3, 0};

  // estimate steps of the phase sweep
  localparam int EST_WINDOW_FIRST = 0;
  localparam int EST_WINDOW_SECOND = 1;
  localparam int EST_WINDOW_FULL_FIRST = 2;
  localparam int EST_WINDOW_FULL_SECOND = 3;
  localparam int EST_CUT_NONE = 4;
  localparam int EST_CUT_LANE0 = 5;
  localparam int EST_CUT_LANE1 = 6;
  localparam int EST_CUT_LANE2 = 7;
  localparam int EST_CUT_LANE3 = 8;
  localparam int EST_LANE3_SECOND = 9;
  localparam int EST_LANE3_THIRD = 10;
  localparam int EST_LANE3_SENT = 11;
  localparam int EST_BEFORE_REQUEST = 12;
  localparam int EST_DRAIN = 13;
  localparam int EST_FREE = 14;
  localparam int ESTIMATE_STEPS = 15;

  localparam logic [1:0] CHECK_FORMAT = 2'd0;
  localparam logic [1:0] CHECK_ZERO = 2'd1;
  localparam logic [1:0] CHECK_EXACT = 2'd2;

  // design ports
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

  // clocks
  realtime sys_edge_time;
  int      sys_edges;

  // every clock edge falls on its own residue of 0.1 ps modulo 0.5 ps, so edges of two clocks never meet
  initial begin
    clk_fs = 1'b0;
    #1.0;
    forever begin
      clk_fs = 1'b1;
      #4.0065;
      clk_fs = 1'b0;
      #4.0065;
    end
  end

  initial begin
    clk_fs2 = 1'b0;
    #3.0001;
    forever begin
      clk_fs2 = 1'b1;
      #8.013;
      clk_fs2 = 1'b0;
      #8.013;
    end
  end

  initial begin
    clk_sys = 1'b0;
    sys_edges = 0;
    #5.0002;
    forever begin
      sys_edge_time = $realtime;
      sys_edges++;
      clk_sys = 1'b1;
      #13.021;
      clk_sys = 1'b0;
      #13.021;
    end
  end

  initial begin
    clk_scan = 1'b0;
    #7.0003;
    forever begin
      clk_scan = 1'b1;
      #20.0;
      clk_scan = 1'b0;
      #20.0;
    end
  end

  // run state
  string   test;
  string   case_path;
  int      seed;
  int      errors;
  string   first_error;
  logic    monitor_on;
  logic    finished;
  logic    trace;
  realtime deadline;

  // case files
  logic [63:0] adc_words [ADC_LINES];
  logic [63:0] command_lines [LIST_LINES];
  logic [31:0] expected_words [LIST_LINES];
  logic [31:0] expected_masks [LIST_LINES];
  int          detect_of [LIST_LINES];
  logic [63:0] estimate_words [256];
  int          command_count;
  int          expected_count;
  int          last_estimate [2];
  logic [14:0] expected_fingers;
  logic        steps_done;

  // adc driver
  logic   adc_narrow;
  logic   adc_counting;
  logic   adc_source;
  longint sample_edges;
  longint captured;

  // register scoreboard
  logic [14:0] registers [16];
  logic [14:0] registers_other [16];
  logic        write_pending;
  logic [7:0]  write_address;

  typedef struct packed {
    logic [7:0]  address;
    logic [14:0] value;
    logic [14:0] other;
  } register_read_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [1:0]  lane;
    logic [1:0]  mode;
    logic [15:0] number;
  } estimate_read_t;

  register_read_t register_reads [$];
  estimate_read_t estimate_reads [$];

  // the last EST_READ accepted, open until cmd_ready is seen high after it
  logic        read_open;
  logic [7:0]  open_address;
  logic [1:0]  open_mode;
  logic [15:0] open_number;
  int          open_edge;
  int          open_lane3_edge;
  logic [15:0] estimate_count;
  int          reads_made_again;
  int          reads_kept;

  // receive side
  int      expected_pointer;
  logic    receiver_closed;
  logic    sweep_mode;
  int      abort_budget;
  logic    drops_allowed;
  logic    stalls_on;
  logic    rx_hold;
  int      stall_cycles;
  int      hold_first;
  logic    hold_request;
  int      packet_dropped;
  int      packet_gaps;
  int      total_dropped;
  int      pass2_detect;
  longint  pass2_after;
  int      held_count;
  realtime last_accept;

  // mac command queue
  logic [15:0] command_queue [$];
  logic        queue_offering;
  int          queue_taken;

  // index shift of the masked packet
  logic        shift_known;
  int          shift_groups;
  logic [27:0] time_low_actual;
  logic [27:0] time_low_expected;

  // symbol timing
  int      symbol_count;
  realtime first_symbol;
  realtime last_symbol;

  // monitor history
  logic        previous_valid;
  logic        previous_ready;
  logic [31:0] previous_data;
  logic        previous_sys_n;
  realtime     offer_time;

  // reset windows, counted in rising edges of clk_sys
  logic    mac_ready;
  realtime sys_fall_time;
  int      smp_low_edges;
  int      release_edges;
  int      words_taken;
  logic    register_due;

  // phase sweep
  logic    phase_test;
  logic    phase_narrow;
  logic    pattern_done;

  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ERROR_LIMIT) $display("ERROR %t: %s", $realtime, message);
  endfunction

  // the caller never resumes, so no check runs after the verdict
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $finish;
    end
    forever #1000.0;
  endtask

  // adc words

  function automatic logic [63:0] adc_line(input longint index);
    if (!adc_source || index < 0 || index >= longint'(ADC_LINES)) return 64'd0;
    return adc_words[index[15:0]];
  endfunction

  task automatic adc_edge();
    logic [63:0] word;
    if (!adc_counting) return;
    sample_edges++;
    if (sample_edges >= 3) captured = sample_edges - 3;
    word = adc_line(sample_edges - 2);
    adc_data <= #1.0 word;
  endtask

  always @(posedge clk_fs) if (!adc_narrow) adc_edge();

  always @(posedge clk_fs2) if (adc_narrow) adc_edge();

  // bench events off every clock edge

  task automatic settle();
    case (longint'($realtime * 10000.0) % 5)
      0: #0.0004;
      1: #0.0003;
      2: #0.0002;
      3: #0.0001;
      default: ;
    endcase
  endtask

  // register scoreboard

  function automatic void reset_registers();
    for (logic [4:0] address = 5'd0; address < 5'd16; address++) begin
      registers[address[3:0]] = register_reset({4'd0, address[3:0]}, expected_fingers);
      registers_other[address[3:0]] = registers[address[3:0]];
    end
    write_pending = 1'b0;
    adc_narrow = 1'b0;
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [14:0] value);
    if (!register_writable(address)) return;
    registers[address[3:0]] = store_whole(address, value);
    registers_other[address[3:0]] = store_field(address, value);
    if (address == ADDR_CTRL) adc_narrow = registers[ADDR_CTRL[3:0]][1];
  endfunction

  function automatic void estimate_read(input logic [7:0] address);
    estimate_read_t entry;
    int last;
    entry.address = address;
    entry.mode = CHECK_FORMAT;
    last = last_estimate[address[7]];
    if (address[6:0] >= 7'd124) entry.mode = CHECK_ZERO;
    else if (last >= 0 && !sweep_mode) begin
      if (expected_pointer > last) entry.mode = CHECK_EXACT;
      else if (pass2_detect == detect_of[last] && captured >= pass2_after) entry.mode = CHECK_EXACT;
    end
    if (trace) $display("%t EST_READ %h at word %0d checked as %0d", $realtime, address, captured, entry.mode);
    entry.number = estimate_count;
    for (int lane = 0; lane < 4; lane++) begin
      entry.lane = 2'(lane);
      estimate_reads.push_back(entry);
    end

    read_open = 1'b1;
    open_address = address;
    open_mode = entry.mode;
    open_number = estimate_count;
    open_edge = sys_edges;
    open_lane3_edge = -1;
    estimate_count++;
  endfunction

  function automatic void push_remake();
    estimate_read_t entry;
    entry.address = open_address;
    entry.mode = open_mode;
    entry.number = open_number;
    for (int lane = 0; lane < 4; lane++) begin
      entry.lane = 2'(lane);
      estimate_reads.push_back(entry);
    end
  endfunction

  function automatic void command_accepted(input logic [15:0] word);
    register_read_t entry;
    if (trace) $display("%t command %h", $realtime, word);
    if (word[15]) begin
      write_pending = 1'b0;
      case (word[14:12])
        OP_WRITE: begin
          write_pending = 1'b1;
          write_address = word[7:0];
        end
        OP_READ: begin
          entry.address = word[7:0];
          entry.value = word[7:4] == 4'd0 ? registers[word[3:0]] : 15'd0;
          entry.other = word[7:4] == 4'd0 ? registers_other[word[3:0]] : 15'd0;
          register_reads.push_back(entry);
        end
        OP_EST_READ: estimate_read(word[7:0]);
        default: ;
      endcase
    end else if (write_pending) begin
      register_write(write_address, word[14:0]);
      write_pending = 1'b0;
    end
  endfunction

  // receive word checks

  function automatic logic receiver_match(input logic [31:0] word, input int index);
    logic [31:0] mask;
    mask = expected_masks[index];
    if (drops_allowed && is_status(expected_words[index], EVENT_END)) mask[7:0] = 8'd0;
    return (word & mask) == (expected_words[index] & mask);
  endfunction

  function automatic void check_shift(input logic [31:0] word, input logic [31:0] expected);
    int difference;
    int words;
    logic [39:0] time_actual;
    logic [39:0] time_expected;
    logic [39:0] moved;
    if (is_status(expected, EVENT_DETECT)) begin
      if (word[1:0] != expected[1:0])
        fail($sformatf("masked DETECT %h has another lane than expected %h", word, expected));
      shift_groups = (int'(expected[8:2]) - int'(word[8:2]) + 124) % 124;
      shift_known = 1'b1;
      $display("after the rate switch the block's word index leads the testbench's count by %0d",
               shift_groups > 61 ? 124 - shift_groups : -shift_groups);
    end else if (is_status(expected, EVENT_ESTIMATE)) begin
      difference = (int'(expected[22:16]) - int'(word[22:16]) + 124) % 124;
      if (!shift_known || difference != shift_groups)
        fail($sformatf("masked ESTIMATE %h: window start moved by %0d groups, the peak lag by %0d",
                       word, difference, shift_groups));
    end else if (expected[31:28] == TAG_TIME_LOW) begin
      time_low_actual = word[27:0];
      time_low_expected = expected[27:0];
    end else if (expected[31:28] == TAG_TIME_HIGH) begin
      time_actual = {word[11:0], time_low_actual};
      time_expected = {expected[11:0], time_low_expected};
      words = shift_groups > 61 ? shift_groups - 124 : shift_groups;
      moved = time_expected - 40'(4 * words);
      if (!shift_known || time_actual != moved)
        fail($sformatf("masked timestamp %0d does not follow the index shift of the peak lag (expected %0d)",
                       time_actual, moved));
    end
  endfunction

  function automatic void receiver_accepted(input logic [31:0] word, input int index, input realtime offered);
    logic [31:0] expected;
    int          blocks;
    longint      start;
    expected = expected_words[index];
    if (expected_masks[index] != 32'hFFFF_FFFF) check_shift(word, expected);

    if (is_status(expected, EVENT_DETECT)) begin
      packet_dropped = 0;
      packet_gaps = 0;
      blocks = int'(registers[ADDR_BLOCK_N[3:0]]);
      start = captured - ((captured - longint'(word[23:9])) & 64'h7FFF);
      pass2_detect = index;
      pass2_after = start + 124 * blocks + 64;
    end

    if (drops_allowed && is_status(expected, EVENT_END)) begin
      if (int'(word[7:0]) != (packet_dropped > 255 ? 255 : packet_dropped))
        fail($sformatf("END word %h counts %0d dropped words, %0d expected words were not received",
                       word, word[7:0], packet_dropped));
    end

    if (word[31:28] == TAG_SOFT) begin
      if (symbol_count == 0) first_symbol = offered;
      last_symbol = offered;
      symbol_count++;
      if (word[27:16] == 12'd3) hold_request = 1'b1;
    end
  endfunction

  function automatic void check_receiver(input logic [31:0] word, input realtime offered);
    int index;
    int found;
    if (sweep_mode) begin
      if (word == ABORT_WORD && abort_budget > 0) abort_budget--;
      else fail($sformatf("receive word %h in the reset sweep, where only the ABORT of a cleared RX_EN may come",
                          word));
      return;
    end
    if (receiver_closed) begin
      fail($sformatf("receive word %h before the case started", word));
      return;
    end
    if (expected_pointer >= expected_count) begin
      fail($sformatf("receive word %h after the last expected word", word));
      return;
    end

    index = expected_pointer;
    if (!receiver_match(word, index)) begin
      found = -1;
      if (drops_allowed)
        for (int later = index + 1; later < expected_count && found < 0; later++)
          if (receiver_match(word, later)) found = later;
      if (found < 0) begin
        fail($sformatf("receive word %0d is %h, expected %h under mask %h", index, word, expected_words[index],
                       expected_masks[index]));
        expected_pointer++;
        return;
      end
      if (hold_first < 0)
        fail($sformatf("words %0d to %0d dropped while rx_ready was not held low", index, found - 1));
      else if (index - hold_first < 16 || index - hold_first > 17)
        fail($sformatf("first dropped word is the %0dth after rx_ready fell, the receive FIFO holds 16",
                       index - hold_first + 1));
      packet_gaps++;
      if (packet_gaps > 1) fail("a packet lost words in more than one run");
      packet_dropped += found - index;
      total_dropped += found - index;
      $display("receive words %0d to %0d dropped", index, found - 1);
      index = found;
    end
    expected_pointer = index + 1;
    receiver_accepted(word, index, offered);
  endfunction

  function automatic void check_register(input logic [31:0] word);
    register_read_t entry;
    if (register_reads.size() == 0) begin
      fail($sformatf("register word %h with no READ outstanding", word));
      return;
    end
    entry = register_reads.pop_front();
    if (word[27:24] !== 4'd0 || word[23:16] !== entry.address || word[15] !== 1'b0 ||
        (word[14:0] !== entry.value && word[14:0] !== entry.other))
      fail($sformatf("register word %h, expected address %h value %h", word, entry.address, entry.value));
  endfunction

  function automatic void check_estimate(input logic [31:0] word);
    estimate_read_t entry;
    logic [15:0] lane_value;
    if (estimate_reads.size() == 0) begin
      fail($sformatf("estimate word %h with no EST_READ outstanding", word));
      return;
    end
    entry = estimate_reads.pop_front();
    lane_value = estimate_words[entry.address][16 * entry.lane +: 16];
    if (word[27:20] !== entry.address || word[19:18] !== entry.lane || word[17:16] !== 2'd0)
      fail($sformatf("estimate word %h, expected address %h lane %0d", word, entry.address, entry.lane));
    else if (word[15:8] == 8'h80 || word[7:0] == 8'h80)
      fail($sformatf("estimate word %h holds -128", word));
    else if (entry.mode == CHECK_ZERO && word[15:0] !== 16'd0)
      fail($sformatf("estimate word %h of an unused group is not zero", word));
    else if (entry.mode == CHECK_EXACT && word[15:0] !== lane_value)
      fail($sformatf("estimate word %h, expected Q %h I %h", word, lane_value[15:8], lane_value[7:0]));
  endfunction

  function automatic void check_word(input logic [31:0] word, input realtime offered);
    case (word[31:28])
      TAG_SOFT, TAG_TIME_LOW, TAG_TIME_HIGH, TAG_STATUS: check_receiver(word, offered);
      TAG_REGISTER: check_register(word);
      TAG_ESTIMATE: check_estimate(word);
      default: fail($sformatf("receive word %h has tag %0d", word, word[31:28]));
    endcase
  endfunction

  // protocol monitor

  // a value seen at an edge was set at the edge before it. cmd_ready falls at the second edge after rst_smp_n falls,
  // and a word may still leave the receive FIFO at that edge, so cmd_ready is held from the third edge seen and new
  // words from the fourth. Both are held from the fall of rst_sys_n, and up to the third edge after a release.
  function automatic logic system_held(input int first_edge);
    if (!rst_sys_n) return 1'b1;
    if (!rst_smp_n) return smp_low_edges >= first_edge;
    return release_edges <= 3;
  endfunction

  function automatic logic read_waiting();
    return register_reads.size() > ((rx_valid && rx_data[31:28] == TAG_REGISTER) ? 1 : 0);
  endfunction

  // Words still in the receive FIFO after the second edge after rst_smp_n falls are never sent. An EST_READ whose
  // lane 3 has not entered the output stage by that edge is made again in full after the release.
  function automatic void sample_reset_taken();
    logic held;
    held = rx_valid && !rx_ready;
    if (held && rx_data[31:28] == TAG_ESTIMATE)
      while (estimate_reads.size() > 1) void'(estimate_reads.pop_back());
    else estimate_reads.delete();
    if (read_open && open_lane3_edge < 0) begin
      push_remake();
      reads_made_again++;
    end else if (read_open) reads_kept++;
    if (trace && read_open)
      $display("%t EST_READ %h open at rst_smp_n, lane 3 seen at edge %0d", $realtime, open_address, open_lane3_edge);
    abort_budget = held && rx_data == ABORT_WORD ? 1 : 0;
  endfunction

  function automatic void monitor_edge();
    logic new_offer;
    if ($isunknown({cmd_ready, rx_valid}))
      fail($sformatf("cmd_ready %b or rx_valid %b is unknown", cmd_ready, rx_valid));
    if (system_held(3) && cmd_ready) fail("cmd_ready is high while a reset holds the system side");
    if (release_edges == 4 && rst_smp_n && rst_sys_n && !cmd_ready && !read_waiting() && !read_open)
      fail("cmd_ready did not rise at the third rising edge of clk_sys after the release");

    // The request, a flop, falls at the edge L at which lane 3 enters the output stage. Two sample clock edges
    // later the acknowledge falls, and it passes two flops into clk_sys, so cmd_ready is seen high from L + 3.
    if (read_open && cmd_ready) begin
      if (trace) $display("%t EST_READ %h closed %0d edges after it was accepted, %0d after lane 3", $realtime,
                          open_address, sys_edges - open_edge, sys_edges - open_lane3_edge);
      if (open_lane3_edge < 0)
        fail($sformatf("cmd_ready rose before lane 3 of EST_READ %h entered the output stage", open_address));
      else if (sys_edges < open_lane3_edge + 2)
        fail($sformatf("cmd_ready rose %0d edges after lane 3 of EST_READ %h entered the output stage, %s",
                       sys_edges - open_lane3_edge + 1, open_address, "before its acknowledge could go"));
      read_open = 1'b0;
    end
    if (read_open && open_lane3_edge >= 0 && sys_edges > open_lane3_edge + 12 && release_edges > 12 &&
        rst_smp_n && rst_sys_n) begin
      fail($sformatf("cmd_ready still low 12 edges after lane 3 of EST_READ %h entered the output stage",
                     open_address));
      read_open = 1'b0;
    end
    if (cmd_valid && mac_ready) command_accepted(cmd_data);

    if (!rst_sys_n && rx_valid) fail("rx_valid is high while rst_sys_n is asserted");
    if (!rst_sys_n && rx_data !== 32'd0) fail($sformatf("rx_data is %h while rst_sys_n is asserted", rx_data));
    if (previous_valid && !previous_ready && previous_sys_n && rst_sys_n) begin
      if (!rx_valid) fail($sformatf("rx_valid fell before word %h was taken", previous_data));
      else if (rx_data !== previous_data)
        fail($sformatf("rx_data changed from %h to %h before it was taken", previous_data, rx_data));
    end

    new_offer = rx_valid && !(previous_valid && !previous_ready);
    if (new_offer) begin
      offer_time = $realtime;
      if (read_open && rx_data[31:28] == TAG_ESTIMATE && rx_data[27:20] == open_address && rx_data[19:18] == 2'd3 &&
          estimate_reads.size() != 0 && estimate_reads[0].number == open_number && estimate_reads[0].lane == 2'd3)
        open_lane3_edge = sys_edges;
      if (system_held(4)) fail($sformatf("word %h offered while a reset holds the system side", rx_data));
      if (rx_data[31:28] == 4'd0 || rx_data[31:28] > TAG_ESTIMATE || $isunknown(rx_data[31:28]))
        fail($sformatf("word %h offered with tag %0d", rx_data, rx_data[31:28]));
      else if ($isunknown(rx_data[27:16]) || (rx_data[31:28] != TAG_ESTIMATE && $isunknown(rx_data[15:0])))
        fail($sformatf("word %h offered with unknown bits", rx_data));
    end

    if (rx_valid && rx_ready) begin
      if (trace) $display("%t receive %h", $realtime, rx_data);
      words_taken++;
      check_word(rx_data, offer_time);
    end
    if (!rst_smp_n && smp_low_edges == 3) sample_reset_taken();

    // a READ that waited through the reset enters a free output stage at the third edge after the release
    if (register_due && !(rx_valid && rx_data[31:28] == TAG_REGISTER))
      fail("the register word of a READ that waited through the reset was not offered from the third edge");
    register_due = release_edges == 3 && rst_smp_n && rst_sys_n && (!rx_valid || rx_ready) &&
                   register_reads.size() != 0;
  endfunction

  initial forever begin
    @(posedge clk_sys);
    if (!rst_smp_n) smp_low_edges++;
    if (release_edges < 1000) release_edges++;
    if (monitor_on) monitor_edge();
    previous_valid = rx_valid;
    previous_ready = rx_ready;
    previous_data = rx_data;
    previous_sys_n = rst_sys_n;
    if (errors >= ERROR_LIMIT) finish_run();
  end

  initial forever begin
    @(negedge rst_smp_n);
    smp_low_edges = 0;
  end

  initial forever begin
    @(posedge rst_smp_n or posedge rst_sys_n);
    release_edges = 0;
  end

  // outputs on clk_sys change only at its rising edges, or at once as rst_sys_n falls
  initial forever begin
    @(cmd_ready or rx_valid or rx_data);
    if (monitor_on && $realtime != sys_edge_time && $realtime != sys_fall_time)
      fail($sformatf("cmd_ready %b, rx_valid %b, rx_data %h changed %0.3f ns after a rising edge of clk_sys",
                     cmd_ready, rx_valid, rx_data, $realtime - sys_edge_time));
  end

  // the mac sits across the die, so it sees cmd_ready as it was one output budget before each edge, and it counts
  // no word that it offered across its own reset of the system domain
  initial forever begin
    @(posedge clk_sys);
    #(SYS_PERIOD - OUTPUT_BUDGET);
    mac_ready = cmd_ready;
  end

  // mac receive side

  initial forever begin
    @(posedge clk_sys);
    #1.0;
    if (rx_hold) rx_ready = 1'b0;
    else if (stall_cycles > 0) begin
      rx_ready = 1'b0;
      stall_cycles--;
    end else if (stalls_on && $urandom_range(3) == 0) begin
      rx_ready = 1'b0;
      stall_cycles = int'($urandom_range(2));
    end else rx_ready = 1'b1;
  end

  // mac command side

  task automatic offer_command(input logic [15:0] word);
    cmd_data = word;
    cmd_valid = 1'b1;
  endtask

  task automatic await_command(input int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_sys);
      if (mac_ready) break;
      if (rst_smp_n && rst_sys_n) waited++;
      if (waited > limit) begin
        fail($sformatf("command word %h not taken %0d cycles after every reset ended", cmd_data, limit));
        break;
      end
    end
    last_accept = $realtime;
    #1.0;
    cmd_valid = 1'b0;
  endtask

  task automatic send_command(input logic [15:0] word);
    @(posedge clk_sys);
    #1.0;
    offer_command(word);
    await_command(4000);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [14:0] value);
    send_command(header(OP_WRITE, address));
    send_command({1'b0, value});
  endtask

  // words of the command queue, back to back
  initial forever begin
    @(posedge clk_sys);
    if (queue_offering && mac_ready) begin
      void'(command_queue.pop_front());
      queue_offering = 1'b0;
      queue_taken++;
      last_accept = $realtime;
      #1.0;
      cmd_valid = 1'b0;
    end else #1.0;
    if (!queue_offering && command_queue.size() != 0) begin
      offer_command(command_queue[0]);
      queue_offering = 1'b1;
    end
  end

  function automatic void queue_write(input logic [7:0] address, input logic [14:0] value);
    command_queue.push_back(header(OP_WRITE, address));
    command_queue.push_back({1'b0, value});
  endfunction

  task automatic wait_commands(input int limit, input string what);
    int waited;
    waited = 0;
    while (queue_offering || command_queue.size() != 0) begin
      @(posedge clk_sys);
      if (rst_smp_n && rst_sys_n) waited++;
      if (waited > limit) begin
        fail($sformatf("%s: command word %h not taken %0d cycles after every reset ended", what, cmd_data, limit));
        command_queue.delete();
        queue_offering = 1'b0;
        cmd_valid = 1'b0;
      end
    end
  endtask

  task automatic run_case_commands();
    longint index;
    for (int line = 0; line < command_count; line++) begin
      index = longint'(command_lines[line][63:16]);
      while (captured < index) @(posedge clk_sys);
      send_command(command_lines[line][15:0]);
    end
  endtask

  // resets

  task automatic start_sample_index();
    sample_edges = 0;
    captured = -1;
    adc_counting = 1'b1;
  endtask

  // rst_smp_n alone reaches the scoreboard only when the system side takes it, in sample_reset_taken
  function automatic void reset_asserted(input int kind);
    if (kind == RESET_SAMPLE && rx_valid) held_count++;
    if (kind != RESET_SAMPLE) begin
      estimate_reads.delete();
      read_open = 1'b0;
      register_reads.delete();
      reset_registers();
      abort_budget = 0;
    end
  endfunction

  task automatic assert_reset(input int kind);
    settle();
    if (trace) $display("%t reset %0d asserted", $realtime, kind);
    if (kind != RESET_SYSTEM) begin
      rst_smp_n = 1'b0;
      adc_counting = 1'b0;
      adc_data = 64'd0;
    end
    if (kind != RESET_SAMPLE) begin
      sys_fall_time = $realtime;
      mac_ready = 1'b0;
      rst_sys_n = 1'b0;
    end
    reset_asserted(kind);
  endtask

  task automatic release_reset(input int kind);
    settle();
    if (kind != RESET_SYSTEM) begin
      rst_smp_n = 1'b1;
      start_sample_index();
    end
    if (kind != RESET_SAMPLE) rst_sys_n = 1'b1;
  endtask

  // A reset of minimum length with a command offered from the edge at which cmd_ready is held low, taken at the
  // first edge with cmd_ready. The mac takes words again some edges after the release, since an EST_READ made again
  // holds cmd_ready low until its lane 3 has entered the output stage.
  task automatic reset_with_access(input int kind, input logic [15:0] access, input int hold_edges);
    realtime fall;
    assert_reset(kind);
    fall = $realtime;
    if (kind == RESET_SAMPLE) repeat (3) @(posedge clk_sys);
    #1.0;
    offer_command(access);
    #(fall + RESET_LENGTH - $realtime);
    release_reset(kind);
    fork
      begin
        repeat (hold_edges) @(posedge clk_sys);
        #0.5;
        rx_hold = 1'b0;
      end
    join_none
    await_command(64);
  endtask

  task automatic power_on();
    // the resets start released so that every reset synchronizer has a falling edge to pass on
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    #150.0004;
    sys_fall_time = $realtime;
    mac_ready = 1'b0;
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    #150.0;
    monitor_on = 1'b1;
    @(posedge clk_sys);
    #1.0;
    offer_command(header(OP_READ, ADDR_ID));
    #250.0;
    @(posedge clk_fs);
    #2.0;
    release_reset(RESET_BOTH);
    await_command(64);
    wait_quiet(64, "register word of the first access");
  endtask

  // quiet means every outstanding word has arrived

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (register_reads.size() != 0 || estimate_reads.size() != 0 || abort_budget != 0) begin
      @(posedge clk_sys);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d register, %0d estimate and %0d ABORT words still missing after %0d cycles", what,
                       register_reads.size(), estimate_reads.size(), abort_budget, limit));
        register_reads.delete();
        estimate_reads.delete();
        abort_budget = 0;
      end
    end
  endtask

  // cases with steps of their own

  task automatic narrow_prologue();
    write_register(ADDR_CTRL, 15'h0006);
    #2000.0;
    adc_source = 1'b1;
    reset_with_access(RESET_SAMPLE, header(OP_READ, ADDR_CTRL), 0);
    receiver_closed = 1'b0;
  endtask

  task automatic reset_smp_prologue();
    int waited;
    @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b1;
    send_command(header(OP_READ, ADDR_ID));
    waited = 0;
    while (!rx_valid && waited < 64) begin
      @(posedge clk_sys);
      waited++;
    end
    if (!rx_valid) fail("the register word of READ ID was not offered");
    send_command(header(OP_EST_READ, 8'd124));
    #12.0;
    adc_source = 1'b1;
    reset_with_access(RESET_SAMPLE, header(OP_READ, ADDR_SCRATCH), 8);
    receiver_closed = 1'b0;
  endtask

  task automatic reset_sys_steps();
    logic found;
    found = 1'b0;
    for (int line = 1; line < command_count; line++)
      if (command_lines[line][15:0] == RESET_SYS_DATA &&
          command_lines[line - 1][15:0] == header(OP_WRITE, ADDR_SCRATCH) &&
          command_lines[line][63:16] > 48'(RESET_SYS_WORD) && command_lines[line][63:16] < 48'(RESET_SYS_WORD + 26))
        found = 1'b1;
    if (!found) begin
      fail("commands.hex offers no pending SCRATCH data word 0456 during the reset, so case and testbench disagree");
      finish_run();
    end
    wait (captured >= RESET_SYS_HOLD_WORD);
    @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b1;
    wait (captured >= RESET_SYS_WORD);
    #0.5;
    assert_reset(RESET_SYSTEM);
    #RESET_LENGTH;
    release_reset(RESET_SYSTEM);
    @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b0;
  endtask

  task automatic backpressure_steps();
    longint hold_end;
    wait (hold_request);
    @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b1;
    hold_first = expected_pointer;
    hold_end = captured + 32 * 124;
    wait (captured >= hold_end);
    @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b0;
  endtask

  task automatic case_steps();
    case (test)
      "reset_sys":    reset_sys_steps();
      "backpressure": backpressure_steps();
      default: ;
    endcase
  endtask

  // reset sweep over transfers between the clocks

  task automatic start_transfer(input int transfer, input int number);
    case (transfer)
      TRANSFER_FIFO: begin
        write_register(ADDR_CTRL, 15'h0005);
        #600.0;
        abort_budget = 1;
        write_register(ADDR_CTRL, 15'h0004);
      end
      TRANSFER_COPY: write_register(ADDR_DET_FACTOR, 15'(40 + number % 200));
      TRANSFER_ESTIMATE: send_command(header(OP_EST_READ, 8'(number % 124)));
      default: ;
    endcase
  endtask

  task automatic sweep_reset(input int transfer, input int kind, input realtime delay, input int number);
    realtime start;
    logic [7:0] address;
    send_command(header(OP_WRITE, ADDR_SCRATCH));
    send_command(16'(number & 16'h7FFF));
    start_transfer(transfer, number);
    start = last_accept;
    while ($realtime < start + delay) #0.5;
    rx_hold = 1'($urandom_range(1));
    address = transfer == TRANSFER_COPY ? ADDR_DET_FACTOR : ADDR_SCRATCH;
    reset_with_access(kind, header(OP_READ, address), 4);
    wait_quiet(400, $sformatf("after reset %0d of transfer %0d at %0.1f ns", kind, transfer, delay));
    repeat (12) @(posedge clk_sys);
  endtask

  task automatic transfer_span(input int transfer, input int number, output realtime span);
    realtime start;
    send_command(header(OP_WRITE, ADDR_SCRATCH));
    send_command(16'(number & 16'h7FFF));
    start_transfer(transfer, number);
    start = last_accept;
    wait_quiet(400, $sformatf("transfer %0d without a reset", transfer));
    span = transfer == TRANSFER_COPY ? 240.0 : $realtime - start + 2.0 * SYS_PERIOD;
    send_command(header(OP_READ, ADDR_DET_FACTOR));
    wait_quiet(400, "register read after a transfer");
  endtask

  task automatic reset_sweep();
    realtime span;
    int number;
    number = 0;
    sweep_mode = 1'b1;
    for (int transfer = 0; transfer < 3; transfer++) begin
      transfer_span(transfer, number, span);
      number++;
      $display("reset sweep: transfer %0d spans %0.1f ns", transfer, span);
      for (int kind = 0; kind < 3; kind++)
        for (realtime delay = 0.0; delay <= span; delay += 5.0) begin
          sweep_reset(transfer, kind, delay, number);
          number++;
        end
    end
    $display("reset sweep: %0d resets, %0d with a word offered as rst_smp_n fell", number - 3, held_count);
    $display("EST_READs open at rst_smp_n: %0d made again, %0d with lane 3 already offered", reads_made_again,
             reads_kept);
    sweep_mode = 1'b0;
  endtask

  // reset phase sweep

  function automatic int step_count(input int activity);
    case (activity)
      ACTIVITY_WRITE:   return $size(WRITE_LEADS);
      ACTIVITY_READ:    return $size(READ_LEADS);
      ACTIVITY_RECEIVE: return $size(RECEIVE_LEADS);
      default:          return ESTIMATE_STEPS;
    endcase
  endfunction

  function automatic int step_lead(input int activity, input int step);
    case (activity)
      ACTIVITY_WRITE: return WRITE_LEADS[step];
      ACTIVITY_READ:  return READ_LEADS[step];
      default:        return RECEIVE_LEADS[step];
    endcase
  endfunction

  function automatic int step_release(input int activity, input int step);
    case (activity)
      ACTIVITY_READ:    return READ_RELEASES[step];
      ACTIVITY_RECEIVE: return RECEIVE_RELEASES[step];
      default:          return HOLD;
    endcase
  endfunction

  function automatic string activity_name(input int activity);
    case (activity)
      ACTIVITY_WRITE:   return "a WRITE";
      ACTIVITY_READ:    return "a READ";
      ACTIVITY_RECEIVE: return "a held receive word";
      default:          return "an EST_READ";
    endcase
  endfunction

  task automatic wait_offered(input string what);
    int waited;
    waited = 0;
    while (!rx_valid && waited < 200) begin
      @(posedge clk_sys);
      waited++;
    end
    if (!rx_valid) fail($sformatf("%s: no receive word offered", what));
  endtask

  task automatic receive_pattern(input int release_edge);
    if (release_edge != HOLD) begin
      repeat (release_edge) @(posedge clk_sys);
      rx_hold = 1'b0;
    end
    pattern_done = 1'b1;
  endtask

  task automatic read_back(input string what);
    for (int address = 1; address < 16; address++)
      if (register_writable(8'(address))) command_queue.push_back(header(OP_READ, 8'(address)));
    wait_commands(400, what);
    wait_quiet(400, what);
  endtask

  // the mac takes one word at the next edge and holds rx_ready low again
  task automatic take_word(input string what);
    int count;
    @(posedge clk_sys);
    #0.5;
    count = words_taken;
    rx_hold = 1'b0;
    @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b1;
    if (words_taken != count + 1) fail($sformatf("%s: no receive word to take", what));
  endtask

  // the eight tap memory words past the last group of each buffer, which read as zero
  function automatic logic [7:0] unused_group(input int index);
    return {index[2], 7'(124 + index % 4)};
  endfunction

  // With rx_ready low, ABORT words fill the output stage and then the FIFO. Each comes from setting RX_EN and
  // clearing it while the receiver searches, and one produced into a full FIFO is dropped.
  task automatic fill_with_aborts(input int count, input string what);
    logic [14:0] rate;
    rate = phase_narrow ? 15'h0002 : 15'h0000;
    rx_hold = 1'b1;
    for (int word = 0; word < count; word++) begin
      queue_write(ADDR_CTRL, 15'h0005 | rate);
      wait_commands(64, what);
      #600.0;
      if (word < 17) abort_budget++;
      queue_write(ADDR_CTRL, 15'h0004 | rate);
      wait_commands(64, what);
    end
  endtask

  // seventeen words fill the output stage and the FIFO, so an eighteenth is dropped and an EST_READ waits for room
  task automatic room_check();
    string what;
    what = "FIFO room";
    fill_with_aborts(18, what);
    command_queue.push_back(header(OP_EST_READ, unused_group(0)));
    wait_commands(64, what);
    repeat (12) @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b0;
    wait_quiet(400, what);
    repeat (40) @(posedge clk_sys);
  endtask

  task automatic estimate_point(input int kind, input int step, input int phase, input realtime length,
                                input int number, input string what);
    logic [7:0] anchor;
    int         fall_edge;
    int         drained;
    int         taken_fall;
    realtime    fall;

    anchor = unused_group(number);
    stalls_on = 1'b0;
    stall_cycles = 0;
    rx_hold = 1'b1;

    // words ahead of the fall
    case (step)
      EST_WINDOW_FULL_FIRST, EST_WINDOW_FULL_SECOND, EST_DRAIN: fill_with_aborts(17, what);
      // the lanes of a read into a full FIFO are written one for each word taken
      EST_CUT_NONE, EST_CUT_LANE0, EST_CUT_LANE1, EST_CUT_LANE2, EST_CUT_LANE3: begin
        fill_with_aborts(17, what);
        command_queue.push_back(header(OP_EST_READ, anchor));
        wait_commands(64, what);
        repeat (12) @(posedge clk_sys);
        repeat (step - EST_CUT_NONE) begin
          take_word(what);
          repeat (3) @(posedge clk_sys);
        end
      end
      // lane 0 is offered and lanes 1 to 3 wait in the FIFO
      EST_LANE3_SECOND, EST_LANE3_THIRD, EST_LANE3_SENT: begin
        command_queue.push_back(header(OP_EST_READ, anchor));
        wait_commands(64, what);
        wait_offered(what);
        repeat (8) @(posedge clk_sys);
      end
      default: repeat (4) @(posedge clk_sys);
    endcase

    // the edge that the fall follows
    case (step)
      EST_LANE3_SECOND: begin
        @(posedge clk_sys);
        #0.5;
        rx_hold = 1'b0;
        @(posedge clk_sys);
      end
      EST_LANE3_SENT: begin
        @(posedge clk_sys);
        #0.5;
        rx_hold = 1'b0;
        repeat (3) @(posedge clk_sys);
        #0.5;
        rx_hold = 1'b1;
        @(posedge clk_sys);
      end
      EST_DRAIN: begin
        @(posedge clk_sys);
        #0.5;
        rx_hold = 1'b0;
        drained = words_taken;
        repeat (2) @(posedge clk_sys);
        #0.1;
        drained = words_taken - drained;
      end
      EST_BEFORE_REQUEST: begin
        @(posedge clk_sys);
        command_queue.push_back(header(OP_EST_READ, anchor));
        @(posedge clk_sys);
        #0.1;
        if (!(read_open && open_address == anchor && open_edge == sys_edges))
          fail($sformatf("%s: EST_READ %h not accepted at the edge before the fall", what, anchor));
      end
      EST_FREE: begin
        @(posedge clk_sys);
        command_queue.push_back(header(OP_EST_READ, anchor));
        repeat (3) @(posedge clk_sys);
      end
      default: @(posedge clk_sys);
    endcase
    fall_edge = sys_edges;
    #(step == EST_DRAIN ? 0.4 : 0.5);
    if (step == EST_WINDOW_FIRST || step == EST_WINDOW_FULL_FIRST)
      command_queue.push_back(header(OP_EST_READ, anchor));
    if (step == EST_LANE3_THIRD) rx_hold = 1'b0;

    // the reset
    if (kind == RESET_SYSTEM) begin
      if (phase_narrow) @(posedge clk_fs2);
      else @(posedge clk_fs);
    end
    // the request takes two sample clock edges to cross, so that step keeps its fall within 6.5 ns of the edge
    #(step == EST_BEFORE_REQUEST ? phase % 7 : phase);
    assert_reset(kind);
    fall = $realtime;
    taken_fall = words_taken;
    if (step == EST_WINDOW_SECOND || step == EST_WINDOW_FULL_SECOND) begin
      @(posedge clk_sys);
      command_queue.push_back(header(OP_EST_READ, anchor));
    end
    if (step == EST_LANE3_SECOND) begin
      while (sys_edges < fall_edge + 2) @(posedge clk_sys);
      #0.5;
      rx_hold = 1'b1;
    end
    if (kind == RESET_SAMPLE) begin
      while (sys_edges < fall_edge + 3) @(posedge clk_sys);
      #0.5;
      if (step == EST_LANE3_THIRD) rx_hold = 1'b1;

      // the streams go on as before up to the second edge
      case (step)
        EST_WINDOW_FIRST, EST_WINDOW_FULL_FIRST, EST_WINDOW_SECOND, EST_WINDOW_FULL_SECOND:
          if (!(read_open && open_address == anchor &&
                open_edge == fall_edge + (step == EST_WINDOW_SECOND || step == EST_WINDOW_FULL_SECOND ? 2 : 1)))
            fail($sformatf("%s: EST_READ %h not accepted at the edge after it was offered", what, anchor));
        EST_LANE3_SECOND:
          if (words_taken - taken_fall != 2 || !(read_open && open_lane3_edge == fall_edge + 3))
            fail($sformatf("%s: lanes 1 and 2 of EST_READ %h taken at the first two edges, %s", what, anchor,
                           "but lane 3 did not enter the output stage at the second"));
        EST_LANE3_THIRD, EST_DRAIN:
          if ((step == EST_LANE3_THIRD || drained == 2) && words_taken - taken_fall != 3)
            fail($sformatf("%s: %0d words taken at the three edges after the fall, 3 expected", what,
                           words_taken - taken_fall));
        default: ;
      endcase
    end else begin
      #1.0;
      rx_hold = 1'b1;
    end
    command_queue.push_back(header(OP_READ, ADDR_CTRL));
    #(fall + length - $realtime);
    release_reset(kind);

    // after the release
    repeat (4) @(posedge clk_sys);
    #0.5;
    rx_hold = 1'b0;
    stalls_on = 1'b1;
    wait_commands(400, what);
    wait_quiet(400, what);
    repeat (4) @(posedge clk_sys);
    read_back(what);
  endtask

  task automatic phase_point(input int kind, input int activity, input int step, input int phase,
                             input int length_index, input int number);
    string       what;
    logic [14:0] rate;
    logic        searching;
    int          lead;
    int          release_edge;
    int          taken_start;
    int          taken_fall;
    realtime     length;
    realtime     fall;

    length = length_index == 0 ? RESET_LENGTH : RESET_LONG;
    what = $sformatf("rst_%0s_n in %s, step %0d, %0.1f ns after the edge, %0.0f ns",
                     kind == RESET_SAMPLE ? "smp" : "sys", activity_name(activity), step, 0.5 + phase, length);
    if (trace) $display("%t phase point: %s", $realtime, what);
    if (activity == ACTIVITY_ESTIMATE) begin
      estimate_point(kind, step, phase, length, number, what);
      return;
    end
    rate = phase_narrow ? 15'h0002 : 15'h0000;
    lead = step_lead(activity, step);
    release_edge = step_release(activity, step);
    searching = activity == ACTIVITY_RECEIVE && step >= $size(RECEIVE_LEADS) / 2;
    stalls_on = 1'b0;
    stall_cycles = 0;
    rx_hold = activity != ACTIVITY_WRITE;

    // the words ahead of the anchor
    case (activity)
      ACTIVITY_READ: begin
        command_queue.push_back(header(OP_READ, ADDR_ID));
        wait_commands(64, what);
        wait_offered(what);
      end
      // the receiver is left searching in half the steps, and an estimate word is held in place of its ABORT
      ACTIVITY_RECEIVE: begin
        queue_write(ADDR_CTRL, 15'h0005 | rate);
        wait_commands(64, what);
        #600.0;
        if (!searching) begin
          abort_budget = 1;
          queue_write(ADDR_CTRL, 15'h0004 | rate);
          wait_commands(64, what);
        end
        command_queue.push_back(header(OP_EST_READ, 8'(124 + number % 4)));
        wait_commands(64, what);
        wait_offered(what);
      end
      default: ;
    endcase
    repeat (4) @(posedge clk_sys);

    // anchor
    @(posedge clk_sys);
    taken_start = queue_taken;
    case (activity)
      ACTIVITY_WRITE: begin
        queue_write(ADDR_SCRATCH, 15'(number * 97 + 1));
        queue_write(ADDR_CTRL, (number % 2 == 0 ? 15'h0000 : 15'h0004) | rate);
        queue_write(ADDR_DET_FACTOR, 15'(40 + number % 200));
      end
      ACTIVITY_READ: command_queue.push_back(header(OP_READ, ADDR_SCRATCH));
      default: ;
    endcase
    pattern_done = 1'b0;
    fork
      begin
        #0.5;
        receive_pattern(release_edge);
      end
    join_none

    // the reset
    repeat (lead) @(posedge clk_sys);
    if (kind == RESET_SYSTEM) begin
      if (phase_narrow) @(posedge clk_fs2);
      else @(posedge clk_fs);
    end
    #(0.5 + phase);
    assert_reset(kind);
    fall = $realtime;
    taken_fall = queue_taken - taken_start;
    if (kind == RESET_SAMPLE) begin
      repeat (3) @(posedge clk_sys);
      #0.5;
      // a stream that ran back to back up to the fall goes on for two more edges
      if (activity == ACTIVITY_WRITE && taken_fall == lead && queue_taken - taken_start != lead + 2)
        fail($sformatf("%s: %0d words of the WRITE stream were taken at the two edges after the fall, 2 expected",
                       what, queue_taken - taken_start - lead));
    end else #1.0;
    command_queue.push_back(header(OP_READ, ADDR_CTRL));
    #(fall + length - $realtime);
    release_reset(kind);

    // after the release
    if (release_edge == HOLD) begin
      repeat (4) @(posedge clk_sys);
      #0.5;
    end
    wait (pattern_done);
    rx_hold = 1'b0;
    stalls_on = 1'b1;
    wait_commands(400, what);
    wait_quiet(400, what);

    // rst_smp_n keeps RX_EN, so the receiver searches again
    if (searching && kind == RESET_SAMPLE) begin
      #600.0;
      abort_budget = 1;
      queue_write(ADDR_CTRL, 15'h0004 | rate);
      wait_commands(64, what);
      wait_quiet(400, what);
    end
    repeat (4) @(posedge clk_sys);
    read_back(what);
  endtask

  task automatic phase_sweep(input int kind);
    int number;
    int phases;
    number = 0;
    sweep_mode = 1'b1;
    for (int narrow = 0; narrow < (kind == RESET_SAMPLE ? 1 : 2); narrow++) begin
      phase_narrow = narrow == 1;
      phases = kind == RESET_SAMPLE ? 26 : (phase_narrow ? 16 : 8);
      for (int activity = 0; activity < 4; activity++) begin
        if (activity == ACTIVITY_ESTIMATE) begin
          if (phase_narrow) begin
            queue_write(ADDR_CTRL, 15'h0006);
            wait_commands(64, "rate switch");
            #1000.0;
          end
          room_check();
        end
        for (int length_index = 0; length_index < 2; length_index++)
          for (int phase = 0; phase < phases; phase++) begin
            if (phase_narrow) begin
              queue_write(ADDR_CTRL, 15'h0006);
              wait_commands(64, "rate switch");
              #1000.0;
            end
            phase_point(kind, activity, (phase + length_index * step_count(activity) / 2) % step_count(activity), phase,
                        length_index, number);
            number++;
          end
      end
    end
    sweep_mode = 1'b0;
    if (kind == RESET_SAMPLE) begin
      $display("reset phase sweep: %0d resets, %0d with a word offered as rst_smp_n fell", number, held_count);
      $display("EST_READs open at rst_smp_n: %0d made again, %0d with lane 3 already offered", reads_made_again,
               reads_kept);
    end else $display("reset phase sweep: %0d resets", number);
  endtask

  // case files

  task automatic require_file(input string name);
    int handle;
    handle = $fopen({case_path, name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s%s", case_path, name));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    int detects;
    int last_detect;
    logic [31:0] mask;
    case_path = {"tests/cases/", test, "/"};
    require_file("adc.hex");
    require_file("commands.hex");
    require_file("expected.hex");
    require_file("estimate.hex");

    foreach (adc_words[line]) adc_words[line] = 64'd0;
    foreach (command_lines[line]) command_lines[line] = 64'h5555_5555_5555_5555;
    foreach (expected_words[line]) expected_words[line] = 32'hFFFF_FFFF;
    foreach (estimate_words[line]) estimate_words[line] = 64'd0;
    $readmemh({case_path, "adc.hex"}, adc_words);
    $readmemh({case_path, "commands.hex"}, command_lines);
    $readmemh({case_path, "expected.hex"}, expected_words);
    $readmemh({case_path, "estimate.hex"}, estimate_words);

    command_count = 0;
    while (command_count < LIST_LINES && command_lines[command_count] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      if (command_lines[command_count] == 64'h5555_5555_5555_5555) begin
        fail("commands.hex has no end line");
        finish_run();
      end
      command_count++;
    end

    expected_count = 0;
    while (expected_count < LIST_LINES && expected_words[expected_count] != 32'd0) begin
      if (expected_words[expected_count] == 32'hFFFF_FFFF) begin
        fail("expected.hex has no end line");
        finish_run();
      end
      expected_count++;
    end

    // masks, estimate owners and the finger count from the expected words
    detects = 0;
    last_detect = -1;
    last_estimate[0] = -1;
    last_estimate[1] = -1;
    expected_fingers = 15'd0;
    for (int index = 0; index < expected_count; index++) begin
      mask = 32'hFFFF_FFFF;
      if (is_status(expected_words[index], EVENT_DETECT)) begin
        detects++;
        last_detect = index;
      end
      if (is_status(expected_words[index], EVENT_ESTIMATE)) last_estimate[expected_words[index][23]] = index;
      if (is_status(expected_words[index], EVENT_FINGER) && detects == 1) expected_fingers++;
      if (test == "back_to_back" && detects >= 3) begin
        if (is_status(expected_words[index], EVENT_DETECT)) mask = 32'hFF00_0000;
        else if (is_status(expected_words[index], EVENT_ESTIMATE)) mask = 32'hFF80_FFFF;
        else if (expected_words[index][31:28] == TAG_TIME_LOW || expected_words[index][31:28] == TAG_TIME_HIGH)
          mask = 32'hF000_0000;
      end
      expected_masks[index] = mask;
      detect_of[index] = last_detect;
    end

    // every case is generated with six fingers, which a case without a packet cannot show
    if (expected_fingers == 15'd0) expected_fingers = 15'd6;
    $display("case %s: %0d command words, %0d expected receive words", test, command_count, expected_count);
  endtask

  // watchdog

  initial begin
    deadline = 1.0e6;
    forever begin
      #1000.0;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %0d of %0d expected words, %0d register and %0d estimate words outstanding",
                       expected_pointer, expected_count, register_reads.size(), estimate_reads.size()));
        finish_run();
      end
    end
  end

  // run

  initial begin : main
    longint length;
    $timeformat(-9, 3, " ns", 14);

    errors = 0;
    finished = 1'b0;
    first_error = "";
    monitor_on = 1'b0;
    trace = $test$plusargs("trace");
    adc_narrow = 1'b0;
    adc_counting = 1'b0;
    adc_source = 1'b0;
    sample_edges = 0;
    captured = -1;
    adc_data = 64'd0;
    cmd_data = 16'd0;
    cmd_valid = 1'b0;
    rx_ready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    expected_pointer = 0;
    receiver_closed = 1'b0;
    sweep_mode = 1'b0;
    abort_budget = 0;
    drops_allowed = 1'b0;
    stalls_on = 1'b1;
    rx_hold = 1'b0;
    stall_cycles = 0;
    hold_first = -1;
    hold_request = 1'b0;
    packet_dropped = 0;
    packet_gaps = 0;
    total_dropped = 0;
    pass2_detect = -1;
    pass2_after = 0;
    held_count = 0;
    last_accept = 0.0;
    command_queue.delete();
    queue_offering = 1'b0;
    queue_taken = 0;
    shift_known = 1'b0;
    shift_groups = 0;
    time_low_actual = 28'd0;
    time_low_expected = 28'd0;
    symbol_count = 0;
    first_symbol = 0.0;
    last_symbol = 0.0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = 32'd0;
    previous_sys_n = 1'b0;
    offer_time = 0.0;
    mac_ready = 1'b0;
    sys_fall_time = -1.0;
    smp_low_edges = 0;
    release_edges = 1000;
    phase_narrow = 1'b0;
    pattern_done = 1'b1;
    words_taken = 0;
    register_due = 1'b0;
    read_open = 1'b0;
    open_address = 8'd0;
    open_mode = CHECK_FORMAT;
    open_number = 16'd0;
    open_edge = 0;
    open_lane3_edge = -1;
    estimate_count = 16'd0;
    reads_made_again = 0;
    reads_kept = 0;

    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    case (test)
      "workload", "narrow", "commands", "estimate", "saturate", "backpressure", "reset_smp", "reset_sys",
      "reset_min", "back_to_back", "stop_last_symbol", "reset_phase_smp", "reset_phase_sys": ;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
    seed = 1;
    for (int position = 0; position < test.len(); position++) seed = seed * 31 + int'(test[position]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // the phase sweeps need no case files and keep the adc input at zero
    phase_test = test == "reset_phase_smp" || test == "reset_phase_sys";
    if (phase_test) begin
      command_count = 0;
      expected_count = 0;
      last_estimate[0] = -1;
      last_estimate[1] = -1;
      expected_fingers = 15'd6;
    end else load_case();
    reset_registers();
    drops_allowed = test == "backpressure";
    stalls_on = test != "backpressure";
    receiver_closed = test == "narrow" || test == "reset_smp" || phase_test;
    adc_source = !receiver_closed;

    length = 0;
    for (int line = 0; line < command_count; line++)
      if (longint'(command_lines[line][63:16]) > length) length = longint'(command_lines[line][63:16]);
    if (!phase_test)
      for (int line = 0; line < ADC_LINES; line++)
        if (adc_words[line] != 64'd0 && longint'(line) > length) length = longint'(line);
    deadline = 200000.0 + 1.2 * FS2_PERIOD * real'(length);
    if (test == "reset_min") deadline += 1.5e6;
    if (phase_test) deadline = 1.5e6;

    power_on();
    if (phase_test) begin
      phase_sweep(test == "reset_phase_smp" ? RESET_SAMPLE : RESET_SYSTEM);
      finish_run();
    end
    case (test)
      "narrow":    narrow_prologue();
      "reset_smp": reset_smp_prologue();
      default: ;
    endcase

    // join_none and a flag: the simulator's split code loses the sync object of a plain join
    steps_done = 1'b0;
    fork
      begin
        case_steps();
        steps_done = 1'b1;
      end
    join_none
    run_case_commands();
    wait (steps_done);

    while (expected_pointer < expected_count || register_reads.size() != 0 || estimate_reads.size() != 0)
      @(posedge clk_sys);
    repeat (400) @(posedge clk_sys);

    if (test == "reset_min") reset_sweep();

    if (test == "backpressure" && total_dropped == 0) fail("no receive word was dropped under the held rx_ready");
    if (test == "back_to_back" && !shift_known) fail("the masked packet after the rate switch was not received");
    if (test == "workload") begin
      if (symbol_count < 2) fail("fewer than two soft symbols were received");
      else $display("FIGURE symbol_cycles %0.2f",
                    (last_symbol - first_symbol) / real'(symbol_count - 1) / FS_PERIOD);
    end
    finish_run();
  end

endmodule
