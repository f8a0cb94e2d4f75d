module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 40.0;
  localparam int ERROR_LIMIT = 20;

  // chain lengths, shift patterns and the design, traced from its netlist
  `include "scan_chains.svh"

  int errors = 0;
  int compared [CHAINS];
  int cycles = 0;

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    foreach (LENGTH[chain]) begin
      compared[chain] = 0;
      if (LENGTH[chain] + SIZE[chain] > cycles) cycles = LENGTH[chain] + SIZE[chain];
    end

    // scan_out is read and scan_in changes at the falling edge, so that the bit read after n rising
    // edges is the one shifted in exactly LENGTH edges before
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < SIZE[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== STREAM[chain][index]) begin
            errors++;
            if (errors <= ERROR_LIMIT)
              $display("chain %0d: scan_out %b after %0d shift clocks, %b shifted in %0d clocks before", chain,
                       scan_out[chain], cycle, STREAM[chain][index], LENGTH[chain]);
          end
        end
        scan_in[chain] = cycle < SIZE[chain] ? STREAM[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    foreach (LENGTH[chain]) begin
      $display("chain %0d: %0d flops, %0d of %0d bits compared", chain, LENGTH[chain], compared[chain], SIZE[chain]);
      if (compared[chain] != SIZE[chain]) errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
