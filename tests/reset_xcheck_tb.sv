`timescale 1ns/1ps

// Four-state check that no control output of mmse_solver is unknown after reset.
module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 256;

  // DESIGN UNDER TEST
  `include "mmse_solver_ports.svh"

  // CLOCKS
  initial drive_clocks(CORE_PERIOD_NS, 0);

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"ch_ready", "comb_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                             "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]",
                             "s_axi_rresp[1]"};
  logic [OUTPUTS-1:0] control;
  assign control = {s_axi_rresp, s_axi_bresp, s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                    s_axi_awready, comb_valid, ch_ready};

  // RESET AND IDLE INPUTS
  // Both resets are asserted from time 0 at the lengths that the specification gives as minimum, with every other
  // input held at a known idle level. Flops and memories start unknown.
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    hold_inputs_idle(1'b0, 1'b1, 1'b0);
    comb_rd = 1'b0;
    comb_addr = '0;
    sym_strobe = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(0.2 * CORE_PERIOD_NS) core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(0.2 * CORE_PERIOD_NS) axi_rst_n = 1'b1;
      end
    join

    // CHECK AFTER RELEASE
    // Outputs are sampled late in each core cycle, from the cycle in which both resets are released.
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      #(0.6 * CORE_PERIOD_NS);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = cycle;
        end
      end
      @(posedge core_clk);
      #(0.2 * CORE_PERIOD_NS);
    end
    judge();
    $finish;
  end

  // VERDICT
  task automatic judge();
    int misses;
    misses = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] > 0) begin
        misses++;
        $display("MISS %s unknown in %0d of %0d cycles after release, first in cycle %0d", names[i],
                 unknown_cycles[i], CHECKED_CYCLES, first_unknown[i]);
      end
    end
    if (misses == 0)
      $display("RESET XCHECK PASS %0d control outputs known in all %0d core cycles after release", OUTPUTS,
               CHECKED_CYCLES);
    else
      $display("RESET XCHECK FAIL %0d of %0d control outputs unknown after release", misses, OUTPUTS);
  endtask

endmodule
