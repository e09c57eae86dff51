`timescale 1ns/1ps

// Idle run of mmse_solver for power: both resets, then clocks alone.
module idle_power_tb;

  localparam int CORE_RESET_CYCLES = 8;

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
  // Same clocking as the main testbench: axi_clk rises with every other core_clk rising edge.
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) axi_clk = ~axi_clk;
    end
  end

  // IDLE
  // No channel beat, no combiner read, no strobe and no AXI transfer.
  int idle_cycles;

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 20000;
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
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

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
