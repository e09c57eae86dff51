`timescale 1ns/1ps

// Four-state check that no control output of mmse_solver is unknown after reset.
module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 256;

  // PORTS
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic ch_valid;
  logic ch_ready;
  logic ch_first;
  logic ch_last;
  logic [127:0] ch_data;
  logic [15:0] sigma2;
  logic comb_rd;
  logic [7:0] comb_addr;
  logic [1023:0] comb_data;
  logic comb_valid;
  logic sym_strobe;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mmse_solver dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_data(ch_data),
    .sigma2(sigma2),
    .comb_rd(comb_rd),
    .comb_addr(comb_addr),
    .comb_data(comb_data),
    .comb_valid(comb_valid),
    .sym_strobe(sym_strobe),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // axi_clk rises with every other core_clk rising edge.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      if (core_clk) axi_clk = ~axi_clk;
    end
  end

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
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ch_valid = 1'b0;
    ch_first = 1'b0;
    ch_last = 1'b0;
    ch_data = '0;
    sigma2 = '0;
    comb_rd = 1'b0;
    comb_addr = '0;
    sym_strobe = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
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
