// MMSE combiner weight solver: reset staging, unit activity terms and unit instances.
module mmse_solver #(
  parameter int LANES = 3
) (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,

  input  logic          ch_valid,
  output logic          ch_ready,
  input  logic          ch_first,
  input  logic          ch_last,
  input  logic [127:0]  ch_data,

  input  logic [15:0]   sigma2,

  input  logic          comb_rd,
  input  logic [7:0]    comb_addr,
  output logic [1023:0] comb_data,
  output logic          comb_valid,

  input  logic          sym_strobe,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // RESET STAGING
  // The core reset passes an axi_clk flop first, so it changes only on edges that both clocks share.
  logic core_reset_axi;                   // core reset as seen by the AXI domain
  logic core_reset;
  logic axi_reset;

  always_ff @(posedge axi_clk) begin
    core_reset_axi <= ~core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_reset <= ~axi_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_axi;
  end

  // UNIT SIGNALS
  logic [LANES-1:0]     start;
  logic [8:0]           start_tone;
  logic [15:0]          start_sigma2;
  logic [LANES-1:0]     h_load;
  logic [511:0]         h_data;
  logic [LANES-1:0]     rsq_req;
  logic [LANES*18-1:0]  rsq_operand;
  logic [LANES-1:0]     rsq_grant;
  logic [LANES-1:0]     rsq_valid;
  logic [17:0]          rsq_mantissa;
  logic [4:0]           rsq_exponent;
  logic [LANES-1:0]     w_req;
  logic [LANES-1:0]     w_req_next;
  logic [LANES*9-1:0]   w_tone;
  logic [LANES*512-1:0] w_data;
  logic [LANES-1:0]     w_grant;
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     write_allowed;
  logic [LANES-1:0]     write_discard;

  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic [15:0]          beat_sigma2;
  logic                 beat_keep;
  logic [8:0]           beat_tone;
  logic [1:0]           beat_column;
  logic                 beat_entry;
  logic                 flush;
  logic                 clear_all;
  logic                 clear_below;
  logic [8:0]           dispatch_tone;
  logic                 dispatch_full;

  logic                 active_half;
  logic                 weights_valid;
  logic                 shadow_ready;
  logic                 solve_active;
  logic                 in_frame;
  logic [31:0]          solves;
  logic [31:0]          frame_errors;
  logic [31:0]          superseded;
  logic [31:0]          swaps;
  logic [31:0]          stalls;
  logic [31:0]          solve_cycles;
  logic [15:0]          sigma2_latest;
  logic [15:0]          strobe_wait;
  logic [4:0]           counter_clear;

  logic                 port_active;
  logic                 read_active;
  logic                 sequencer_active;
  logic                 axi_active;

  // UNIT ACTIVITY
  // Each term is the outermost enable of every register of its unit, so synthesis folds it into the unit's bank
  // gates. The domain's registered reset is part of each term, so a synchronous reset acts whatever the unit does.
  logic [LANES-1:0] lane_run;
  logic             rsqrt_run;
  logic             port_run;
  logic             read_run;
  logic             sequencer_run;
  logic             axi_run;

  assign lane_run = lane_busy | start | {LANES{core_reset}};
  assign rsqrt_run = (|lane_busy) | core_reset;
  assign port_run = ch_valid | port_active | (|start) | core_reset;
  assign read_run = comb_rd | read_active | core_reset;
  assign sequencer_run = sequencer_active | beat_valid | sym_strobe | (|counter_clear) | core_reset;
  assign axi_run = axi_active | axi_reset;

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : lane
    mmse_lane solver (
      .clk          (core_clk),
      .run          (lane_run[i]),
      .rst          (core_reset),
      .start        (start[i]),
      .start_tone   (start_tone),
      .start_sigma2 (start_sigma2),
      .h_load       (h_load[i]),
      .h_data       (h_data),
      .rsq_req      (rsq_req[i]),
      .rsq_operand  (rsq_operand[18*i +: 18]),
      .rsq_grant    (rsq_grant[i]),
      .rsq_valid    (rsq_valid[i]),
      .rsq_mantissa (rsq_mantissa),
      .rsq_exponent (rsq_exponent),
      .w_req        (w_req[i]),
      .w_req_next   (w_req_next[i]),
      .w_tone       (w_tone[9*i +: 9]),
      .w_data       (w_data[512*i +: 512]),
      .w_grant      (w_grant[i]),
      .busy         (lane_busy[i])
    );
  end

  mmse_rsqrt #(
    .LANES (LANES)
  ) rsqrt (
    .clk      (core_clk),
    .run      (rsqrt_run),
    .rst      (core_reset),
    .req      (rsq_req),
    .operand  (rsq_operand),
    .grant    (rsq_grant),
    .valid    (rsq_valid),
    .mantissa (rsq_mantissa),
    .exponent (rsq_exponent)
  );

  // STORES
  mmse_channel_store #(
    .LANES (LANES)
  ) channel_store (
    .clk           (core_clk),
    .run           (port_run),
    .rst           (core_reset),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_first      (ch_first),
    .ch_last       (ch_last),
    .ch_data       (ch_data),
    .sigma2        (sigma2),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_sigma2   (beat_sigma2),
    .beat_keep     (beat_keep),
    .beat_tone     (beat_tone),
    .beat_column   (beat_column),
    .beat_entry    (beat_entry),
    .flush         (flush),
    .clear_all     (clear_all),
    .clear_below   (clear_below),
    .dispatch_tone (dispatch_tone),
    .dispatch_full (dispatch_full),
    .read_lanes    (start),
    .read_tone     (start_tone),
    .h_load        (h_load),
    .h_data        (h_data),
    .active        (port_active)
  );

  mmse_weight_store #(
    .LANES (LANES)
  ) weight_store (
    .clk           (core_clk),
    .run           (read_run),
    .rst           (core_reset),
    .w_req         (w_req),
    .w_req_next    (w_req_next),
    .w_tone        (w_tone),
    .w_data        (w_data),
    .w_grant       (w_grant),
    .write_allowed (write_allowed),
    .write_discard (write_discard),
    .active_half   (active_half),
    .weights_valid (weights_valid),
    .comb_rd       (comb_rd),
    .comb_addr     (comb_addr),
    .comb_data     (comb_data),
    .comb_valid    (comb_valid),
    .read_active   (read_active)
  );

  // SEQUENCER
  mmse_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk           (core_clk),
    .run           (sequencer_run),
    .rst           (core_reset),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_sigma2   (beat_sigma2),
    .beat_keep     (beat_keep),
    .beat_tone     (beat_tone),
    .beat_column   (beat_column),
    .beat_entry    (beat_entry),
    .flush         (flush),
    .clear_all     (clear_all),
    .clear_below   (clear_below),
    .dispatch_tone (dispatch_tone),
    .dispatch_full (dispatch_full),
    .start         (start),
    .start_tone    (start_tone),
    .start_sigma2  (start_sigma2),
    .lane_busy     (lane_busy),
    .rsq_req       (rsq_req),
    .rsq_grant     (rsq_grant),
    .w_req         (w_req),
    .w_grant       (w_grant),
    .write_allowed (write_allowed),
    .write_discard (write_discard),
    .sym_strobe    (sym_strobe),
    .active_half   (active_half),
    .weights_valid (weights_valid),
    .strobe_wait   (strobe_wait),
    .counter_clear (counter_clear),
    .shadow_ready  (shadow_ready),
    .solve_active  (solve_active),
    .in_frame      (in_frame),
    .solves        (solves),
    .frame_errors  (frame_errors),
    .superseded    (superseded),
    .swaps         (swaps),
    .stalls        (stalls),
    .solve_cycles  (solve_cycles),
    .sigma2_latest (sigma2_latest),
    .active        (sequencer_active)
  );

  // REGISTERS
  mmse_axi_regs #(
    .LANES (LANES)
  ) axi_regs (
    .clk           (axi_clk),
    .run           (axi_run),
    .rst           (axi_reset),
    .core_reset    (core_reset_axi),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .weights_valid (weights_valid),
    .active_half   (active_half),
    .shadow_ready  (shadow_ready),
    .solve_active  (solve_active),
    .in_frame      (in_frame),
    .solves        (solves),
    .frame_errors  (frame_errors),
    .superseded    (superseded),
    .swaps         (swaps),
    .stalls        (stalls),
    .solve_cycles  (solve_cycles),
    .sigma2_latest (sigma2_latest),
    .strobe_wait   (strobe_wait),
    .counter_clear (counter_clear),
    .active        (axi_active)
  );

  // SCAN
  // Chains are stitched and the gates' test enables joined to scan_en after synthesis, so the RTL leaves scan_en
  // and scan_in open and holds scan_out low.
  assign scan_out = 16'd0;

endmodule
