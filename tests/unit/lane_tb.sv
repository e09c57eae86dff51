// Testbench that runs the frame set through mmse_lane and mmse_rsqrt and compares W bit for bit.
module lane_tb;

  localparam int TONES = 352;
  localparam int FRAMES_MAX = 16;
  localparam int WEIGHT_REQUEST = 149;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [8:0]   start_tone = '0;
  logic [15:0]  start_sigma2 = '0;
  logic         h_load = 1'b0;
  logic [511:0] h_data = '0;
  logic         rsq_req;
  logic [17:0]  rsq_operand;
  logic         rsq_grant;
  logic         rsq_valid;
  logic [17:0]  rsq_mantissa;
  logic [4:0]   rsq_exponent;
  logic         w_req;
  logic [8:0]   w_tone;
  logic [511:0] w_data;
  logic         w_grant = 1'b0;
  logic         busy;

  // A second requester with priority on the rsqrt unit takes grants away from the lane.
  logic         other_req = 1'b0;
  logic         other_grant;
  logic         other_valid;

  always #5 clk = ~clk;

  mmse_lane lane (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .start_tone   (start_tone),
    .start_sigma2 (start_sigma2),
    .h_load       (h_load),
    .h_data       (h_data),
    .rsq_req      (rsq_req),
    .rsq_operand  (rsq_operand),
    .rsq_grant    (rsq_grant),
    .rsq_valid    (rsq_valid),
    .rsq_mantissa (rsq_mantissa),
    .rsq_exponent (rsq_exponent),
    .w_req        (w_req),
    .w_tone       (w_tone),
    .w_data       (w_data),
    .w_grant      (w_grant),
    .busy         (busy)
  );

  mmse_rsqrt #(.LANES(2)) rsqrt (
    .clk      (clk),
    .rst      (rst),
    .req      ({rsq_req, other_req}),
    .operand  ({rsq_operand, 18'd8192}),
    .grant    ({rsq_grant, other_grant}),
    .valid    ({rsq_valid, other_valid}),
    .mantissa (rsq_mantissa),
    .exponent (rsq_exponent)
  );

  // STIMULUS AND CHECK
  logic [15:0]  frame_sigma2 [FRAMES_MAX];
  logic [127:0] beats [TONES*4];
  logic [511:0] expected [TONES];
  string        cases;
  int           frames;
  int           first_tone;
  int           tone_step;
  int           stall;
  int           tones_run;
  int           failures;
  int           cycles;
  int           seed;
  int           stall_cycles = 0;

  // A missing vector file would leave zeros that a zero W matches, so it stops the test.
  task automatic require(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL missing %s", path);
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("frames=%d", frames)) frames = 9;
    if (!$value$plusargs("first=%d", first_tone)) first_tone = 0;
    if (!$value$plusargs("step=%d", tone_step)) tone_step = 9;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    require({cases, "/frames.hex"});
    $readmemh({cases, "/frames.hex"}, frame_sigma2, 0, frames - 1);
    tones_run = 0;
    failures = 0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int frame = 0; frame < frames; frame++) begin
      require($sformatf("%s/frame_%02d.ch.hex", cases, frame));
      require($sformatf("%s/frame_%02d.w.hex", cases, frame));
      $readmemh($sformatf("%s/frame_%02d.ch.hex", cases, frame), beats);
      $readmemh($sformatf("%s/frame_%02d.w.hex", cases, frame), expected);
      for (int tone = (first_tone + frame) % tone_step; tone < TONES; tone += tone_step) begin
        @(negedge clk);
        start = 1'b1;
        start_tone = 9'(tone);
        start_sigma2 = frame_sigma2[frame];
        @(negedge clk);
        start = 1'b0;
        h_load = 1'b1;
        h_data = {beats[4*tone+3], beats[4*tone+2], beats[4*tone+1], beats[4*tone]};
        cycles = 1;
        @(negedge clk);
        h_load = 1'b0;
        h_data = 'x;
        cycles = 2;
        while (!w_req) begin
          @(negedge clk);
          cycles++;
          if (cycles > 1000) begin
            $fatal(1, "FAIL frame %0d tone %0d: no w_req", frame, tone);
          end
        end
        if (stall == 0 && cycles != WEIGHT_REQUEST) begin
          $display("FAIL frame %0d tone %0d: w_req %0d cycles after start, expected %0d", frame, tone, cycles,
                   WEIGHT_REQUEST);
          failures++;
        end
        if (stall != 0) begin
          repeat ($urandom_range(3)) begin
            @(negedge clk);
            if (!w_req) begin
              $display("FAIL frame %0d tone %0d: w_req dropped before w_grant", frame, tone);
              failures++;
            end
          end
        end
        if (w_data !== expected[tone] || w_tone !== 9'(tone)) begin
          failures++;
          if (failures <= 10) begin
            $display("FAIL frame %0d tone %0d (w_tone %0d)", frame, tone, w_tone);
            for (int entry = 0; entry < 16; entry++) begin
              if (w_data[32*entry +: 32] !== expected[tone][32*entry +: 32]) begin
                $display("  W[%0d][%0d] = %h, expected %h", entry / 4, entry % 4, w_data[32*entry +: 32],
                         expected[tone][32*entry +: 32]);
              end
            end
          end
        end
        w_grant = 1'b1;
        @(negedge clk);
        w_grant = 1'b0;
        if (busy || w_req) begin
          $display("FAIL frame %0d tone %0d: still busy after w_grant", frame, tone);
          failures++;
        end
        tones_run++;
      end
    end

    $display("lane test: %0d tones, %0d rsqrt stall cycles, %0d failed", tones_run, stall_cycles, failures);
    if (failures != 0) begin
      $fatal(1, "FAIL lane test");
    end
    $finish;
  end

  // Random rsqrt traffic of the other requester when stalls are asked for.
  always @(negedge clk) begin
    other_req <= stall != 0 && $urandom_range(99) < 40;
  end

  always @(posedge clk) begin
    if (rsq_req && !rsq_grant) begin
      stall_cycles++;
    end
  end

endmodule
