// Double-buffered weight store with the lane write port and the combiner read pipeline.
module mmse_weight_store #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 run,                    // read pipeline activity
  input  logic                 rst,

  input  logic [LANES-1:0]     w_req,
  input  logic [LANES-1:0]     w_req_next,
  input  logic [LANES*9-1:0]   w_tone,
  input  logic [LANES*512-1:0] w_data,
  output logic [LANES-1:0]     w_grant,
  input  logic [LANES-1:0]     write_allowed,
  input  logic [LANES-1:0]     write_discard,

  input  logic                 active_half,
  input  logic                 weights_valid,

  input  logic                 comb_rd,
  input  logic [7:0]           comb_addr,
  output logic [1023:0]        comb_data,
  output logic                 comb_valid,

  output logic                 read_active
);

  // WRITE ARBITRATION
  // Fixed priority, lowest lane first. A lane requests once per tone and holds the request, so none can starve.
  logic [LANES-1:0] candidates;
  logic             granted;
  logic             granted_discard;

  assign candidates = w_req & write_allowed;
  assign w_grant = candidates & ~(candidates - LANES'(1));
  assign granted = |candidates;
  assign granted_discard = |(w_grant & write_discard);

  // WRITE REGISTER
  logic         write_valid;
  logic         write_half;
  logic [8:0]   write_tone;
  logic [511:0] write_data;
  logic [8:0]   selected_tone;
  logic [511:0] selected_data;

  always_comb begin
    selected_tone = '0;
    selected_data = '0;
    for (int i = 0; i < LANES; i++) begin
      selected_tone = selected_tone | (w_tone[9*i +: 9] & {9{w_grant[i]}});
      selected_data = selected_data | (w_data[512*i +: 512] & {512{w_grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= granted & ~granted_discard;
    end
  end

  // WRITE SLICES
  // Each W row's slice of the write register sits in the band between the north and south pairs of that row, so
  // each slice, and the tone and half, has a gate of its own. Its enable is the grant worked out again from its own
  // copy of the lanes' requests, which is registered from their next state and so equals w_req in every cycle.
  logic [4:0] write_load;

  for (genvar slice = 0; slice < 5; slice++) begin : write_slice
    logic [LANES-1:0] requests;
    logic [LANES-1:0] slice_candidates;
    logic [LANES-1:0] slice_grant;

    (* keep *) always_ff @(posedge clk) begin
      requests <= w_req_next;
    end

    assign slice_candidates = requests & write_allowed;
    assign slice_grant = slice_candidates & ~(slice_candidates - LANES'(1));
    assign write_load[slice] = (|slice_candidates) & ~(|(slice_grant & write_discard));
  end

  for (genvar row = 0; row < 4; row++) begin : write_row
    always_ff @(posedge clk) begin
      if (write_load[row]) begin
        write_data[128*row +: 128] <= selected_data[128*row +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load[4]) begin
      write_half <= ~active_half;
      write_tone <= selected_tone;
    end
  end

  // INPUT REGISTERS
  logic       read_sampled;
  logic [7:0] address_sampled;
  logic       half_sampled;
  logic       valid_sampled;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        read_sampled <= 1'b0;
      end else begin
        read_sampled <= comb_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      address_sampled <= comb_addr;
      half_sampled <= active_half;
      valid_sampled <= weights_valid;
    end
  end

  // MACROS
  // Index 8*half + 4*parity + row. Lanes write only the shadow half and the combiner reads only the half
  // sampled with its address, so a write and a read never meet on one macro.
  logic [127:0] read_data [16];
  logic         macro_read;

  assign macro_read = read_sampled & valid_sampled;

  for (genvar m = 0; m < 16; m++) begin : macro
    logic read_here;
    logic write_here;

    assign read_here = macro_read & (half_sampled == 1'(m / 8));
    assign write_here = write_valid & (write_half == 1'(m / 8)) & (write_tone[0] == 1'((m / 4) % 2));

    mmse_sram_256x128 sram (
      .clk   (clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (write_here ? write_tone[8:1] : address_sampled),
      .wdata (write_data[128*(m % 4) +: 128]),
      .rdata (read_data[m])
    );
  end

  // CAPTURE REGISTERS
  logic          valid_accessed;
  logic          half_accessed;
  logic          valid_captured;
  logic [1023:0] captured;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        valid_accessed <= 1'b0;
        valid_captured <= 1'b0;
      end else begin
        valid_accessed <= macro_read;
        valid_captured <= valid_accessed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      half_accessed <= half_sampled;
    end
  end

  // READ ACTIVITY COPIES
  // The capture banks stand in the pair channels and the output registers along the east edge, so each bank and
  // each 128-bit output slice has its own copy of the activity term and its own gate. A copy is registered from the
  // valid bits' next state, so it equals run in every cycle, and comb_rd and the reset join it directly, as in run.
  // The input and valid registers beside the comb_ pins take run itself.
  logic active_next;

  assign active_next = ~rst & (comb_rd | macro_read | valid_accessed | valid_captured);

  for (genvar pair = 0; pair < 8; pair++) begin : capture
    logic active;
    logic load;

    (* keep *) always_ff @(posedge clk) begin
      active <= active_next;
    end

    assign load = active | comb_rd | rst;

    always_ff @(posedge clk) begin
      if (load) begin
        captured[128*pair +: 128] <= half_accessed ? read_data[8 + pair] : read_data[pair];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        comb_valid <= 1'b0;
      end else begin
        comb_valid <= valid_captured;
      end
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : output_slice
    logic active;
    logic load;

    (* keep *) always_ff @(posedge clk) begin
      active <= active_next;
    end

    assign load = active | comb_rd | rst;

    always_ff @(posedge clk) begin
      if (load) begin
        comb_data[128*slice +: 128] <= captured[128*slice +: 128];
      end
    end
  end

  assign read_active = read_sampled | valid_accessed | valid_captured | comb_valid;

endmodule
