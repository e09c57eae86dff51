// Activity of the shared rsqrt unit held high while an item is in its pipeline.
module rsqrt_run_held (
  input logic          clock,
  input logic          core_rst_n,
  input logic          axi_rst_n,
  input logic          ch_valid,
  input logic          ch_first,
  input logic          ch_last,
  input logic [127:0]  ch_data,
  input logic [15:0]   sigma2,
  input logic          comb_rd,
  input logic [7:0]    comb_addr,
  input logic          sym_strobe,
  input logic [11:0]   s_axi_awaddr,
  input logic          s_axi_awvalid,
  input logic [31:0]   s_axi_wdata,
  input logic [3:0]    s_axi_wstrb,
  input logic          s_axi_wvalid,
  input logic          s_axi_bready,
  input logic [11:0]   s_axi_araddr,
  input logic          s_axi_arvalid,
  input logic          s_axi_rready,
  input logic          scan_en,
  input logic [15:0]   scan_in
);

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

  // PROPERTY
  logic item_in_pipeline;

  assign item_in_pipeline = |{dut.rsqrt.stage_lanes[0], dut.rsqrt.stage_lanes[1], dut.rsqrt.stage_lanes[2],
                              dut.rsqrt.stage_lanes[3], dut.rsqrt.stage_lanes[4], dut.rsqrt.stage_lanes[5]};

  always_comb begin
    if (checking) begin
      run_with_item: assert (!item_in_pipeline || dut.rsqrt.run);
    end
  end

endmodule
