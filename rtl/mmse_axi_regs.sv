// AXI4-Lite slave with the control and status registers.
module mmse_axi_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        run,
  input  logic        rst,
  input  logic        core_reset,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        weights_valid,
  input  logic        active_half,
  input  logic        shadow_ready,
  input  logic        solve_active,
  input  logic        in_frame,
  input  logic [31:0] solves,
  input  logic [31:0] frame_errors,
  input  logic [31:0] superseded,
  input  logic [31:0] swaps,
  input  logic [31:0] stalls,
  input  logic [31:0] solve_cycles,
  input  logic [15:0] sigma2_latest,
  output logic [15:0] strobe_wait,
  output logic [4:0]  counter_clear,

  output logic        active
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int PERIOD = (160 + LANES - 1) / LANES;

  // REGISTER INDEX
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONFIG = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] SOLVES = 10'h004;
  localparam logic [9:0] FRAME_ERRORS = 10'h005;
  localparam logic [9:0] SUPERSEDED = 10'h006;
  localparam logic [9:0] SWAPS = 10'h007;
  localparam logic [9:0] STALLS = 10'h008;
  localparam logic [9:0] SOLVE_CYCLES = 10'h009;
  localparam logic [9:0] SIGMA2 = 10'h00A;
  localparam logic [9:0] SCRATCH = 10'h00B;
  localparam logic [9:0] COUNTER_CLEAR = 10'h00C;
  localparam logic [9:0] STROBE_WAIT = 10'h00D;

  // READY GATING
  // Either reset, as registered in the AXI domain, takes the ready outputs low in the same cycle.
  logic in_reset;
  logic awready_registered;
  logic wready_registered;
  logic arready_registered;

  assign in_reset = rst | core_reset;
  assign s_axi_awready = awready_registered & ~in_reset;
  assign s_axi_wready = wready_registered & ~in_reset;
  assign s_axi_arready = arready_registered & ~in_reset;

  // WRITE CHANNELS
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_index;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        address_next;
  logic        data_next;
  logic        response_next;
  logic        write_fire;

  assign write_fire = address_held & data_held;
  assign address_next = (address_held & ~write_fire) | (s_axi_awvalid & s_axi_awready);
  assign data_next = (data_held & ~write_fire) | (s_axi_wvalid & s_axi_wready);
  assign response_next = write_fire | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        s_axi_bvalid <= 1'b0;
        awready_registered <= 1'b1;
        wready_registered <= 1'b1;
      end else begin
        address_held <= address_next;
        data_held <= data_next;
        s_axi_bvalid <= response_next;
        awready_registered <= ~address_next & ~response_next;
        wready_registered <= ~data_next & ~response_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & s_axi_awvalid & s_axi_awready) begin
      write_index <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (run & s_axi_wvalid & s_axi_wready) begin
      write_value <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // REGISTER WRITE
  logic write_mapped;

  always_comb begin
    case (write_index)
      ID, CONFIG, STATUS, SOLVES, FRAME_ERRORS, SUPERSEDED, SWAPS, STALLS, SOLVE_CYCLES, SIGMA2,
      SCRATCH, COUNTER_CLEAR, STROBE_WAIT: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        s_axi_bresp <= OKAY;
      end else if (write_fire) begin
        s_axi_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        scratch <= 32'd0;
        strobe_wait <= 16'd1024;
      end else if (write_fire) begin
        for (int b = 0; b < 4; b++) begin
          if ((write_index == SCRATCH) & write_strobe[b]) begin
            scratch[8*b +: 8] <= write_value[8*b +: 8];
          end
        end
        for (int b = 0; b < 2; b++) begin
          if ((write_index == STROBE_WAIT) & write_strobe[b]) begin
            strobe_wait[8*b +: 8] <= write_value[8*b +: 8];
          end
        end
      end
    end
  end

  // The clear is a one-cycle pulse here, so the core domain sees it for two of its cycles.
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        counter_clear <= 5'd0;
      end else if (write_fire & (write_index == COUNTER_CLEAR) & write_strobe[0]) begin
        counter_clear <= write_value[4:0];
      end else begin
        counter_clear <= 5'd0;
      end
    end
  end

  // READ CHANNEL
  logic       read_held;
  logic [9:0] read_index;
  logic       read_next;
  logic       read_response_next;

  assign read_next = s_axi_arvalid & s_axi_arready;
  assign read_response_next = read_held | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        read_held <= 1'b0;
        s_axi_rvalid <= 1'b0;
        arready_registered <= 1'b1;
      end else begin
        read_held <= read_next;
        s_axi_rvalid <= read_response_next;
        arready_registered <= ~read_next & ~read_response_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & read_next) begin
      read_index <= s_axi_araddr[11:2];
    end
  end

  // REGISTER READ
  // Core-domain values are sampled directly, since both clocks come from one source.
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (read_index)
      ID: read_value = 32'h4D4D_5345;
      CONFIG: read_value = {7'd0, 9'd352, 8'(PERIOD), 4'd0, 4'(LANES)};
      STATUS: read_value = {27'd0, in_frame, solve_active, shadow_ready, active_half, weights_valid};
      SOLVES: read_value = solves;
      FRAME_ERRORS: read_value = frame_errors;
      SUPERSEDED: read_value = superseded;
      SWAPS: read_value = swaps;
      STALLS: read_value = stalls;
      SOLVE_CYCLES: read_value = solve_cycles;
      SIGMA2: read_value = {16'd0, sigma2_latest};
      SCRATCH: read_value = scratch;
      COUNTER_CLEAR: read_value = 32'd0;
      STROBE_WAIT: read_value = {16'd0, strobe_wait};
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (run & read_held) begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        s_axi_rresp <= OKAY;
      end else if (read_held) begin
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  assign active = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | address_held | data_held | s_axi_bvalid
                | read_held | s_axi_rvalid | (|counter_clear);

endmodule
