module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime FS_PERIOD = 8.013;
  localparam realtime SYS_PERIOD = 26.042;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 210.0;
  localparam int RUN_CYCLES = 700;
  localparam int ERROR_LIMIT = 20;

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

  // clocks, clk_fs2 rising with every other clk_fs edge as from one generator
  realtime sys_phase;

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
    sys_phase = ($urandom % 1000) * SYS_PERIOD / 1000.0;
    #(sys_phase);
    forever begin
      #(SYS_PERIOD / 2) clk_sys = 1'b1;
      #(SYS_PERIOD / 2) clk_sys = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = !clk_scan;
  end

  // known inputs from the start, while every register holds X
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    cmd_valid = 1'b0;
    cmd_data = 16'h0000;
    rx_ready = 1'b1;
    adc_data = 64'd0;
  end

  always @(negedge clk_fs) begin
    adc_data <= {$urandom, $urandom};
    scan_in <= $urandom;
  end

  always @(negedge clk_sys) begin
    rx_ready <= ($urandom % 4) != 0;
  end

  // resets: both asserted at a random time, each held for the minimum or up to 600 ns more
  bit checking;
  realtime smp_release;
  realtime sys_release;

  initial begin
    checking = 1'b0;
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    smp_release = RESET_LENGTH + ($urandom % 60000) / 100.0;
    sys_release = RESET_LENGTH + ($urandom % 60000) / 100.0;
    #(50.0 + ($urandom % 1000) / 100.0);
    $display("resets asserted at %0.3f ns, rst_smp_n held %0.2f ns, rst_sys_n %0.2f ns, clk_sys phase %0.3f ns",
             $realtime, smp_release, sys_release, sys_phase);
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    fork
      #(smp_release) rst_smp_n = 1'b1;
      #(sys_release) rst_sys_n = 1'b1;
      begin
        @(posedge clk_sys);
        checking = 1'b1;
      end
    join
  end

  // control outputs known at every edge of every clock
  int errors = 0;
  int checks = 0;

  task automatic check_outputs(input string edge_name);
    if (!checking) return;
    checks++;
    if ($isunknown(cmd_ready) || $isunknown(rx_valid) || $isunknown(scan_out)
        || (rx_valid === 1'b1 && $isunknown(rx_data))) begin
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("%0.3f ns, %s: cmd_ready %b, rx_valid %b, scan_out %b, rx_data %h", $realtime, edge_name,
                 cmd_ready, rx_valid, scan_out, rx_data);
    end
  endtask

  always @(posedge clk_sys) check_outputs("clk_sys rising");
  always @(negedge clk_sys) check_outputs("clk_sys falling");
  always @(posedge clk_fs) check_outputs("clk_fs rising");
  always @(negedge clk_fs) check_outputs("clk_fs falling");
  always @(posedge clk_fs2) check_outputs("clk_fs2 rising");
  always @(negedge clk_fs2) check_outputs("clk_fs2 falling");
  always @(posedge clk_scan) check_outputs("clk_scan rising");

  // receive stream
  logic [31:0] received [$];

  always @(posedge clk_sys) begin
    if (checking && rx_valid === 1'b1 && rx_ready === 1'b1) received.push_back(rx_data);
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

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  // receive words of the traffic below, in order
  localparam logic [31:0] EXPECTED [9] = '{
    32'h5000_5231,
    32'h500F_1234,
    32'h67C0_0000, 32'h67C4_0000, 32'h67C8_0000, 32'h67CC_0000,
    32'h4700_0000,
    32'h5001_0006,
    32'h5001_0007
  };

  initial begin
    wait (rst_smp_n === 1'b1 && rst_sys_n === 1'b1);
    idle(4);

    // registers, an estimate read of a group that needs no memory, then a search that is aborted
    send(16'hA000);
    send(16'h900F);
    send(16'h1234);
    send(16'hA00F);
    send(16'hB07C);
    idle(20);
    send(16'h9001);
    send(16'h0005);
    idle(120);
    send(16'h9001);
    send(16'h0004);
    idle(40);

    // narrow rate, then a search at that rate to the end of the run
    send(16'h9001);
    send(16'h0006);
    send(16'hA001);
    idle(40);
    send(16'h9001);
    send(16'h0007);
    send(16'hA001);
    idle(RUN_CYCLES - 300);

    $display("%0d output checks at clock edges, %0d receive words", checks, received.size());
    if (received.size() != $size(EXPECTED)) begin
      errors++;
      $display("%0d receive words, %0d expected", received.size(), $size(EXPECTED));
    end
    foreach (received[index]) begin
      if (index < $size(EXPECTED) && received[index] !== EXPECTED[index]) begin
        errors++;
        $display("receive word %0d is %h, %h expected", index, received[index], EXPECTED[index]);
      end
    end
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200us);
    $error("FOUR STATE FAIL: time-out");
    $finish;
  end

endmodule
