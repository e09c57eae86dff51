`timescale 1ns/1ps

// Idle run of mmse_solver for power: both resets, then clocks alone.
module idle_power_tb;

  localparam int CORE_RESET_CYCLES = 8;

  // DESIGN UNDER TEST
  `include "mmse_solver_ports.svh"

  // CLOCKS
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    drive_clocks(period_ns, 0);
  end

  // IDLE
  // No channel beat, no combiner read, no strobe and no AXI transfer.
  int idle_cycles;

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 20000;
    hold_inputs_idle(1'b0, 1'b0, 1'b0);
    comb_rd = 1'b0;
    comb_addr = '0;
    sym_strobe = 1'b0;

    repeat (CORE_RESET_CYCLES + 1) @(posedge core_clk);
    #(0.2 * period_ns);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (idle_cycles) @(posedge core_clk);
    if (ch_ready !== 1'b1 || s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1)
      $display("IDLE FAIL the block is not ready for traffic after reset");
    else
      $display("IDLE PASS %0d idle core cycles", idle_cycles);
    $finish;
  end

endmodule
