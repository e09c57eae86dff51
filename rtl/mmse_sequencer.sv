// Frame tracking, tone dispatch, solve and swap control, and the status counters.
module mmse_sequencer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                run,
  input  logic                rst,

  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [15:0]         beat_sigma2,
  output logic                beat_keep,
  output logic [8:0]          beat_tone,
  output logic [1:0]          beat_column,
  output logic                beat_entry,
  output logic                flush,
  output logic                clear_all,
  output logic                clear_below,
  output logic [8:0]          dispatch_tone,
  input  logic                dispatch_full,

  output logic [LANES-1:0]    start,
  output logic [8:0]          start_tone,
  output logic [15:0]         start_sigma2,
  input  logic [LANES-1:0]    lane_busy,
  input  logic [LANES-1:0]    rsq_req,
  input  logic [LANES-1:0]    rsq_grant,
  input  logic [LANES-1:0]    w_req,
  input  logic [LANES-1:0]    w_grant,
  output logic [LANES-1:0]    write_allowed,
  output logic [LANES-1:0]    write_discard,

  input  logic                sym_strobe,
  output logic                active_half,
  output logic                weights_valid,

  input  logic [15:0]         strobe_wait,
  input  logic [4:0]          counter_clear,
  output logic                shadow_ready,
  output logic                solve_active,
  output logic                in_frame,
  output logic [31:0]         solves,
  output logic [31:0]         frame_errors,
  output logic [31:0]         superseded,
  output logic [31:0]         swaps,
  output logic [31:0]         stalls,
  output logic [31:0]         solve_cycles,
  output logic [15:0]         sigma2_latest,
  output logic                active
);

  localparam int PERIOD = (160 + LANES - 1) / LANES;
  localparam logic [10:0] LAST_BEAT = 11'd1407;
  localparam logic [8:0] LAST_TONE = 9'd351;
  localparam logic [2:0] SWAP_HOLD = 3'd4;

  // FRAME STATE
  logic [10:0] beat_count;                // index of the next beat
  logic        frame_parity;              // solve entry of the latest frame
  logic        frame_good;                // latest frame ended on beat 1,407
  logic [15:0] sigma2_entry [2];

  // DISPATCH STATE
  logic [1:0]  queued;                    // frame started, tones left to dispatch
  logic        dispatch_parity;
  logic [8:0]  dispatch_pointer;
  logic [2:0]  lane_pointer;
  logic [5:0]  slot_count;

  // LANE TAGS
  logic [LANES-1:0] lane_parity;
  logic [LANES-1:0] lane_discard;

  // SOLVE STATE
  logic [1:0]  writing;                   // tones dispatched, last weight not landed
  logic [8:0]  write_count [2];
  logic        complete_pending;
  logic        complete_parity;
  logic [1:0]  timer_running;
  logic [31:0] solve_timer [2];

  // SWAP STATE
  logic        strobe_registered;
  logic        ready;
  logic [15:0] wait_count;
  logic [2:0]  swap_hold;

  // BEAT CLASSIFICATION
  logic        belongs;
  logic [10:0] beat_index;
  logic        at_end;
  logic        ends_good;
  logic        ends_bad;
  logic        early_first;
  logic        frame_start;
  logic        beat_parity;
  logic        any_error;
  logic        abort;

  assign frame_start = beat_valid & beat_first;
  assign belongs = beat_valid & (beat_first | in_frame);
  assign beat_index = beat_first ? 11'd0 : beat_count;
  assign at_end = beat_index == LAST_BEAT;
  assign ends_good = belongs & beat_last & at_end;
  assign ends_bad = belongs & (beat_last ^ at_end);
  assign early_first = frame_start & in_frame;
  assign beat_parity = frame_start ? frame_parity ^ frame_good : frame_parity;
  assign any_error = early_first | ends_bad;
  assign abort = any_error & (beat_parity == dispatch_parity);

  assign beat_keep = belongs & ~ends_bad;
  assign beat_tone = beat_index[10:2];
  assign beat_column = beat_index[1:0];
  assign beat_entry = beat_parity;

  // An error on the solve being dispatched clears every full bit. An error on a frame queued behind another
  // solve clears only the tones below the dispatch pointer, since the older solve holds every tone above it.
  assign flush = any_error;
  assign clear_all = abort;
  assign clear_below = any_error & ~abort;

  // FRAME TRACKING
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        in_frame <= 1'b0;
        beat_count <= 11'd0;
        frame_parity <= 1'b0;
        frame_good <= 1'b0;
      end else if (belongs) begin
        in_frame <= ~(ends_good | ends_bad);
        beat_count <= beat_index + 11'd1;
        frame_parity <= beat_parity;
        frame_good <= ends_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        sigma2_entry[0] <= 16'd0;
        sigma2_entry[1] <= 16'd0;
      end else if (frame_start) begin
        sigma2_entry[beat_parity] <= beat_sigma2;
      end
    end
  end

  assign sigma2_latest = sigma2_entry[frame_parity];

  // DISPATCH DECISION
  logic [LANES-1:0] lane_select;
  logic dispatch_due;
  logic lane_free;
  logic dispatch;
  logic dispatch_stall;

  assign dispatch_tone = dispatch_pointer;
  assign dispatch_due = queued[dispatch_parity] & (slot_count == 6'(PERIOD)) & dispatch_full & ~abort;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_select[i] = lane_pointer == 3'(i);
    end
  end

  assign lane_free = ~|(lane_busy & lane_select);
  assign dispatch = dispatch_due & lane_free;
  assign dispatch_stall = dispatch_due & ~lane_free;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        dispatch_parity <= 1'b0;
        dispatch_pointer <= 9'd0;
        lane_pointer <= 3'd0;
      end else if (abort) begin
        dispatch_pointer <= 9'd0;
        lane_pointer <= 3'd0;
      end else if (dispatch) begin
        if (dispatch_pointer == LAST_TONE) begin
          dispatch_parity <= ~dispatch_parity;
          dispatch_pointer <= 9'd0;
          lane_pointer <= 3'd0;
        end else begin
          dispatch_pointer <= dispatch_pointer + 9'd1;
          lane_pointer <= (lane_pointer == 3'(LANES - 1)) ? 3'd0 : lane_pointer + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        slot_count <= 6'(PERIOD);
      end else if (dispatch) begin
        slot_count <= 6'd1;
      end else if (slot_count != 6'(PERIOD)) begin
        slot_count <= slot_count + 6'd1;
      end
    end
  end

  // QUEUED SOLVES
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        queued <= 2'b00;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (dispatch & (dispatch_pointer == LAST_TONE) & (dispatch_parity == 1'(p))) begin
            queued[p] <= 1'b0;
          end
          if (any_error & (beat_parity == 1'(p))) begin
            queued[p] <= 1'b0;
          end
          if (frame_start & ~ends_bad & (beat_parity == 1'(p))) begin
            queued[p] <= 1'b1;
          end
        end
      end
    end
  end

  // LANE START
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        start <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          start[i] <= dispatch & lane_select[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & dispatch) begin
      start_tone <= dispatch_pointer;
      start_sigma2 <= sigma2_entry[dispatch_parity];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        lane_parity <= '0;
        lane_discard <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          if (dispatch & lane_select[i]) begin
            lane_parity[i] <= dispatch_parity;
            lane_discard[i] <= 1'b0;
          end else if (abort & (lane_parity[i] == dispatch_parity)) begin
            lane_discard[i] <= 1'b1;
          end
        end
      end
    end
  end

  // WRITE PERMISSION
  // A newer solve waits while the older one still writes the shadow half, then while the ready half waits
  // for a strobe. Writes of an aborted solve are granted but never reach the macros.
  logic expired;
  logic hold_all;
  logic older_writing;

  assign expired = wait_count >= strobe_wait;
  assign hold_all = (ready & (~expired | strobe_registered)) | (swap_hold != 3'd0);
  assign older_writing = writing[~dispatch_parity];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      write_discard[i] = lane_discard[i];
      write_allowed[i] = lane_discard[i] | ~(hold_all | ((lane_parity[i] == dispatch_parity) & older_writing));
    end
  end

  // WRITE COUNTING
  logic granted;
  logic granted_parity;
  logic completes;

  assign granted = |(w_grant & ~lane_discard);
  assign granted_parity = |(w_grant & ~lane_discard & lane_parity);
  assign completes = granted & (write_count[granted_parity] == LAST_TONE);

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        writing <= 2'b00;
        write_count[0] <= 9'd0;
        write_count[1] <= 9'd0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (abort & (dispatch_parity == 1'(p))) begin
            writing[p] <= 1'b0;
            write_count[p] <= 9'd0;
          end else begin
            if (dispatch & (dispatch_parity == 1'(p))) begin
              writing[p] <= 1'b1;
            end
            if (granted & (granted_parity == 1'(p))) begin
              write_count[p] <= completes ? 9'd0 : write_count[p] + 9'd1;
            end
            if (complete_pending & (complete_parity == 1'(p))) begin
              writing[p] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        complete_pending <= 1'b0;
      end else begin
        complete_pending <= completes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & completes) begin
      complete_parity <= granted_parity;
    end
  end

  // SOLVE TIMERS
  // A timer starts at 2 on the last beat, so that it holds the final count in the cycle the last write lands.
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        timer_running <= 2'b00;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (ends_good & (beat_parity == 1'(p))) begin
            timer_running[p] <= 1'b1;
          end else if (complete_pending & (complete_parity == 1'(p))) begin
            timer_running[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int p = 0; p < 2; p++) begin
        if (ends_good & (beat_parity == 1'(p))) begin
          solve_timer[p] <= 32'd2;
        end else if (timer_running[p] & (solve_timer[p] != 32'hFFFF_FFFF)) begin
          solve_timer[p] <= solve_timer[p] + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        solve_cycles <= 32'd0;
      end else if (complete_pending) begin
        solve_cycles <= solve_timer[complete_parity];
      end
    end
  end

  // SWAP CONTROL
  logic swap;
  logic supersede;

  assign swap = strobe_registered & ready;
  assign supersede = granted & ready;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        strobe_registered <= 1'b0;
      end else begin
        strobe_registered <= sym_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        ready <= 1'b0;
        active_half <= 1'b0;
        weights_valid <= 1'b0;
      end else if (complete_pending) begin
        ready <= 1'b1;
      end else if (swap) begin
        ready <= 1'b0;
        active_half <= ~active_half;
        weights_valid <= 1'b1;
      end else if (supersede) begin
        ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        wait_count <= 16'd0;
      end else if (complete_pending) begin
        wait_count <= 16'd0;
      end else if (ready & ~expired) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        swap_hold <= 3'd0;
      end else if (swap) begin
        swap_hold <= SWAP_HOLD;
      end else if (swap_hold != 3'd0) begin
        swap_hold <= swap_hold - 3'd1;
      end
    end
  end

  // STATUS COUNTERS
  // Increments are registered before the 32-bit add, so every counter changes one cycle after its event.
  logic [3:0]  increment [5];
  logic [3:0]  increment_registered [5];
  logic [31:0] counter [5];

  always_comb begin
    increment[0] = {3'd0, complete_pending};
    increment[1] = {3'd0, early_first} + {3'd0, ends_bad};
    increment[2] = {3'd0, supersede};
    increment[3] = {3'd0, swap};
    increment[4] = {3'd0, dispatch_stall};
    for (int i = 0; i < LANES; i++) begin
      increment[4] = increment[4] + {3'd0, rsq_req[i] & ~rsq_grant[i]} + {3'd0, w_req[i] & ~w_grant[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int k = 0; k < 5; k++) begin
        if (rst) begin
          increment_registered[k] <= 4'd0;
        end else begin
          increment_registered[k] <= increment[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int k = 0; k < 5; k++) begin
        if (rst | counter_clear[k]) begin
          counter[k] <= 32'd0;
        end else begin
          counter[k] <= saturating_sum(counter[k], increment_registered[k]);
        end
      end
    end
  end

  function automatic logic [31:0] saturating_sum(input logic [31:0] value, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  assign solves = counter[0];
  assign frame_errors = counter[1];
  assign superseded = counter[2];
  assign swaps = counter[3];
  assign stalls = counter[4];

  // STATUS AND ACTIVITY
  logic pending_count;

  always_comb begin
    pending_count = 1'b0;
    for (int k = 0; k < 5; k++) begin
      pending_count = pending_count | (increment_registered[k] != 4'd0);
    end
  end

  assign shadow_ready = ready;
  assign solve_active = (|queued) | (|writing);

  assign active = solve_active | (|lane_busy) | (|start) | strobe_registered | (ready & ~expired)
                | (swap_hold != 3'd0) | complete_pending | (slot_count != 6'(PERIOD)) | pending_count;

endmodule
