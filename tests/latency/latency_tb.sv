module latency_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime SYS_PERIOD = 26.042;
  localparam realtime SYS_PHASE = 3.1;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 300.0;
  localparam int EDGE_LIMIT = 8;
  localparam int START_EDGES = 1500;
  localparam int WRITE_EDGES = 200;
  localparam int FLUSH_EDGES = 130;

  // the pulse lands in the second symbol of the first block, whose sums add the value read back
  localparam int SETTLE_EDGES = 200;

  // one positive sample in every phase, small enough that dc removal leaves its mean at 0
  localparam logic [63:0] PULSE = 64'h0305_0305_0305_0305;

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
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // clocks, clk_fs2 rising with every other clk_fs edge as from one generator
  initial begin
    clk_fs = 1'b0;
    clk_fs2 = 1'b0;
    forever begin
      #(FS_PERIOD / 2) clk_fs = 1'b1;
      clk_fs2 = !clk_fs2;
      #(FS_PERIOD / 2) clk_fs = 1'b0;
    end
  end

  initial begin
    clk_sys = 1'b0;
    #(SYS_PHASE);
    forever begin
      #(SYS_PERIOD / 2) clk_sys = 1'b1;
      #(SYS_PERIOD / 2) clk_sys = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = !clk_scan;
  end

  // edges of the sample clock behind the rate mux
  wire sample_clock = dut.sample_clock;
  int  edge_count = 0;

  always @(posedge sample_clock) edge_count <= edge_count + 1;

  // accumulator write port of each slice
  wire [3:0] write_clock = {dut.u_slice3.u_accumulator.u_memory.u_macro.A_CLK,
                            dut.u_slice2.u_accumulator.u_memory.u_macro.A_CLK,
                            dut.u_slice1.u_accumulator.u_memory.u_macro.A_CLK,
                            dut.u_slice0.u_accumulator.u_memory.u_macro.A_CLK};
  wire [3:0] write_select = {dut.u_slice3.u_accumulator.u_memory.u_macro.A_MEN,
                             dut.u_slice2.u_accumulator.u_memory.u_macro.A_MEN,
                             dut.u_slice1.u_accumulator.u_memory.u_macro.A_MEN,
                             dut.u_slice0.u_accumulator.u_memory.u_macro.A_MEN};
  wire [3:0] write_enable = {dut.u_slice3.u_accumulator.u_memory.u_macro.A_WEN,
                             dut.u_slice2.u_accumulator.u_memory.u_macro.A_WEN,
                             dut.u_slice1.u_accumulator.u_memory.u_macro.A_WEN,
                             dut.u_slice0.u_accumulator.u_memory.u_macro.A_WEN};
  wire [31:0] write_data [4];
  wire [7:0]  write_address [4];

  assign write_data[0] = dut.u_slice0.u_accumulator.u_memory.u_macro.A_DIN;
  assign write_data[1] = dut.u_slice1.u_accumulator.u_memory.u_macro.A_DIN;
  assign write_data[2] = dut.u_slice2.u_accumulator.u_memory.u_macro.A_DIN;
  assign write_data[3] = dut.u_slice3.u_accumulator.u_memory.u_macro.A_DIN;
  assign write_address[0] = dut.u_slice0.u_accumulator.u_memory.u_macro.A_ADDR;
  assign write_address[1] = dut.u_slice1.u_accumulator.u_memory.u_macro.A_ADDR;
  assign write_address[2] = dut.u_slice2.u_accumulator.u_memory.u_macro.A_ADDR;
  assign write_address[3] = dut.u_slice3.u_accumulator.u_memory.u_macro.A_ADDR;

  // state of one measurement
  bit        measuring = 1'b0;
  bit        injected = 1'b0;
  int        capture_edge = 0;
  bit  [3:0] write_seen;
  bit  [3:0] found;
  int        found_edge [4];
  logic [7:0]  found_address [4];
  logic [31:0] found_data [4];
  int        early_writes [4];

  // the edge index read at a rising edge is that edge's own, because the count moves after it
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_watch
      always @(posedge write_clock[s]) begin
        if (measuring && write_select[s] === 1'b1 && write_enable[s] === 1'b1) begin
          write_seen[s] = 1'b1;
          if (write_data[s] !== 32'd0) begin
            if (!injected || edge_count <= capture_edge) begin
              early_writes[s]++;
              if (early_writes[s] <= 4)
                $display("%0.3f ns: slice %0d writes %h at %h before the pulse can reach it", $realtime, s,
                         write_data[s], write_address[s]);
            end else if (!found[s]) begin
              found[s] = 1'b1;
              found_edge[s] = edge_count;
              found_address[s] = write_address[s];
              found_data[s] = write_data[s];
            end
          end
        end
      end
    end
  endgenerate

  // word index 0 is captured at the third rising edge after rst_smp_n rises, and every later edge captures one word
  int index_zero_edge = -1;

  initial begin
    @(posedge rst_smp_n);
    repeat (3) @(posedge sample_clock);
    index_zero_edge = edge_count;
  end

  // command stream
  task automatic send(input logic [15:0] word);
    @(negedge clk_sys);
    cmd_data = word;
    cmd_valid = 1'b1;
    do @(posedge clk_sys); while (cmd_ready !== 1'b1);
    @(negedge clk_sys);
    cmd_valid = 1'b0;
    cmd_data = 16'h0000;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [14:0] value);
    send({8'h90, address});
    send({1'b0, value});
  endtask

  // results
  int errors = 0;
  int counts [2][4];
  string rate_names [2] = '{"full", "narrow"};

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  // zero words, then the pulse once every slice writes, then zero words until every slice has written its sum
  task automatic measure(input int rate, input realtime period);
    realtime previous_edge;
    realtime capture_time;
    int pulse_index;
    int group;

    write_seen = 4'd0;
    found = 4'd0;
    early_writes = '{0, 0, 0, 0};
    injected = 1'b0;
    measuring = 1'b1;

    for (int edge_index = 0; edge_index < START_EDGES && write_seen != 4'hf; edge_index++)
      @(posedge sample_clock);
    if (write_seen != 4'hf) begin
      fail($sformatf("%s rate: slices %b never wrote the accumulator", rate_names[rate], ~write_seen));
      measuring = 1'b0;
      return;
    end
    repeat (SETTLE_EDGES) @(posedge sample_clock);

    previous_edge = $realtime;
    #1;
    capture_edge = edge_count;
    injected = 1'b1;
    adc_data = PULSE;
    @(posedge sample_clock);
    capture_time = $realtime;
    #1;
    adc_data = 64'd0;

    // a rate that did not switch would measure the other rate twice
    if (capture_time - previous_edge < period - 0.01 || capture_time - previous_edge > period + 0.01)
      fail($sformatf("%s rate: sample clock period %0.3f ns, %0.3f ns expected", rate_names[rate],
                     capture_time - previous_edge, period));
    $display("%s rate: pulse captured at edge %0d, %0.3f ns, sample clock period %0.3f ns", rate_names[rate],
             capture_edge, capture_time, capture_time - previous_edge);

    for (int edge_index = 0; edge_index < WRITE_EDGES && found != 4'hf; edge_index++)
      @(posedge sample_clock);
    measuring = 1'b0;

    pulse_index = capture_edge - index_zero_edge;
    group = ((pulse_index - 120) % 124 + 124) % 124;

    for (int slice = 0; slice < 4; slice++) begin
      if (early_writes[slice] != 0)
        fail($sformatf("%s rate: slice %0d made %0d nonzero writes from zero words", rate_names[rate], slice,
                       early_writes[slice]));
      if (!found[slice]) begin
        counts[rate][slice] = -1;
        fail($sformatf("%s rate: slice %0d wrote no sum of the pulse within %0d edges", rate_names[rate], slice,
                       WRITE_EDGES));
        continue;
      end
      counts[rate][slice] = found_edge[slice] - capture_edge;
      $display("%s rate, slice %0d: %0d edges, word %0d, lag group %0d, sum %h at %h", rate_names[rate], slice,
               counts[rate][slice], pulse_index, found_address[slice][6:0], found_data[slice],
               found_address[slice]);
      if (found_address[slice][6:0] != group[6:0])
        fail($sformatf("%s rate: slice %0d wrote lag group %0d, the pulse belongs to group %0d", rate_names[rate],
                       slice, found_address[slice][6:0], group));
    end
  endtask

  initial begin
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    adc_data = 64'd0;
    cmd_data = 16'h0000;
    cmd_valid = 1'b0;
    rx_ready = 1'b1;
    counts = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};

    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    repeat (4) @(posedge clk_sys);

    // full rate: the longest block and no shift, then RX_EN with dc removal left on
    write_register(8'h05, 15'd64);
    write_register(8'h06, 15'd0);
    write_register(8'h01, 15'h0005);
    measure(0, FS_PERIOD);

    // narrow rate: RX_EN cleared, RATE written, RX_EN set again, once the pulse has left the delay line
    repeat (FLUSH_EDGES) @(posedge sample_clock);
    write_register(8'h01, 15'h0004);
    write_register(8'h01, 15'h0006);
    write_register(8'h01, 15'h0007);
    measure(1, 2 * FS_PERIOD);

    for (int rate = 0; rate < 2; rate++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (counts[rate][slice] < 0) continue;
        if (counts[rate][slice] > EDGE_LIMIT)
          fail($sformatf("%s rate, slice %0d: %0d edges, more than %0d", rate_names[rate], slice,
                         counts[rate][slice], EDGE_LIMIT));
        if (counts[rate][slice] != counts[0][0])
          fail($sformatf("%s rate, slice %0d: %0d edges, full rate slice 0 took %0d", rate_names[rate], slice,
                         counts[rate][slice], counts[0][0]));
      end
    end

    if (errors == 0) begin
      $display("LATENCY PASS: %0d edges from capture to accumulator write in every slice at both rates, limit %0d",
               counts[0][0], EDGE_LIMIT);
    end else begin
      $error("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100us);
    $error("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
