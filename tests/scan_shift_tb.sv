`timescale 1ns/1ps

// Scan shift through every chain of a netlist of mmse_solver.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;      // 100 MHz shift on both clock ports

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
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      axi_clk = ~axi_clk;
    end
  end

  // SHIFT
  // Inputs change at the falling edge and scan_out is sampled just before the rising edge.
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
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
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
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
