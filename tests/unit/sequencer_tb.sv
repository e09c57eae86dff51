// Testbench of mmse_sequencer between the two stores, with lane models whose write latency the bench sets.
module sequencer_tb #(
  parameter int LANES = 3
);

  // SIZES AND LIMITS
  localparam int TONES = 352;
  localparam int BEATS = 4 * TONES;
  localparam int PAIRS = TONES / 2;
  localparam int PERIOD = (160 + LANES - 1) / LANES;
  localparam int FRAMES_MAX = 16;
  localparam int READ_LATENCY = 4;
  localparam int SWAP_HOLD = 4;
  localparam int REPORT_LIMIT = 12;

  // Tail tones of a held solve are held until the newer solve's request has waited this long. The value -1 lets
  // the tail request rise in the same cycle as the newer one.
  localparam int HOLDS = 8;
  localparam int HOLD_LONGEST = 400;
  int hold_list [HOLDS] = '{-1, 0, 1, 2, 5, 60, HOLD_LONGEST, 3};

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // UNIT SIGNALS
  logic                 ch_valid;
  logic                 ch_ready;
  logic                 ch_first;
  logic                 ch_last;
  logic [127:0]         ch_data;
  logic [15:0]          sigma2;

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

  logic [LANES-1:0]     start;
  logic [8:0]           start_tone;
  logic [15:0]          start_sigma2;
  logic [LANES-1:0]     h_load;
  logic [511:0]         h_data;
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     w_req;
  logic [LANES-1:0]     w_req_next;
  logic [LANES*9-1:0]   w_tone;
  logic [LANES*512-1:0] w_data;
  logic [LANES-1:0]     w_grant;
  logic [LANES-1:0]     write_allowed;
  logic [LANES-1:0]     write_discard;

  logic                 sym_strobe = 1'b0;
  logic                 active_half;
  logic                 weights_valid;
  logic [15:0]          strobe_wait;
  logic                 shadow_ready;
  logic [31:0]          solves;
  logic [31:0]          frame_errors;
  logic [31:0]          superseded;
  logic [31:0]          swaps;
  logic [31:0]          solve_cycles;

  logic                 comb_rd = 1'b0;
  logic [7:0]           comb_addr = '0;
  logic [1023:0]        comb_data;
  logic                 comb_valid;

  logic                 port_active;
  logic                 read_active;
  logic                 sequencer_active;

  // ACTIVITY TERMS
  // The units run on the terms that mmse_solver gives them, so a term that closes too early shows here too.
  logic port_run;
  logic read_run;
  logic sequencer_run;

  assign port_run = ch_valid | port_active | (|start) | rst;
  assign read_run = comb_rd | read_active | rst;
  assign sequencer_run = sequencer_active | beat_valid | sym_strobe | rst;

  // UNITS
  mmse_channel_store #(
    .LANES (LANES)
  ) channel_store (
    .clk           (clk),
    .run           (port_run),
    .rst           (rst),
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
    .clk           (clk),
    .run           (read_run),
    .rst           (rst),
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

  mmse_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk           (clk),
    .run           (sequencer_run),
    .rst           (rst),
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
    .rsq_req       ('0),
    .rsq_grant     ('0),
    .w_req         (w_req),
    .w_grant       (w_grant),
    .write_allowed (write_allowed),
    .write_discard (write_discard),
    .sym_strobe    (sym_strobe),
    .active_half   (active_half),
    .weights_valid (weights_valid),
    .strobe_wait   (strobe_wait),
    .counter_clear (5'd0),
    .shadow_ready  (shadow_ready),
    .solve_active  (),
    .in_frame      (),
    .solves        (solves),
    .frame_errors  (frame_errors),
    .superseded    (superseded),
    .swaps         (swaps),
    .stalls        (),
    .solve_cycles  (solve_cycles),
    .sigma2_latest (),
    .active        (sequencer_active)
  );

  // RUN SETTINGS
  string run_name;
  int    frames;
  int    latency_min;
  int    latency_max;
  int    long_percent;
  int    long_min;
  int    long_max;
  int    hold;
  int    strobe_period;
  int    expect_wait;
  int    seed;
  int    wait_limit;
  int    cycle_limit;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "default";
    if (!$value$plusargs("frames=%d", frames)) frames = 4;
    if (!$value$plusargs("latency_min=%d", latency_min)) latency_min = 149;
    if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = latency_min;
    if (!$value$plusargs("long_percent=%d", long_percent)) long_percent = 0;
    if (!$value$plusargs("long_min=%d", long_min)) long_min = latency_max;
    if (!$value$plusargs("long_max=%d", long_max)) long_max = long_min;
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    if (!$value$plusargs("strobe_period=%d", strobe_period)) strobe_period = 256;
    if (!$value$plusargs("strobe_wait=%d", strobe_wait)) strobe_wait = 16'd1024;
    if (!$value$plusargs("expect_wait=%d", expect_wait)) expect_wait = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (frames < 2 || frames > FRAMES_MAX || latency_min < 2 || latency_max < latency_min || long_max < long_min) begin
      $fatal(1, "FAIL sequencer_tb: bad settings frames=%0d latency %0d to %0d", frames, latency_min, latency_max);
    end
    wait_limit = int'(strobe_wait) + long_max + HOLD_LONGEST + 2000;
    cycle_limit = 20000 + frames * (TONES * (long_max + PERIOD) + int'(strobe_wait) + 4000);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

  // TAGS
  // Each frame has its own σ², which the sequencer hands to the lane with every tone, so a weight word names the
  // solve and tone that wrote it.
  function automatic logic [15:0] frame_sigma2(input int frame);
    return 16'h0400 + 16'(frame * 16'h0123);
  endfunction

  function automatic int frame_of(input logic [15:0] value);
    int offset;
    offset = int'(value) - int'(frame_sigma2(0));
    if (offset < 0 || offset % 16'h0123 != 0 || offset / 16'h0123 >= FRAMES_MAX) return -1;
    return offset / 16'h0123;
  endfunction

  function automatic logic [127:0] channel_beat(input int frame, input int tone, input int column);
    return {4{frame_sigma2(frame), 9'(tone), 5'd0, 2'(column)}};
  endfunction

  function automatic logic [511:0] weight_word(input logic [15:0] tag, input logic [8:0] tone);
    return {16{tag, tone, 7'h55}};
  endfunction

  // CHANNEL SOURCE
  // Frames follow each other back to back, one beat offered in every cycle.
  int send_frame = 0;
  int send_beat = 0;

  assign ch_valid = ~rst & (send_frame < frames);
  assign ch_first = send_beat == 0;
  assign ch_last = send_beat == BEATS - 1;
  assign ch_data = channel_beat(send_frame, send_beat / 4, send_beat % 4);
  assign sigma2 = frame_sigma2(send_frame);

  always @(posedge clk) begin
    if (ch_valid & ch_ready) begin
      if (send_beat == BEATS - 1) begin
        send_beat <= 0;
        send_frame <= send_frame + 1;
      end else begin
        send_beat <= send_beat + 1;
      end
    end
  end

  // LANE MODELS
  // A lane is busy from the cycle after its start until the cycle after its grant, and holds w_req until granted,
  // as mmse_lane does. Only the cycle in which w_req rises is set by the bench.
  logic [8:0]  lane_tone [LANES];
  logic [15:0] lane_sigma2 [LANES];
  int          lane_frame [LANES];
  int          lane_age [LANES];
  int          lane_latency [LANES];
  int          lane_wait [LANES];
  int          lane_rose [LANES];
  logic [LANES-1:0] lane_due;
  logic [LANES-1:0] lane_tail;
  logic [LANES-1:0] lane_released;

  function automatic int draw_latency();
    if (long_percent > 0 && $urandom_range(99) < long_percent) return $urandom_range(long_max, long_min);
    return $urandom_range(latency_max, latency_min);
  endfunction

  function automatic int hold_of(input int frame);
    return hold_list[frame % HOLDS];
  endfunction

  // A held tail tone is one of the last LANES tones of a solve that has a successor, on any lane but lane 0,
  // which takes the successor's tone 0. Its hold counts from the rise of the successor's request, granted or not,
  // so that a copy which grants that request at once still gets the tail released.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_due[i] = lane_busy[i] & ~w_req[i] & (lane_age[i] >= lane_latency[i] - 1);
      lane_tail[i] = (hold != 0) & (lane_frame[i] + 1 < frames) & (i != 0) & (int'(lane_tone[i]) >= TONES - LANES);
    end
    for (int i = 0; i < LANES; i++) begin
      lane_released[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if ((lane_frame[j] == lane_frame[i] + 1) & ~lane_tail[j]) begin
          if ((lane_rose[j] >= 0) & (cycle - lane_rose[j] >= hold_of(lane_frame[i]))) lane_released[i] = 1'b1;
          if (lane_due[j] & (hold_of(lane_frame[i]) < 0)) lane_released[i] = 1'b1;
        end
      end
      if (rst) begin
        w_req_next[i] = 1'b0;
      end else if (w_req[i]) begin
        w_req_next[i] = ~w_grant[i];
      end else begin
        w_req_next[i] = lane_due[i] & (~lane_tail[i] | lane_released[i]);
      end
    end
  end

  always @(posedge clk) begin
    w_req <= w_req_next;
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        lane_busy[i] <= 1'b0;
        lane_frame[i] <= -1;
        lane_age[i] <= 0;
        lane_latency[i] <= 0;
        lane_wait[i] <= 0;
        lane_rose[i] <= -1;
      end else if (start[i] & ~lane_busy[i]) begin
        lane_busy[i] <= 1'b1;
        lane_tone[i] <= start_tone;
        lane_sigma2[i] <= start_sigma2;
        lane_frame[i] <= frame_of(start_sigma2);
        lane_age[i] <= 1;
        lane_latency[i] <= draw_latency();
        lane_wait[i] <= 0;
        lane_rose[i] <= -1;
      end else if (lane_busy[i]) begin
        lane_age[i] <= lane_age[i] + 1;
        lane_wait[i] <= w_req[i] ? lane_wait[i] + 1 : 0;
        if (w_req_next[i] & ~w_req[i]) begin
          lane_rose[i] <= cycle + 1;
        end
        if (w_req[i] & w_grant[i]) begin
          lane_busy[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : lane_port
    assign w_tone[9*i +: 9] = lane_tone[i];
    assign w_data[512*i +: 512] = weight_word(lane_sigma2[i], lane_tone[i]);
  end

  // CHECK STATE
  int   errors = 0;
  int   dispatch_frame = 0;
  int   dispatch_next = 0;
  int   last_start = -1000;
  int   grants [FRAMES_MAX];
  int   last_grant [FRAMES_MAX];
  int   last_beat [FRAMES_MAX];
  bit   written [FRAMES_MAX][TONES];
  bit   met [FRAMES_MAX][TONES];
  int   completed = 0;

  logic ready_expected = 1'b0;
  logic active_expected = 1'b0;
  logic valid_expected = 1'b0;
  logic strobe_previous = 1'b0;
  int   ready_age = 0;
  int   ready_frame = -1;
  int   active_frame = -1;
  int   swap_end = -1000;
  int   swap_count = 0;
  int   supersede_count = 0;
  int   activation_reads = 0;
  int   read_frame [8];
  logic read_valid [8];
  logic read_presented [8];
  int   read_address [8];
  logic read_half [8];
  int   read_swap [8];
  int   read_activation [8];
  int   early_writes = 0;
  int   mixed_halves = 0;
  int   mixed_activation = -1;

  int   met_tones = 0;
  int   wait_cycles = 0;
  int   contention_cycles = 0;
  int   pile_cycles = 0;
  bit   finishing = 1'b0;
  int   finish_at = 0;

  initial begin
    for (int f = 0; f < FRAMES_MAX; f++) begin
      grants[f] = 0;
      last_grant[f] = -1000;
      last_beat[f] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      read_presented[k] = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string half_name(input logic half);
    return half ? "B" : "A";
  endfunction

  // An older solve is still writing until the cycle in which its last write lands.
  function automatic int older_writing(input int frame, input int now);
    for (int g = 0; g < frame; g++) begin
      if (grants[g] < TONES || now <= last_grant[g] + 1) return g;
    end
    return -1;
  endfunction

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      int granted_lanes;
      int started_lanes;
      int complete_frame;
      int requests;
      int older_requests;
      int newer_requests;
      logic granted;
      logic swap_now;

      // DISPATCH
      started_lanes = 0;
      for (int i = 0; i < LANES; i++) begin
        if (start[i]) begin
          int f;
          started_lanes++;
          f = frame_of(start_sigma2);
          if (lane_busy[i]) begin
            fail($sformatf("tone %0d started on lane %0d, which is busy", start_tone, i));
          end
          if (i != int'(start_tone) % LANES) begin
            fail($sformatf("tone %0d started on lane %0d", start_tone, i));
          end
          if (f != dispatch_frame || int'(start_tone) != dispatch_next) begin
            fail($sformatf("tone %0d of frame %0d started where tone %0d of frame %0d was due", start_tone, f,
                           dispatch_next, dispatch_frame));
          end
          if (cycle - last_start < PERIOD) begin
            fail($sformatf("tone %0d started %0d cycles after the previous start", start_tone, cycle - last_start));
          end
          last_start = cycle;
          if (dispatch_next == TONES - 1) begin
            dispatch_next = 0;
            dispatch_frame++;
          end else begin
            dispatch_next++;
          end
        end
      end
      if (started_lanes > 1) begin
        fail($sformatf("%0d lanes started in one cycle", started_lanes));
      end

      for (int i = 0; i < LANES; i++) begin
        if (h_load[i]) begin
          for (int c = 0; c < 4; c++) begin
            if (h_data[128*c +: 128] !== channel_beat(lane_frame[i], lane_tone[i], c)) begin
              fail($sformatf("lane %0d loaded column %0d of tone %0d of frame %0d wrongly", i, c, lane_tone[i],
                             lane_frame[i]));
            end
          end
        end
      end

      // CHANNEL PORT
      if (ch_valid & ch_ready & ch_last) begin
        last_beat[send_frame] = cycle;
      end

      // WRITES
      // A grant goes to the shadow half. It must not belong to a newer solve while an older one still writes,
      // nor come while the ready half waits for a strobe or within four cycles of a swap.
      granted_lanes = 0;
      granted = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (w_grant[i]) begin
          int f;
          int t;
          int g;
          granted_lanes++;
          granted = 1'b1;
          f = lane_frame[i];
          t = int'(lane_tone[i]);
          if (!w_req[i] || !lane_busy[i] || f < 0) begin
            fail($sformatf("lane %0d granted without a request", i));
            continue;
          end
          g = older_writing(f, cycle);
          if (g >= 0) begin
            early_writes++;
            fail($sformatf("tone %0d of frame %0d written while the solve of frame %0d still writes, %0d of %0d done",
                           t, f, g, grants[g], TONES));
          end
          if (ready_expected && ready_age < int'(strobe_wait)) begin
            fail($sformatf("tone %0d of frame %0d written %0d cycles after the half became ready, STROBE_WAIT %0d",
                           t, f, ready_age, strobe_wait));
          end
          if (ready_expected && strobe_previous) begin
            fail($sformatf("tone %0d of frame %0d written against a registered strobe on a ready half", t, f));
          end
          if (cycle - swap_end <= SWAP_HOLD) begin
            fail($sformatf("tone %0d of frame %0d written %0d cycles after a swap", t, f, cycle - swap_end));
          end
          if (written[f][t]) begin
            fail($sformatf("tone %0d of frame %0d written twice", t, f));
          end
          written[f][t] = 1'b1;
          grants[f]++;
          if (grants[f] == TONES) begin
            last_grant[f] = cycle;
          end
        end
      end
      if (granted_lanes > 1) begin
        fail($sformatf("%0d writes granted in one cycle", granted_lanes));
      end

      // WAITING REQUESTS
      // A newer solve's request that meets an older solve still writing counts whether or not it is granted, so
      // that a copy which grants it at once still shows the case reached.
      requests = 0;
      older_requests = 0;
      newer_requests = 0;
      for (int i = 0; i < LANES; i++) begin
        if (w_req[i] && lane_frame[i] >= 0) begin
          int f;
          int t;
          f = lane_frame[i];
          t = int'(lane_tone[i]);
          requests++;
          if (older_writing(f, cycle) >= 0) begin
            newer_requests++;
            if (!w_grant[i]) wait_cycles++;
            if (!met[f][t]) begin
              met[f][t] = 1'b1;
              met_tones++;
            end
          end else begin
            older_requests++;
          end
          if (lane_wait[i] == wait_limit) begin
            fail($sformatf("lane %0d has waited %0d cycles to write tone %0d of frame %0d", i, wait_limit, t, f));
          end
        end
      end
      if (requests > 1) pile_cycles++;
      if (newer_requests > 0 && older_requests > 0) contention_cycles++;

      // READY MARK AND SWAPS
      if (shadow_ready !== ready_expected) begin
        fail($sformatf("shadow_ready is %b, expected %b", shadow_ready, ready_expected));
      end
      if (active_half !== active_expected) begin
        fail($sformatf("active half is %s, expected %s", half_name(active_half), half_name(active_expected)));
      end
      if (weights_valid !== valid_expected) begin
        fail($sformatf("weights_valid is %b, expected %b", weights_valid, valid_expected));
      end
      for (int g = 0; g < frames; g++) begin
        if (grants[g] == TONES && last_grant[g] == cycle - 2 && solve_cycles != 32'(cycle - 1 - last_beat[g])) begin
          fail($sformatf("SOLVE_CYCLES of frame %0d is %0d, expected %0d", g, solve_cycles, cycle - 1 - last_beat[g]));
        end
      end

      // COMBINER READS
      // A read presented in cycle k returns in k + 4 from the half that was active in k.
      if (read_presented[(cycle - READ_LATENCY) % 8]) begin
        int slot;
        slot = (cycle - READ_LATENCY) % 8;
        if (comb_valid !== read_valid[slot]) begin
          fail($sformatf("comb_valid is %b for a read of pair %0d, expected %b", comb_valid, read_address[slot],
                         read_valid[slot]));
        end else if (read_valid[slot]) begin
          activation_reads++;
          for (int j = 0; j < 2; j++) begin
            logic [511:0] word;
            int t;
            int f;
            word = comb_data[512*j +: 512];
            t = 2 * read_address[slot] + j;
            if (word !== weight_word(frame_sigma2(read_frame[slot]), 9'(t))) begin
              f = frame_of(word[31:16]);
              if (f >= 0 && f != read_frame[slot]) begin
                if (read_activation[slot] != mixed_activation) begin
                  mixed_activation = read_activation[slot];
                  mixed_halves++;
                end
                fail($sformatf("half %s, swapped in at cycle %0d for frame %0d, holds tone %0d of frame %0d: %s",
                               half_name(read_half[slot]), read_swap[slot], read_frame[slot], word[15:7], f,
                               "tones of two solves"));
              end else begin
                fail($sformatf("half %s, swapped in at cycle %0d for frame %0d, holds %h at tone %0d",
                               half_name(read_half[slot]), read_swap[slot], read_frame[slot], word[31:0], t));
              end
            end
          end
        end
      end
      read_presented[cycle % 8] = comb_rd;
      read_valid[cycle % 8] = valid_expected;
      read_frame[cycle % 8] = active_frame;
      read_address[cycle % 8] = comb_addr;
      read_half[cycle % 8] = active_expected;
      read_swap[cycle % 8] = swap_end;
      read_activation[cycle % 8] = swap_count;

      // NEXT STATE OF THE MARKS
      complete_frame = -1;
      for (int g = 0; g < frames; g++) begin
        if (grants[g] == TONES && last_grant[g] == cycle - 1) complete_frame = g;
      end
      swap_now = strobe_previous & ready_expected;
      if (ready_expected) ready_age++;
      if (complete_frame >= 0) begin
        ready_expected = 1'b1;
        ready_frame = complete_frame;
        ready_age = 0;
        completed++;
      end else if (swap_now) begin
        if (activation_reads < PAIRS && active_frame >= 0) begin
          fail($sformatf("the half of frame %0d was read %0d times before the next swap", active_frame,
                         activation_reads));
        end
        ready_expected = 1'b0;
        active_expected = ~active_expected;
        valid_expected = 1'b1;
        active_frame = ready_frame;
        swap_end = cycle;
        swap_count++;
        activation_reads = 0;
      end else if (granted && ready_expected) begin
        ready_expected = 1'b0;
        supersede_count++;
      end
      strobe_previous = sym_strobe;

      // LIVENESS
      if (cycle > cycle_limit) begin
        errors++;
        $display("FAIL cycle %0d: stalled, %0d of %0d solves complete, %0d frames sent, tone %0d of frame %0d due",
                 cycle, completed, frames, send_frame, dispatch_next, dispatch_frame);
        finish_run();
      end

      // END OF RUN
      if (!finishing && completed == frames && active_frame == frames - 1 && activation_reads >= PAIRS) begin
        finishing = 1'b1;
        finish_at = cycle + 8;
      end
      if (finishing && cycle == finish_at) begin
        finish_run();
      end

      // COMBINER AND STROBE
      // Strobes stop once the last frame's solve is swapped in, and come every 64 cycles when every solve is done.
      comb_rd <= 1'b1;
      comb_addr <= (comb_addr == 8'(PAIRS - 1)) ? 8'd0 : comb_addr + 8'd1;
      if (active_frame == frames - 1) begin
        sym_strobe <= 1'b0;
      end else if (completed == frames) begin
        sym_strobe <= cycle % 64 == 0;
      end else begin
        sym_strobe <= strobe_period != 0 && cycle % strobe_period == 0;
      end
    end
  end

  task automatic finish_run();
    for (int f = 0; f < frames; f++) begin
      for (int t = 0; t < TONES; t++) begin
        if (!written[f][t]) begin
          fail($sformatf("tone %0d of frame %0d was never written", t, f));
          break;
        end
      end
    end
    if (solves != 32'(completed) || completed != frames) begin
      fail($sformatf("SOLVES reads %0d after %0d completed solves of %0d frames", solves, completed, frames));
    end
    if (swaps != 32'(swap_count)) begin
      fail($sformatf("SWAPS reads %0d, expected %0d", swaps, swap_count));
    end
    if (superseded != 32'(supersede_count)) begin
      fail($sformatf("SUPERSEDED reads %0d, expected %0d", superseded, supersede_count));
    end
    if (frame_errors != 0) begin
      fail($sformatf("FRAME_ERRORS reads %0d", frame_errors));
    end
    if (expect_wait != 0 && met_tones == 0) begin
      fail("no write request of a newer solve met an older solve that still writes");
    end
    $display("sequencer_tb %s: %0d cycles, %0d solves, %0d swaps, %0d superseded", run_name, cycle, completed,
             swap_count, supersede_count);
    $display("sequencer_tb %s: %0d newer-solve write requests met an older solve still writing, %0d cycles held",
             run_name, met_tones, wait_cycles);
    $display("sequencer_tb %s: %0d cycles with both solves requesting, %0d with writes piled up", run_name,
             contention_cycles, pile_cycles);
    $display("sequencer_tb %s: %0d newer-solve writes granted while an older solve still wrote, %0d halves %s",
             run_name, early_writes, mixed_halves, "swapped in with tones of two solves");
    if (errors != 0) begin
      $display("FAIL sequencer_tb LANES=%0d %s: %0d errors", LANES, run_name, errors);
      $fatal(1);
    end
    $display("PASS sequencer_tb LANES=%0d %s", LANES, run_name);
    $finish;
  endtask

endmodule
