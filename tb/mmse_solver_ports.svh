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

  // IDLE INPUTS
  // The combiner read and the strobe are left to each bench, as the main bench drives them from processes of their
  // own.
  task automatic hold_inputs_idle(input logic reset_n, input logic response_ready, input logic scan_enable);
    core_rst_n = reset_n;
    axi_rst_n = reset_n;
    ch_valid = 1'b0;
    ch_first = 1'b0;
    ch_last = 1'b0;
    ch_data = '0;
    sigma2 = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = response_ready;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = response_ready;
    scan_en = scan_enable;
    scan_in = '0;
  endtask

  // CLOCKS
  // axi_clk rises with every other core_clk rising edge, or with every one where both run at the scan shift rate.
  task automatic drive_clocks(input real core_period_ns, input bit same_rate);
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk || same_rate) axi_clk = ~axi_clk;
    end
  endtask
