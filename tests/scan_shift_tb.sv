`timescale 1ns/1ps

// Scan shift through every chain of a netlist of mmse_solver.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;      // 100 MHz shift on both clock ports

  // DESIGN UNDER TEST
  `include "mmse_solver_ports.svh"

  // CHAIN LENGTHS
  // Each chain's length comes from the flow's chain report as +length_N. Every SDFH stores its scan input inverted,
  // so a chain of odd length returns the pattern inverted.
  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    int given;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), given)) begin
        $display("SCAN SHIFT FAIL no length given for chain %0d", i);
        $finish;
      end
      length[i] = given;
      if (given > longest) longest = given;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL chains of %0d flops exceed this bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  end

  // CLOCKS
  initial drive_clocks(PERIOD_NS, 1);

  // SHIFT
  // Inputs change at the falling edge and scan_out is sampled just before the rising edge.
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    hold_inputs_idle(1'b1, 1'b0, 1'b1);
    comb_rd = 1'b0;
    comb_addr = '0;
    sym_strobe = 1'b0;
    #1;

    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i][t] = $urandom % 2;
        scan_in[i] = pattern[i][t];
      end
      #(PERIOD_NS / 2.0 - 0.1);
      for (int i = 0; i < CHAINS; i++) observed[i][t] = scan_out[i];
    end
    judge();
    $finish;
  end

  // VERDICT
  // A chain of length d shows in cycle t the bit shifted in at cycle t - d. The expected length is tried first, then
  // every other length, so that a wrong one can be named.
  function automatic bit shifted_by(input int chain, input int delay);
    logic expected;
    for (int t = delay; t < cycles; t++) begin
      expected = pattern[chain][t - delay] ^ delay[0];
      if (observed[chain][t] !== expected) return 0;
    end
    return 1;
  endfunction

  task automatic judge();
    int failures;
    int total;
    int found;
    failures = 0;
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      total += length[i];
      if (shifted_by(i, length[i])) begin
        $display("chain %0d: %0d flops, %0d bits shifted through", i, length[i], cycles - length[i]);
        continue;
      end
      failures++;
      found = -1;
      for (int d = 0; d <= cycles - 64 && found < 0; d++) begin
        if (shifted_by(i, d)) found = d;
      end
      if (found >= 0)
        $display("chain %0d: MISS %0d flops between scan_in and scan_out, expected %0d", i, found, length[i]);
      else
        $display("chain %0d: MISS the pattern does not come out of scan_out at any length", i);
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d flops, every chain shifted at its length", CHAINS, total);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
