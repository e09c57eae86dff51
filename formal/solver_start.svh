// The block under proof on one clock, from a core reset.
  // DESIGN
  // Both clocks come from one, so the staged core reset may change in any cycle. The block's own pairing of
  // axi_clk and core_clk edges is one case of that.
  mmse_solver dut (
    .core_clk      (clock),
    .axi_clk       (clock),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .ch_valid      (ch_valid),
    .ch_ready      (),
    .ch_first      (ch_first),
    .ch_last       (ch_last),
    .ch_data       (ch_data),
    .sigma2        (sigma2),
    .comb_rd       (comb_rd),
    .comb_addr     (comb_addr),
    .comb_data     (),
    .comb_valid    (),
    .sym_strobe    (sym_strobe),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // RESET AT THE START
  // The trace opens with core_rst_n low, which reaches the units as core_reset two cycles later. The checks start
  // in the cycle after that reset cycle.
  logic [1:0] elapsed = 2'd0;
  logic       checking;

  always_ff @(posedge clock) begin
    if (elapsed != 2'd3) begin
      elapsed <= elapsed + 2'd1;
    end
  end

  assign checking = elapsed == 2'd3;

  always_comb begin
    if (elapsed == 2'd0) begin
      assume (!core_rst_n);
    end
  end
