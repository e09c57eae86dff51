`timescale 1ns/1ps

// Self-checking testbench of mmse_solver, one run per +test.
module mmse_solver_tb;

  // SIZES AND LIMITS
  localparam int TONES = 352;
  localparam int BEATS = 4 * TONES;
  localparam int PAIRS = TONES / 2;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_SENT = 64;
  localparam int MAX_SWAPS = 16;
  localparam int READ_LATENCY = 4;
  localparam int STROBE_TO_READ = 2;     // sym_strobe is registered: reads from two cycles after it see the new half
  localparam int READY_AFTER_RESET = 1;  // ch_ready stays low this long after the core domain's own reset falls
  localparam int START_AFTER_FULL = 4;   // an idle block starts tone 0 this long after its fourth beat is taken
  localparam int SKID_DEPTH = 3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int SOLVE_LIMIT = 20400;
  localparam int AXI_TIMEOUT = 2000;
  localparam int STROBE_WAIT_RESET = 1024;

  // The longest drain of an idle block follows a strobe that swaps. It is registered in s + 1, swaps at the end of
  // s + 1 and holds weight writes in s + 2 to s + 5, so the sequencer may be clocked through s + 5. A read in k
  // leaves the pipeline with comb_valid in k + 4. Every unit's activity term must therefore be low from IDLE_SETTLE
  // cycles after the last beat, read, strobe, AXI cycle or reset cycle.
  localparam int IDLE_SETTLE = 6;
  localparam int IDLE_WATCH = 256;
  localparam logic [31:0] ID_VALUE = 32'h4D4D5345;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] SOLVES_ADDRESS = 12'h010;
  localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h014;
  localparam logic [11:0] SUPERSEDED_ADDRESS = 12'h018;
  localparam logic [11:0] SWAPS_ADDRESS = 12'h01C;
  localparam logic [11:0] STALLS_ADDRESS = 12'h020;
  localparam logic [11:0] SOLVE_CYCLES_ADDRESS = 12'h024;
  localparam logic [11:0] SIGMA2_ADDRESS = 12'h028;
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h02C;
  localparam logic [11:0] COUNTER_CLEAR_ADDRESS = 12'h030;
  localparam logic [11:0] STROBE_WAIT_ADDRESS = 12'h034;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS BITS
  localparam int WEIGHTS_VALID_BIT = 0;
  localparam int ACTIVE_HALF_BIT = 1;
  localparam int SHADOW_READY_BIT = 2;
  localparam int SOLVE_ACTIVE_BIT = 3;
  localparam int IN_FRAME_BIT = 4;
  localparam logic [31:0] STATUS_BUSY = 32'(1 << IN_FRAME_BIT | 1 << SOLVE_ACTIVE_BIT | 1 << SHADOW_READY_BIT);

  // FRAME ROLES IN tests/cases
  localparam int TYPICAL_FRAMES = 4;
  int typical_frame [TYPICAL_FRAMES] = '{0, 1, 2, 3};
  localparam int EXTREME_FRAMES = 5;
  int extreme_frame [EXTREME_FRAMES] = '{4, 5, 6, 7, 8};

  // DESIGN UNDER TEST
  `include "mmse_solver_ports.svh"

  // RESULT
  int failures;
  string test_name;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL core cycle %0d: %s", cycle, message);
    if (failures >= 12) begin
      $display("BENCH FAIL %0d checks failed, stopping", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CLOCKS
  real period_ns;
  real drive_ns;          // inputs change this long after a rising edge
  real sample_ns;         // core outputs are read this long after a rising edge
  real axi_sample_ns;
  longint cycle;
  longint axi_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    drive_ns = 0.2 * period_ns;
    sample_ns = 0.8 * period_ns;
    axi_sample_ns = 1.8 * period_ns;
    cycle = 0;
    axi_cycle = 0;
    drive_clocks(period_ns, 0);
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  task automatic core_step();
    @(posedge core_clk);
    #(drive_ns);
  endtask

  task automatic core_steps(input longint count);
    repeat (count) core_step();
  endtask

  task automatic core_sample();
    #(sample_ns - drive_ns);
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  task automatic axi_sample();
    #(axi_sample_ns - drive_ns);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) core_step();
  endtask

  // VECTORS
  int frame_total;
  logic [16:0] sigma2_table [MAX_FRAMES];
  logic [128:0] channel_table [MAX_FRAMES * BEATS];
  logic [512:0] weight_table [MAX_FRAMES * TONES];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // A word one bit wider than the file's marks entries the file did not fill.
  task automatic load_vectors();
    string name;
    int missing;
    for (int k = 0; k < MAX_FRAMES; k++) sigma2_table[k] = 17'h10000;
    name = "tests/cases/frames.hex";
    if (!file_exists(name)) begin
      fail({"missing vector file ", name});
      return;
    end
    $readmemh(name, sigma2_table);
    frame_total = 0;
    while (frame_total < MAX_FRAMES && !sigma2_table[frame_total][16]) frame_total++;
    if (frame_total == 0) fail({"no frame listed in ", name});

    for (int k = 0; k < frame_total; k++) begin
      for (int b = 0; b < BEATS; b++) channel_table[k * BEATS + b] = {1'b1, 128'h0};
      for (int t = 0; t < TONES; t++) weight_table[k * TONES + t] = {1'b1, 512'h0};
      name = $sformatf("tests/cases/frame_%02d.ch.hex", k);
      if (!file_exists(name)) fail({"missing vector file ", name});
      else $readmemh(name, channel_table, k * BEATS, k * BEATS + BEATS - 1);
      name = $sformatf("tests/cases/frame_%02d.w.hex", k);
      if (!file_exists(name)) fail({"missing vector file ", name});
      else $readmemh(name, weight_table, k * TONES, k * TONES + TONES - 1);
      missing = 0;
      for (int b = 0; b < BEATS; b++) missing += channel_table[k * BEATS + b][128];
      if (missing != 0) fail($sformatf("frame %0d: %0d channel beats missing from its file", k, missing));
      missing = 0;
      for (int t = 0; t < TONES; t++) missing += weight_table[k * TONES + t][512];
      if (missing != 0) fail($sformatf("frame %0d: %0d weight lines missing from its file", k, missing));
    end
    note($sformatf("loaded %0d frames", frame_total));
  endtask

  task automatic need_frame(input int frame);
    if (frame >= frame_total) begin
      fail($sformatf("this run needs frame %0d and tests/cases has %0d", frame, frame_total));
      finish_run();
    end
  endtask

  function automatic logic [511:0] expected_weights(input int frame, input int tone);
    return weight_table[frame * TONES + tone][511:0];
  endfunction

  function automatic logic [127:0] beat_data(input int frame, input int beat);
    return channel_table[frame * BEATS + (beat % BEATS)][127:0];
  endfunction

  function automatic logic [15:0] frame_sigma2(input int frame);
    return sigma2_table[frame][15:0];
  endfunction

  // BENCH VIEW OF THE RESETS
  // The block registers both reset pins on axi_clk, then the core reset once
  // more on core_clk; these flops hold what the block's do.
  logic core_reset_sampled;
  logic axi_reset_sampled;
  logic core_reset_staged;       // the core domain's own copy, one core cycle later
  always @(posedge axi_clk) begin
    core_reset_sampled <= core_rst_n;
    axi_reset_sampled <= axi_rst_n;
  end
  always @(posedge core_clk) core_reset_staged <= core_reset_sampled;

  bit core_armed;                // a core reset has acted since time 0
  bit axi_armed;
  bit core_in_reset;
  longint core_reset_entry;      // first cycle of the last core reset
  longint core_reset_exit;       // first cycle after it
  bit axi_in_reset;
  longint axi_reset_entry;

  // PORT DRIVERS
  task automatic drive_core_reset(input int length);
    core_step();
    core_rst_n = 1'b0;
    core_steps(length);
    core_rst_n = 1'b1;
  endtask

  task automatic drive_axi_reset(input int length);
    axi_step();
    axi_rst_n = 1'b0;
    repeat (length) axi_step();
    axi_rst_n = 1'b1;
  endtask

  // Both pins fall on one axi_clk edge; each rises after its own length.
  task automatic drive_both_resets(input int core_length, input int axi_length);
    axi_step();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        core_steps(core_length);
        core_rst_n = 1'b1;
      end
      begin
        repeat (axi_length) axi_step();
        axi_rst_n = 1'b1;
      end
    join
  endtask

  // CHANNEL DRIVER
  int channel_gap_percent;       // chance of an idle cycle before a beat
  int channel_sweep;             // tones paced T plus a lateness that sweeps 0 to this, if set
  longint channel_tone_due;
  bit channel_garbage;           // drive noise on the channel inputs while ch_valid is low
  int sent_total;
  int sent_frame [MAX_SENT];
  longint sent_last_cycle [MAX_SENT];
  int sent_beats [MAX_SENT];
  bit channel_stop;              // the driver drops its frame at the next cycle

  task automatic channel_idle();
    ch_valid = 1'b0;
    if (channel_garbage) begin
      ch_first = 1'($urandom);
      ch_last = 1'($urandom);
      ch_data = {$urandom, $urandom, $urandom, $urandom};
      sigma2 = 16'($urandom);
    end
  endtask

  // Presents one beat from the current drive slot until it is taken, and
  // returns in the drive slot after the transfer.
  task automatic send_beat(input logic [127:0] data, input bit first, input bit last,
                           input logic [15:0] value, output longint taken);
    int waited;
    while (channel_gap_percent > 0 && $urandom_range(99) < channel_gap_percent) begin
      channel_idle();
      core_step();
    end
    ch_valid = 1'b1;
    ch_data = data;
    ch_first = first;
    ch_last = last;
    sigma2 = first ? value : ~value;
    waited = 0;
    forever begin
      core_sample();
      if (ch_ready) break;
      core_step();
      if (channel_stop) begin
        channel_idle();
        taken = -1;
        return;
      end
      waited++;
      if (waited == 100000) begin
        fail("channel beat not taken in 100,000 cycles");
        finish_run();
      end
    end
    taken = cycle;
    core_step();
    channel_idle();
  endtask

  // Sends beats start.. of a frame, with ch_first and ch_last on the given
  // beats (-1 for none). Beats past 1,407 repeat the frame's data.
  task automatic perform_frame(input int frame, input int count, input int first_beat,
                               input int last_beat, input int start);
    longint taken;
    int index;
    index = sent_total;
    if (sent_total < MAX_SENT) sent_total++;
    sent_frame[index] = frame;
    for (int b = start; b < start + count; b++) begin
      if (channel_sweep > 0 && b % 4 == 0) begin
        while (cycle < channel_tone_due) begin
          channel_idle();
          core_step();
        end
        channel_tone_due = cycle + tone_period + (7 * (b / 4)) % (channel_sweep + 1);
      end
      send_beat(beat_data(frame, b), b == first_beat, b == last_beat, frame_sigma2(frame), taken);
      if (taken < 0) return;
      sent_last_cycle[index] = taken;
      sent_beats[index] = b + 1 - start;
      if (channel_stop) return;
    end
  endtask

  // One process drives the channel port; callers hand it a frame and wait.
  int channel_ticket;
  int channel_finished;
  int channel_frame;
  int channel_count;
  int channel_first_beat;
  int channel_last_beat;
  int channel_start;

  initial begin
    channel_ticket = 0;
    channel_finished = 0;
    forever begin
      wait (channel_ticket != channel_finished);
      perform_frame(channel_frame, channel_count, channel_first_beat, channel_last_beat, channel_start);
      channel_finished = channel_ticket;
    end
  end

  task automatic send_frame_beats(input int frame, input int count, input int first_beat,
                                  input int last_beat, input int start = 0);
    need_frame(frame);
    channel_frame = frame;
    channel_count = count;
    channel_first_beat = first_beat;
    channel_last_beat = last_beat;
    channel_start = start;
    channel_ticket++;
    wait (channel_finished == channel_ticket);
  endtask

  task automatic send_frame(input int frame);
    send_frame_beats(frame, BEATS, 0, BEATS - 1);
  endtask

  // Direct drive for runs that place single beats; the channel process
  // must be idle.
  task automatic stream_beats(input int frame, input int from, input int to, output longint taken,
                              output longint longest);
    longint offered;
    taken = -1;
    longest = 0;
    for (int b = from; b < to; b++) begin
      offered = cycle;
      send_beat(beat_data(frame, b), b == 0, b == BEATS - 1, frame_sigma2(frame), taken);
      if (taken - offered > longest) longest = taken - offered;
    end
  endtask

  task automatic offer_beat_at(input longint target, input int frame, input int beat, input bit first,
                               input bit last, output bit on_time);
    longint taken;
    on_time = 0;
    if (cycle > target) begin
      fail($sformatf("beat %0d of frame %0d wanted in cycle %0d, already past", beat, frame, target));
      return;
    end
    while (cycle < target) begin
      channel_idle();
      core_step();
    end
    send_beat(beat_data(frame, beat), first, last, frame_sigma2(frame), taken);
    on_time = taken == target;
    if (!on_time)
      fail($sformatf("beat %0d of frame %0d offered in cycle %0d waited %0d cycles", beat, frame, target, taken - target));
  endtask

  // Returns once the channel process has sent the given number of beats of the frame.
  task automatic wait_beats_sent(input int frame, input int beats);
    while (!(sent_beats[sent_total - 1] >= beats && sent_frame[sent_total - 1] == frame)) core_step();
  endtask

  // COMBINER DRIVER
  bit reading;
  int read_gap_percent;
  bit read_random_order;
  int read_next;
  longint read_once_cycle;       // a single read of pair 0 in this cycle, -1 for none

  initial begin
    comb_rd = 1'b0;
    comb_addr = 8'h0;
    reading = 0;
    read_gap_percent = 0;
    read_random_order = 0;
    read_next = 0;
    read_once_cycle = -1;
    forever begin
      core_step();
      if (cycle == read_once_cycle) begin
        comb_rd = 1'b1;
        comb_addr = 8'h0;
      end else if (reading && (read_gap_percent == 0 || $urandom_range(99) >= read_gap_percent)) begin
        comb_rd = 1'b1;
        comb_addr = 8'(read_random_order ? $urandom_range(PAIRS - 1) : read_next);
        read_next = (read_next + 1) % PAIRS;
      end else begin
        comb_rd = 1'b0;
        comb_addr = 8'($urandom);
      end
    end
  end

  // STROBE DRIVER
  longint strobe_next;           // cycle of the next strobe, -1 for none
  longint strobe_period;         // 0 for single strobes
  bit strobe_always;
  longint strobe_cycles [$];

  initial begin
    sym_strobe = 1'b0;
    strobe_next = -1;
    strobe_period = 0;
    strobe_always = 0;
    forever begin
      core_step();
      if (strobe_always || cycle == strobe_next) begin
        sym_strobe = 1'b1;
        if (cycle == strobe_next) strobe_next = strobe_period > 0 ? strobe_next + strobe_period : -1;
      end else begin
        sym_strobe = 1'b0;
      end
    end
  end

  task automatic strobe_at(input longint target);
    if (target <= cycle + 1) fail($sformatf("strobe wanted at cycle %0d, already past", target));
    strobe_period = 0;
    strobe_next = target;
  endtask

  task automatic strobe_every(input longint period, input longint start);
    strobe_period = period;
    strobe_next = start;
  endtask

  function automatic longint last_strobe_in(input longint low, input longint high);
    for (int i = strobe_cycles.size() - 1; i >= 0; i--) begin
      if (strobe_cycles[i] < low) return -1;
      if (strobe_cycles[i] <= high) return strobe_cycles[i];
    end
    return -1;
  endfunction

  function automatic longint strobe_before(input longint limit);
    for (int i = strobe_cycles.size() - 1; i >= 0; i--) if (strobe_cycles[i] < limit) return strobe_cycles[i];
    return -1;
  endfunction

  // COMBINER SCOREBOARD
  // swap_order lists the frames in the order they must reach the combiner.
  // A read that shows the next frame moves the scoreboard on, which must
  // follow a strobe and must not mix with reads of the old frame after it.
  int swap_order [$];
  int active;                    // index into swap_order, -1 before the first swap
  bit weights_valid_model;       // a swap seen since the last core reset
  bit covered [MAX_SWAPS][PAIRS];
  longint swap_strobe [MAX_SWAPS];
  longint swap_read [MAX_SWAPS];
  longint last_before_read;      // last read that showed the state before a swap
  bit read_presented [8];
  logic [7:0] read_address [8];
  bit read_expect_low [8];
  bit comb_valid_forbidden;      // comb_valid must be low in this cycle
  bit ch_ready_forbidden;

  function automatic bit pair_matches(input int frame, input int address, input logic [1023:0] data);
    return data[511:0] == expected_weights(frame, 2 * address)
        && data[1023:512] == expected_weights(frame, 2 * address + 1);
  endfunction

  function automatic void report_mismatch(input int frame, input int address, input logic [1023:0] data,
                                          input longint presented);
    logic [511:0] expected;
    logic [511:0] actual;
    for (int half = 0; half < 2; half++) begin
      expected = expected_weights(frame, 2 * address + half);
      actual = data[512 * half +: 512];
      if (expected != actual) begin
        fail($sformatf("read of cycle %0d, tone %0d: W differs from frame %0d", presented, 2 * address + half, frame));
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            if (expected[128 * r + 32 * c +: 32] != actual[128 * r + 32 * c +: 32])
              $display("    W[%0d][%0d] expected %08h got %08h", r, c,
                       expected[128 * r + 32 * c +: 32], actual[128 * r + 32 * c +: 32]);
      end
    end
  endfunction

  function automatic int pairs_covered(input int index);
    int count = 0;
    for (int a = 0; a < PAIRS; a++) count += covered[index][a];
    return count;
  endfunction

  function automatic void advance(input longint presented, input int address, input logic [1023:0] data);
    int next = active + 1;
    longint strobe;
    if (next >= swap_order.size() || next >= MAX_SWAPS) begin
      if (active >= 0 && weights_valid_model) report_mismatch(swap_order[active], address, data, presented);
      else fail($sformatf("comb_valid high for the read of cycle %0d with no swap expected since the last core reset",
                          presented));
      return;
    end
    if (!pair_matches(swap_order[next], address, data)) begin
      if (active >= 0 && weights_valid_model) report_mismatch(swap_order[active], address, data, presented);
      else report_mismatch(swap_order[next], address, data, presented);
      return;
    end
    strobe = last_strobe_in(last_before_read - STROBE_TO_READ + 1, presented - STROBE_TO_READ);
    if (strobe < 0)
      fail($sformatf("frame %0d reached the combiner at the read of cycle %0d without a strobe after the read of cycle %0d",
                     swap_order[next], presented, last_before_read));
    if (active >= 0 && weights_valid_model && pairs_covered(active) != PAIRS)
      fail($sformatf("frame %0d left the combiner with only %0d of %0d pairs read",
                     swap_order[active], pairs_covered(active), PAIRS));
    active = next;
    weights_valid_model = 1;
    swap_strobe[active] = strobe;
    swap_read[active] = presented;
    covered[active][address] = 1;
    last_before_read = presented;
    note($sformatf("frame %0d reached the combiner (strobe of cycle %0d, first read of cycle %0d)",
                   swap_order[active], strobe, presented));
  endfunction

  function automatic void check_read(input longint presented, input int address, input bit expect_low);
    if (address >= PAIRS) return;
    if (expect_low) begin
      if (comb_valid) fail($sformatf("comb_valid high for the read of cycle %0d, presented in or just after a core reset", presented));
      return;
    end
    if (!weights_valid_model) begin
      if (!comb_valid) begin
        last_before_read = presented;
        return;
      end
      advance(presented, address, comb_data);
      return;
    end
    if (!comb_valid) begin
      fail($sformatf("comb_valid low for the read of cycle %0d after weights became valid", presented));
      return;
    end
    if (pair_matches(swap_order[active], address, comb_data)) begin
      covered[active][address] = 1;
      if (!(active + 1 < swap_order.size() && pair_matches(swap_order[active + 1], address, comb_data)))
        last_before_read = presented;
      return;
    end
    advance(presented, address, comb_data);
  endfunction

  // CORE MONITOR
  // Runs late in every core cycle, after the inputs were driven and before
  // the next edge, so it sees exactly what the block samples.
  longint beats_taken;           // channel handshakes since the last core reset

  function automatic void core_monitor();
    int slot;
    int old;
    bit deep_reset;

    if (!core_reset_staged) begin
      if (!core_in_reset) core_reset_entry = cycle;
      core_in_reset = 1;
      core_armed = 1;
      weights_valid_model = 0;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_reset_exit = cycle;
      last_before_read = cycle;
    end

    // ch_ready and comb_valid are flops, so they may still show their old
    // value in the first cycle of a reset.
    deep_reset = core_in_reset && cycle > core_reset_entry;
    ch_ready_forbidden = core_armed && (deep_reset || (!core_in_reset && cycle < core_reset_exit + READY_AFTER_RESET));

    slot = int'(cycle % 8);
    read_presented[slot] = comb_rd;
    read_address[slot] = comb_addr;
    read_expect_low[slot] = !core_armed || core_in_reset;
    comb_valid_forbidden = 0;
    if (cycle >= READ_LATENCY && core_armed) begin
      old = int'((cycle - READ_LATENCY) % 8);
      comb_valid_forbidden = deep_reset || !read_presented[old] || read_expect_low[old];
      if (read_presented[old] && !core_in_reset) check_read(cycle - READ_LATENCY, read_address[old], read_expect_low[old]);
    end

    if (sym_strobe) strobe_cycles.push_back(cycle);
    if (core_in_reset) beats_taken = 0;
    else if (ch_valid && ch_ready) beats_taken++;
  endfunction

  initial begin
    core_reset_sampled = 1'b1;
    axi_reset_sampled = 1'b1;
    core_reset_staged = 1'b1;
    core_armed = 0;
    core_in_reset = 0;
    core_reset_entry = 0;
    core_reset_exit = 0;
    beats_taken = 0;
    active = -1;
    weights_valid_model = 0;
    last_before_read = 0;
    comb_valid_forbidden = 0;
    ch_ready_forbidden = 0;
    for (int i = 0; i < 8; i++) begin
      read_presented[i] = 0;
      read_address[i] = 0;
      read_expect_low[i] = 1;
    end
    for (int s = 0; s < MAX_SWAPS; s++) begin
      swap_strobe[s] = -1;
      swap_read[s] = -1;
      for (int a = 0; a < PAIRS; a++) covered[s][a] = 0;
    end
    forever begin
      @(posedge core_clk);
      #(sample_ns);
      core_monitor();
    end
  end

  // AXI MONITOR
  int writes_taken;
  int write_data_taken;
  int writes_answered;
  int reads_taken;
  int reads_answered;
  bit axi_ready_forbidden;

  function automatic void axi_monitor();
    if (!axi_reset_sampled || !core_reset_sampled) axi_armed = 1;
    axi_ready_forbidden = axi_armed && (!axi_reset_sampled || !core_reset_sampled);
    if (!axi_reset_sampled) begin
      if (!axi_in_reset) axi_reset_entry = axi_cycle;
      axi_in_reset = 1;
      writes_taken = 0;
      write_data_taken = 0;
      writes_answered = 0;
      reads_taken = 0;
      reads_answered = 0;
      return;
    end
    axi_in_reset = 0;
    if (!axi_armed) return;
    if (s_axi_bvalid && (writes_answered >= writes_taken || writes_answered >= write_data_taken))
      fail("bvalid with no write outstanding");
    if (s_axi_rvalid && reads_answered >= reads_taken)
      fail("rvalid with no read outstanding");
    if (s_axi_awvalid && s_axi_awready) writes_taken++;
    if (s_axi_wvalid && s_axi_wready) write_data_taken++;
    if (s_axi_bvalid && s_axi_bready) writes_answered++;
    if (s_axi_arvalid && s_axi_arready) reads_taken++;
    if (s_axi_rvalid && s_axi_rready) reads_answered++;
  endfunction

  initial begin
    axi_armed = 0;
    axi_in_reset = 0;
    axi_reset_entry = 0;
    axi_ready_forbidden = 0;
    writes_taken = 0;
    write_data_taken = 0;
    writes_answered = 0;
    reads_taken = 0;
    reads_answered = 0;
    forever begin
      @(posedge axi_clk);
      #(axi_sample_ns);
      axi_monitor();
    end
  end

  // PORT PROTOCOL ASSERTIONS
  bit axi_live;
  assign axi_live = axi_armed && axi_reset_sampled;

  bvalid_held: assert property (@(posedge axi_clk) disable iff (!axi_live)
                                s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("bvalid dropped or bresp changed before bready");
  rvalid_held: assert property (@(posedge axi_clk) disable iff (!axi_live)
                                s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rresp, s_axi_rdata}))
    else fail("rvalid dropped or rdata changed before rready");
  axi_ready_in_reset: assert property (@(posedge axi_clk) axi_ready_forbidden |-> !(s_axi_awready || s_axi_wready || s_axi_arready))
    else fail("an AXI ready output is high while a domain is in reset");
  axi_valid_in_reset: assert property (@(posedge axi_clk) axi_armed && !axi_reset_sampled && axi_cycle > axi_reset_entry |-> !(s_axi_bvalid || s_axi_rvalid))
    else fail("bvalid or rvalid high during an AXI reset");
  ch_ready_in_reset: assert property (@(posedge core_clk) ch_ready_forbidden |-> !ch_ready)
    else fail("ch_ready high while the core is in reset or just left it");
  comb_valid_gated: assert property (@(posedge core_clk) comb_valid_forbidden |-> !comb_valid)
    else fail("comb_valid high without a read four cycles earlier, or during a core reset");

  // AXI MASTER
  // One write and one read may be in flight at once, each in its own
  // process. An AXI reset drops the transfer, as the master is reset too.
  longint write_taken_cycle;     // axi cycle of the last write handshake
  longint read_taken_cycle;

  localparam int AR_CHANNEL = 0;
  localparam int B_CHANNEL = 1;
  localparam int R_CHANNEL = 2;

  // One channel's handshake, with the response ready held low for the given number of axi cycles. An AXI reset or
  // a time-out drops the transfer, and done stays low.
  task automatic await_handshake(input int channel, input logic [11:0] address, input int response_delay,
                                 output bit done);
    int waited;
    bit handshake;
    done = 0;
    waited = 0;
    forever begin
      if (channel == B_CHANNEL) s_axi_bready = waited >= response_delay;
      if (channel == R_CHANNEL) s_axi_rready = waited >= response_delay;
      axi_sample();
      if (!axi_rst_n) break;
      case (channel)
        AR_CHANNEL: handshake = s_axi_arready;
        B_CHANNEL: handshake = s_axi_bvalid && s_axi_bready;
        default: handshake = s_axi_rvalid && s_axi_rready;
      endcase
      if (handshake) begin
        done = 1;
        return;
      end
      axi_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        case (channel)
          AR_CHANNEL: fail($sformatf("read of %03h not taken in %0d axi cycles", address, AXI_TIMEOUT));
          B_CHANNEL: fail($sformatf("no write response for %03h in %0d axi cycles", address, AXI_TIMEOUT));
          default: fail($sformatf("no read response for %03h in %0d axi cycles", address, AXI_TIMEOUT));
        endcase
        break;
      end
    end
    if (channel == B_CHANNEL) axi_write_idle();
    else axi_read_idle();
  endtask

  task automatic perform_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int order, input int response_delay,
                               output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    int waited;
    bit done;
    address_done = 0;
    data_done = 0;
    completed = 0;
    response = 2'bxx;
    axi_step();
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
    end
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_sample();
      if (!axi_rst_n) begin
        axi_write_idle();
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        write_taken_cycle = axi_cycle;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        write_taken_cycle = axi_cycle;
      end
      axi_step();
      if (address_done && s_axi_awvalid) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'($urandom);
      end
      if (data_done && s_axi_wvalid) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h not taken in %0d axi cycles", address, AXI_TIMEOUT));
        axi_write_idle();
        return;
      end
    end
    await_handshake(B_CHANNEL, address, response_delay, done);
    if (!done) return;
    response = s_axi_bresp;
    completed = 1;
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic perform_read(input logic [11:0] address, input int response_delay,
                              output logic [31:0] data, output logic [1:0] response, output bit completed,
                              output longint taken, output longint answered);
    bit done;
    completed = 0;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    await_handshake(AR_CHANNEL, address, 0, done);
    if (!done) return;
    taken = cycle;
    read_taken_cycle = axi_cycle;
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    await_handshake(R_CHANNEL, address, response_delay, done);
    if (!done) return;
    data = s_axi_rdata;
    response = s_axi_rresp;
    answered = cycle;
    completed = 1;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_read_idle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  semaphore write_lock;
  semaphore read_lock;
  int write_ticket;
  int write_finished;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobes;
  int write_order;
  int write_delay;
  logic [1:0] write_response;
  bit write_completed;
  int read_ticket;
  int read_finished;
  logic [11:0] read_request_address;
  int read_delay;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_completed;
  longint read_taken;
  longint read_answered;

  initial begin
    write_lock = new(1);
    read_lock = new(1);
    write_ticket = 0;
    write_finished = 0;
    forever begin
      wait (write_ticket != write_finished);
      perform_write(write_address, write_data, write_strobes, write_order, write_delay,
                    write_response, write_completed);
      write_finished = write_ticket;
    end
  end

  initial begin
    read_ticket = 0;
    read_finished = 0;
    forever begin
      wait (read_ticket != read_finished);
      perform_read(read_request_address, read_delay, read_data, read_response, read_completed,
                   read_taken, read_answered);
      read_finished = read_ticket;
    end
  end

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input int order, input int response_delay,
                                output logic [1:0] response, output bit completed);
    write_lock.get(1);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_order = order;
    write_delay = response_delay;
    write_ticket++;
    wait (write_finished == write_ticket);
    response = write_response;
    completed = write_completed;
    write_lock.put(1);
  endtask

  task automatic axi_read_full(input logic [11:0] address, input int response_delay,
                               output logic [31:0] data, output logic [1:0] response, output bit completed,
                               output longint taken, output longint answered);
    read_lock.get(1);
    read_request_address = address;
    read_delay = response_delay;
    read_ticket++;
    wait (read_finished == read_ticket);
    data = read_data;
    response = read_response;
    completed = read_completed;
    taken = read_taken;
    answered = read_answered;
    read_lock.put(1);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_write_full(address, data, 4'hF, 0, 0, response, completed);
    if (!completed) fail($sformatf("write to %03h did not complete", address));
    else if (response != OKAY) fail($sformatf("write to %03h answered %02b, expected OKAY", address, response));
  endtask

  // A write that an AXI reset may cut short.
  task automatic write_may_drop(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_write_full(address, data, 4'hF, 0, 0, response, completed);
    if (completed && response != OKAY) fail($sformatf("write to %03h answered %02b, expected OKAY", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    longint taken;
    longint answered;
    axi_read_full(address, 0, data, response, completed, taken, answered);
    if (!completed) fail($sformatf("read of %03h did not complete", address));
    else if (response != OKAY) fail($sformatf("read of %03h answered %02b, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic expect_counters(input int solves, input int frame_errors, input int superseded, input int swaps);
    if (solves >= 0) expect_register(SOLVES_ADDRESS, '1, solves, "SOLVES");
    if (frame_errors >= 0) expect_register(FRAME_ERRORS_ADDRESS, '1, frame_errors, "FRAME_ERRORS");
    if (superseded >= 0) expect_register(SUPERSEDED_ADDRESS, '1, superseded, "SUPERSEDED");
    if (swaps >= 0) expect_register(SWAPS_ADDRESS, '1, swaps, "SWAPS");
  endtask

  // Every status register at its reset value, after a core reset.
  task automatic expect_core_reset_values();
    expect_register(STATUS_ADDRESS, 32'h1F, 32'h0, "STATUS after a core reset");
    expect_counters(0, 0, 0, 0);
    expect_register(STALLS_ADDRESS, '1, 0, "STALLS after a core reset");
    expect_register(SOLVE_CYCLES_ADDRESS, '1, 0, "SOLVE_CYCLES after a core reset");
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, 0, "SIGMA2 after a core reset");
  endtask

  task automatic expect_axi_reset_values();
    expect_register(SCRATCH_ADDRESS, '1, 0, "SCRATCH after an AXI reset");
    expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, STROBE_WAIT_RESET, "STROBE_WAIT after an AXI reset");
  endtask

  // Every core register that the interface gives a reset value, over its whole width.
  task automatic expect_core_registers_reset(input string after);
    logic [11:0] address [9] = '{STATUS_ADDRESS, SOLVES_ADDRESS, FRAME_ERRORS_ADDRESS, SUPERSEDED_ADDRESS,
                                 SWAPS_ADDRESS, STALLS_ADDRESS, SOLVE_CYCLES_ADDRESS, SIGMA2_ADDRESS,
                                 COUNTER_CLEAR_ADDRESS};
    string name [9] = '{"STATUS", "SOLVES", "FRAME_ERRORS", "SUPERSEDED", "SWAPS", "STALLS", "SOLVE_CYCLES",
                        "SIGMA2", "COUNTER_CLEAR"};
    expect_register(ID_ADDRESS, '1, ID_VALUE, {"ID after ", after});
    foreach (address[i]) expect_register(address[i], '1, 0, {name[i], " after ", after});
  endtask

  // CONFIGURATION
  int lanes;
  int tone_period;

  task automatic read_config();
    logic [31:0] data;
    expect_register(ID_ADDRESS, '1, ID_VALUE, "ID");
    read_register(CONFIG_ADDRESS, data);
    lanes = data[3:0];
    tone_period = data[15:8];
    if (lanes < 3 || lanes > 5) fail($sformatf("CONFIG gives %0d lanes", lanes));
    if (lanes > 0 && tone_period != (160 + lanes - 1) / lanes)
      fail($sformatf("CONFIG gives T = %0d for %0d lanes", tone_period, lanes));
    if (data[24:16] != TONES) fail($sformatf("CONFIG gives %0d tones", data[24:16]));
    note($sformatf("CONFIG %08h: %0d lanes, T = %0d", data, lanes, tone_period));
  endtask

  // SOLVE TRACKING
  // The poller reads SOLVES, and on a new count fetches that solve's
  // SOLVE_CYCLES, long before the next solve can complete.
  int solves_seen;
  longint solve_cycles [MAX_SENT];
  longint ready_seen [MAX_SENT];   // earliest read answer that showed the solve done
  longint not_ready_seen [MAX_SENT]; // latest read start that showed it not yet done
  bit polling;
  int poll_gap;                    // core cycles between polls

  task automatic poll_solves();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint taken;
    longint answered;
    while (polling) begin
      axi_read_full(SOLVES_ADDRESS, 0, data, response, completed, taken, answered);
      if (completed && data > solves_seen) begin
        if (data != solves_seen + 1) fail($sformatf("SOLVES jumped from %0d to %0d", solves_seen, data));
        ready_seen[solves_seen] = answered;
        read_register(SOLVE_CYCLES_ADDRESS, value);
        solve_cycles[solves_seen] = value;
        note($sformatf("solve %0d done, SOLVE_CYCLES %0d", solves_seen, value));
        solves_seen = data;
      end else if (completed && solves_seen < MAX_SENT) begin
        not_ready_seen[solves_seen] = taken;
      end
      core_steps(poll_gap);
    end
  endtask

  task automatic wait_solves(input int count, input longint limit);
    longint start = cycle;
    while (solves_seen < count) begin
      core_step();
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d solves done after %0d cycles", solves_seen, count, limit));
        finish_run();
      end
    end
  endtask

  // Waits until swap_order[index] is active and every pair has been read.
  task automatic wait_combiner(input int index, input longint limit);
    longint start = cycle;
    while (!(active >= index && (active > index || pairs_covered(index) == PAIRS))) begin
      core_step();
      if (cycle - start > limit) begin
        fail($sformatf("frame %0d (swap %0d) not seen at the combiner after %0d cycles",
                       index < swap_order.size() ? swap_order[index] : -1, index, limit));
        finish_run();
      end
    end
  endtask

  function automatic void check_combiner_done();
    if (active != swap_order.size() - 1)
      fail($sformatf("%0d of %0d expected frames reached the combiner", active + 1, swap_order.size()));
    else if (active >= 0 && pairs_covered(active) != PAIRS)
      fail($sformatf("frame %0d: only %0d of %0d pairs read", swap_order[active], pairs_covered(active), PAIRS));
  endfunction

  // IDLE UNITS
`ifdef RTL_PROBES
  // The activity terms are nets of the RTL top that a flat netlist does not keep, so these probes build only with
  // RTL_PROBES. Lane terms take the low five bits, zero above LANES.
  localparam int LANE_TERMS = 5;
  localparam int RSQRT_TERM = 5;
  localparam int PORT_TERM = 6;
  localparam int READ_TERM = 7;
  localparam int SEQUENCER_TERM = 8;
  localparam int AXI_TERM = 9;
  logic [9:0] terms_seen;        // terms that were high outside a reset

  function automatic logic [9:0] unit_terms();
    return {dut.axi_run, dut.sequencer_run, dut.read_run, dut.port_run, dut.rsqrt_run, LANE_TERMS'(dut.lane_run)};
  endfunction

  function automatic string term_name(input int index);
    case (index)
      RSQRT_TERM: return "rsqrt_run";
      PORT_TERM: return "port_run";
      READ_TERM: return "read_run";
      SEQUENCER_TERM: return "sequencer_run";
      AXI_TERM: return "axi_run";
      default: return $sformatf("lane_run[%0d]", index);
    endcase
  endfunction

  initial begin
    terms_seen = '0;
    forever begin
      @(posedge core_clk);
      #(sample_ns);
      if (core_reset_staged && axi_reset_sampled) terms_seen = terms_seen | unit_terms();
    end
  end

  // READ ACTIVITY COPIES
  // Each capture bank and output slice of the weight store loads on its own copy of read_run, which must equal
  // read_run in every cycle from the second cycle of the first core reset on, in reset too.
  function automatic logic [15:0] read_copies();
    return {dut.weight_store.output_slice[7].load, dut.weight_store.output_slice[6].load,
            dut.weight_store.output_slice[5].load, dut.weight_store.output_slice[4].load,
            dut.weight_store.output_slice[3].load, dut.weight_store.output_slice[2].load,
            dut.weight_store.output_slice[1].load, dut.weight_store.output_slice[0].load,
            dut.weight_store.capture[7].load, dut.weight_store.capture[6].load,
            dut.weight_store.capture[5].load, dut.weight_store.capture[4].load,
            dut.weight_store.capture[3].load, dut.weight_store.capture[2].load,
            dut.weight_store.capture[1].load, dut.weight_store.capture[0].load};
  endfunction

  int copy_checks;
  logic [15:0] copies_reported;

  initial begin
    copy_checks = 0;
    copies_reported = '0;
    forever begin
      logic [15:0] copies;
      @(posedge core_clk);
      #(sample_ns);
      copies = read_copies();
      if (!core_armed || cycle <= core_reset_entry + 1 || $isunknown(copies) || $isunknown(dut.read_run)) continue;
      copy_checks++;
      for (int k = 0; k < 16; k++)
        if (copies[k] != dut.read_run && !copies_reported[k]) begin
          string bank;
          if (k < 8) bank = "capture";
          else bank = "output_slice";
          fail($sformatf("weight_store.%s[%0d] load is %b while read_run is %b at cycle %0d", bank, k % 8,
                         copies[k], dut.read_run, cycle));
          copies_reported[k] = 1'b1;
        end
    end
  end
`endif

  int idle_checks;

  // Waits until no frame is open, no solve is queued or writing and no half is ready, then presents a beat outside
  // a frame, a read of pair 0 and a strobe in one cycle and keeps every port quiet for IDLE_WATCH cycles. The beat
  // is dropped. With swap set, a ready half whose wait has expired must be waiting, and the strobe swaps it in;
  // otherwise the strobe finds no ready half. ch_ready must stay high throughout.
  task automatic expect_idle_units(input string where, input bit swap = 0);
    logic [31:0] data;
    longint start;
    longint last;
    bit ready_low;
`ifdef RTL_PROBES
    logic [9:0] terms;
    logic [9:0] held;
`endif
    reading = 0;
    strobe_always = 0;
    strobe_every(0, -1);
    start = cycle;
`ifdef RTL_PROBES
    terms_seen[AXI_TERM] = 1'b0;
`endif
    forever begin
      read_register(STATUS_ADDRESS, data);
      if ((data & STATUS_BUSY) == (swap ? 32'(1 << SHADOW_READY_BIT) : 32'h0)) break;
      if (cycle - start > 3 * SOLVE_LIMIT) begin
        fail($sformatf("%s: STATUS still %08h after %0d cycles, so the block never went idle", where, data,
                       cycle - start));
        return;
      end
      core_steps(64);
    end
`ifdef RTL_PROBES
    if (!terms_seen[AXI_TERM]) fail($sformatf("%s: axi_run stayed low through a STATUS read", where));
`endif

    last = cycle + 2;
    read_once_cycle = last;
    strobe_at(last);
    wait_until_cycle(last);
    ch_valid = 1'b1;
    ch_first = 1'b0;
    ch_last = 1'b0;
    ch_data = {$urandom, $urandom, $urandom, $urandom};
    sigma2 = 16'($urandom);
    ready_low = 0;
`ifdef RTL_PROBES
    held = '0;
`endif
    for (int offset = 0; offset < IDLE_WATCH; offset++) begin
      core_sample();
      if (!ch_ready && !ready_low) begin
        fail($sformatf("%s: ch_ready low %0d cycles after the last beat of an idle block", where, offset));
        ready_low = 1;
      end
`ifdef RTL_PROBES
      terms = unit_terms();
      if (offset == 0)
        for (int k = PORT_TERM; k <= SEQUENCER_TERM; k++)
          if (!terms[k]) fail($sformatf("%s: %s low in the cycle of a beat, read and strobe", where, term_name(k)));
      if (offset >= IDLE_SETTLE)
        for (int k = 0; k < 10; k++)
          if (terms[k] && !held[k]) begin
            fail($sformatf("%s: %s high %0d cycles after the last port event of an idle block (limit %0d)", where,
                           term_name(k), offset, IDLE_SETTLE - 1));
            held[k] = 1'b1;
          end
`endif
      core_step();
      if (offset == 0) channel_idle();
    end
    idle_checks++;
    note($sformatf("%s: beat, read and strobe in cycle %0d, then %0d quiet cycles", where, last, IDLE_WATCH - 1));
  endtask

  // START AND END
  task automatic start_run();
    hold_inputs_idle(1'b0, 1'b0, 1'b0);
    failures = 0;
    channel_gap_percent = 0;
    channel_sweep = 0;
    channel_tone_due = 0;
    channel_garbage = 0;
    sent_total = 0;
    channel_stop = 0;
    write_taken_cycle = -1;
    read_taken_cycle = -1;
    solves_seen = 0;
    polling = 0;
    poll_gap = 16;
    lanes = 0;
    tone_period = 40;
    idle_checks = 0;
    for (int i = 0; i < MAX_SENT; i++) begin
      solve_cycles[i] = -1;
      ready_seen[i] = -1;
      not_ready_seen[i] = -1;
      sent_last_cycle[i] = -1;
      sent_frame[i] = -1;
      sent_beats[i] = 0;
    end
    load_vectors();
    if (failures > 0) finish_run();

    // Both resets are held from time 0 at their minimum lengths.
    core_steps(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_step();
  endtask

  task automatic finish_run();
    if (failures > 0) $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    else $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  longint watchdog_cycles;
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    @(posedge core_clk);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // TESTS

  // Four typical frames in turn from the given one, each checked against tests/cases
  task automatic take_typical_frames(input int first, output int frame_a, output int frame_b, output int frame_c,
                                     output int frame_d);
    frame_a = typical_frame[first % TYPICAL_FRAMES];
    frame_b = typical_frame[(first + 1) % TYPICAL_FRAMES];
    frame_c = typical_frame[(first + 2) % TYPICAL_FRAMES];
    frame_d = typical_frame[(first + 3) % TYPICAL_FRAMES];
    need_frame(frame_a);
    need_frame(frame_b);
    need_frame(frame_c);
    need_frame(frame_d);
    read_config();
  endtask

  // A frame that must reach the combiner after those already listed
  task automatic expect_swap(input int frame);
    need_frame(frame);
    swap_order.push_back(frame);
  endtask

  // Port-visible bounds of one solve's last weight write (the cycle in which
  // it lands, SOLVE_CYCLES after the last beat): a strobe in that cycle or
  // later swaps the half in and one before it does not, and each poll of
  // SOLVES answered after or started before the write.
  function automatic longint check_solve_cycles(input int index, input int swap);
    longint last_write;
    longint lower;
    longint upper;
    if (solve_cycles[index] < 0) begin
      fail($sformatf("SOLVE_CYCLES of solve %0d never read", index));
      return -1;
    end
    last_write = sent_last_cycle[index] + solve_cycles[index];
    upper = swap_strobe[swap];
    lower = strobe_before(swap_strobe[swap]) + 1;
    if (ready_seen[index] >= 0 && ready_seen[index] < upper) upper = ready_seen[index];
    if (not_ready_seen[index] >= 0 && not_ready_seen[index] - 4 > lower) lower = not_ready_seen[index] - 4;
    if (last_write < lower || last_write > upper)
      fail($sformatf("solve %0d: SOLVE_CYCLES %0d puts the last write in cycle %0d, the ports bound it to %0d..%0d",
                     index, solve_cycles[index], last_write, lower, upper));
    else
      note($sformatf("solve %0d: last write in cycle %0d, port bounds %0d..%0d", index, last_write, lower, upper));
    return solve_cycles[index];
  endfunction

  // WORKLOAD
  task automatic test_workload();
    localparam int FRAMES = 4;
    longint worst;
    longint value;
    read_config();
    for (int i = 0; i < FRAMES; i++) expect_swap(typical_frame[i]);
    reading = 1;
    strobe_every(256, cycle + 100);
    polling = 1;
    poll_gap = 32;
    fork
      poll_solves();
      begin
        for (int i = 0; i < FRAMES; i++) send_frame(typical_frame[i]);
        wait_solves(FRAMES, 2 * SOLVE_LIMIT);
        wait_combiner(FRAMES - 1, 2000);
        polling = 0;
      end
    join
    check_combiner_done();
    expect_counters(FRAMES, 0, 0, FRAMES);
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(typical_frame[FRAMES - 1]), "SIGMA2");
    expect_register(STATUS_ADDRESS, 32'h1F, {FRAMES % 2 == 1, 1'b1}, "STATUS at the end");

    worst = 0;
    for (int i = 0; i < FRAMES; i++) begin
      value = check_solve_cycles(i, i);
      if (value > worst) worst = value;
    end
    $display("FIGURE solve_cycles %0d", worst);
    if (worst > SOLVE_LIMIT) fail($sformatf("solve_cycles %0d over the limit of %0d", worst, SOLVE_LIMIT));
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] config_value;
    logic [31:0] scratch;
    logic [31:0] update;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    longint taken;
    longint answered;
    int met;
    logic [11:0] read_only [10] = '{ID_ADDRESS, CONFIG_ADDRESS, STATUS_ADDRESS, SOLVES_ADDRESS,
                                    FRAME_ERRORS_ADDRESS, SUPERSEDED_ADDRESS, SWAPS_ADDRESS,
                                    STALLS_ADDRESS, SOLVE_CYCLES_ADDRESS, SIGMA2_ADDRESS};
    logic [11:0] unmapped [8] = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h42C, 12'h800, 12'hFFC};

    read_config();
    read_register(CONFIG_ADDRESS, config_value);
    expect_core_reset_values();
    expect_axi_reset_values();

    // read-only registers ignore writes
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFFFFFF);
    expect_register(ID_ADDRESS, '1, ID_VALUE, "ID after a write");
    expect_register(CONFIG_ADDRESS, '1, config_value, "CONFIG after a write");
    expect_core_reset_values();

    // SCRATCH byte strobes
    scratch = 32'h01234567;
    write_register(SCRATCH_ADDRESS, scratch);
    expect_register(SCRATCH_ADDRESS, '1, scratch, "SCRATCH");
    for (int k = 0; k < 4; k++) begin
      axi_write_full(SCRATCH_ADDRESS, 32'hFFFFFFFF ^ (32'h5A << (8 * k)), 4'(1 << k), 0, 0, response, completed);
      if (!completed || response != OKAY) fail("SCRATCH write with one byte strobe not answered OKAY");
      scratch[8 * k +: 8] = 8'hFF ^ 8'h5A;
      expect_register(SCRATCH_ADDRESS, '1, scratch, $sformatf("SCRATCH after a write of byte %0d", k));
    end
    axi_write_full(SCRATCH_ADDRESS, 32'h0, 4'h0, 0, 0, response, completed);
    expect_register(SCRATCH_ADDRESS, '1, scratch, "SCRATCH after a write with no byte strobe");
    axi_write_full(SCRATCH_ADDRESS, 32'h3C3C3C3C, 4'b1010, 0, 0, response, completed);
    scratch = {8'h3C, scratch[23:16], 8'h3C, scratch[7:0]};
    expect_register(SCRATCH_ADDRESS, '1, scratch, "SCRATCH after a write of bytes 1 and 3");

    // address and data in either order, and slow response ready
    for (int order = 0; order < 3; order++) begin
      scratch = 32'hA0000000 + order;
      axi_write_full(SCRATCH_ADDRESS, scratch, 4'hF, order, order, response, completed);
      if (!completed || response != OKAY) fail($sformatf("SCRATCH write in order %0d failed", order));
      axi_read_full(SCRATCH_ADDRESS, 3 - order, data, response, completed, taken, answered);
      if (!completed || response != OKAY || data != scratch)
        fail($sformatf("SCRATCH reads %08h after a write in order %0d, expected %08h", data, order, scratch));
    end

    // STROBE_WAIT
    write_register(STROBE_WAIT_ADDRESS, 32'h00001234);
    expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, 32'h1234, "STROBE_WAIT");
    axi_write_full(STROBE_WAIT_ADDRESS, 32'hFFFFAB00, 4'b0010, 0, 0, response, completed);
    expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, 32'hAB34, "STROBE_WAIT after a write of byte 1");
    axi_write_full(STROBE_WAIT_ADDRESS, 32'hFFFFFFFF, 4'b1100, 0, 0, response, completed);
    expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, 32'hAB34, "STROBE_WAIT after a write of bytes 2 and 3");
    write_register(STROBE_WAIT_ADDRESS, STROBE_WAIT_RESET);

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read_full(unmapped[i], 0, data, response, completed, taken, answered);
      if (!completed || response != SLVERR || data != 0)
        fail($sformatf("read of unmapped %03h gave %08h with %02b, expected 0 with SLVERR", unmapped[i], data, response));
      axi_write_full(unmapped[i], 32'hFFFFFFFF, 4'hF, i % 3, 0, response, completed);
      if (!completed || response != SLVERR)
        fail($sformatf("write to unmapped %03h answered %02b, expected SLVERR", unmapped[i], response));
    end
    expect_register(SCRATCH_ADDRESS, '1, scratch, "SCRATCH after writes to unmapped addresses");
    expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, STROBE_WAIT_RESET, "STROBE_WAIT after writes to unmapped addresses");
    expect_core_reset_values();

    // a read and a write of SCRATCH taken in one axi cycle
    met = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      update = 32'h11110000 + attempt;
      fork
        axi_write_full(SCRATCH_ADDRESS, update, 4'hF, 0, 0, response, completed);
        begin
          if (attempt % 2 == 1) axi_step();
          axi_read_full(SCRATCH_ADDRESS, 0, data, read_response, read_completed, taken, answered);
        end
      join
      if (write_taken_cycle == read_taken_cycle) begin
        met++;
        if (data != scratch)
          fail($sformatf("read taken with a write of SCRATCH returned %08h, expected the old %08h", data, scratch));
      end
      scratch = update;
    end
    if (met == 0) fail("a read and a write of SCRATCH were never taken in one axi cycle");
    expect_register(SCRATCH_ADDRESS, '1, scratch, "SCRATCH after the read and write races");

    // frame state and errors over AXI
    need_frame(typical_frame[0]);
    need_frame(typical_frame[1]);
    send_frame_beats(typical_frame[0], 100, 0, -1);
    core_steps(8);
    expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT), 32'(1 << IN_FRAME_BIT), "STATUS in_frame inside a frame");
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(typical_frame[0]), "SIGMA2 inside a frame");
    send_frame_beats(typical_frame[0], 20, -1, 119, 100);
    core_steps(8);
    expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT), 32'h0, "STATUS in_frame after a short frame");
    for (int k = 0; k < 2; k++) send_frame_beats(typical_frame[1], 8, 0, 7);
    core_steps(8);
    expect_counters(0, 3, 0, 0);
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(typical_frame[1]), "SIGMA2 after the last frame");

    // COUNTER_CLEAR
    expect_register(COUNTER_CLEAR_ADDRESS, '1, 0, "COUNTER_CLEAR");
    for (int k = 0; k < 5; k++) begin
      if (k == 1) continue;
      write_register(COUNTER_CLEAR_ADDRESS, 32'(1 << k));
      expect_counters(0, 3, 0, 0);
    end
    write_register(COUNTER_CLEAR_ADDRESS, 32'h2);
    expect_counters(0, 0, 0, 0);
    expect_register(SCRATCH_ADDRESS, '1, scratch, "SCRATCH after COUNTER_CLEAR");
  endtask

  // RESET WITH EVERY UNIT IDLE
  // A short frame counts a frame error. Two frames back to back with STROBE_WAIT at 0 and no strobe stall a lane at
  // the boundary, and the second supersedes the first's ready half. One strobe then swaps the second in, which
  // leaves every status register off its reset value.
  task automatic load_status(input int frame_bad, input int frame_first, input int frame_second);
    logic [31:0] data;
    longint start;
    need_frame(frame_bad);
    need_frame(frame_first);
    need_frame(frame_second);
    write_register(STROBE_WAIT_ADDRESS, 32'h0);
    swap_order.push_back(frame_second);
    reading = 1;
    send_frame_beats(frame_bad, 6, 0, 5);
    send_frame(frame_first);
    send_frame(frame_second);
    start = cycle;
    do begin
      core_steps(256);
      read_register(SOLVES_ADDRESS, data);
      if (cycle - start > 2 * SOLVE_LIMIT) begin
        fail($sformatf("SOLVES %0d of 2 after %0d cycles", data, cycle - start));
        finish_run();
      end
    end while (data < 2);
    expect_idle_units("at the swap of the second frame", 1);
    reading = 1;
    wait_combiner(swap_order.size() - 1, 2000);

    expect_counters(2, 1, 1, 1);
    expect_register(STATUS_ADDRESS, 32'h1F, 32'(1 << WEIGHTS_VALID_BIT | 1 << ACTIVE_HALF_BIT),
                    "STATUS after the second frame was swapped in");
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(frame_second), "SIGMA2 of the second frame");
    read_register(STALLS_ADDRESS, data);
    if (data == 0) fail("STALLS is 0 after a boundary between back-to-back solves");
    read_register(SOLVE_CYCLES_ADDRESS, data);
    if (data == 0) fail("SOLVE_CYCLES is 0 after two solves");
  endtask

  // The core domain leaves reset in the cycle after B, and nothing holds a beat, so ch_ready is high from the cycle
  // after that.
  task automatic expect_ready_after_reset(input int count);
    core_sample();
    while (!core_reset_staged) begin
      core_step();
      core_sample();
    end
    for (int k = 0; k < count; k++) begin
      core_step();
      core_sample();
      if (!ch_ready) begin
        fail($sformatf("ch_ready low %0d cycles after the core domain left an idle reset", k + 1));
        break;
      end
    end
    core_step();
  endtask

  // The first frame after an idle reset is solved and reaches the combiner. Every unit must be idle before it.
  task automatic solve_after_idle_reset(input int frame, input string where, input int gap_percent,
                                        input longint strobe_start);
    swap_order.push_back(frame);
    expect_idle_units(where);
    reading = 1;
    read_gap_percent = gap_percent;
    strobe_every(256, cycle + strobe_start);
    send_frame(frame);
    wait_combiner(1, 2 * SOLVE_LIMIT);
    expect_counters(1, 0, 0, 1);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int frame_a;
    int frame_b;
    int frame_c;
    int frame_d;
    logic [31:0] data;
    take_typical_frames(0, frame_a, frame_b, frame_c, frame_d);
    channel_garbage = 1;

    // every status register off its reset value, then a core reset with every unit idle
    load_status(frame_b, frame_a, frame_d);
    write_register(SCRATCH_ADDRESS, 32'hC0DE0001);
    write_register(STROBE_WAIT_ADDRESS, 32'h00000800);
    expect_idle_units("before the idle core reset");
    drive_core_reset(CORE_RESET_CYCLES);
    fork
      expect_ready_after_reset(16);
      begin
        expect_core_reset_values();
        expect_core_registers_reset("an idle core reset");
        expect_register(SCRATCH_ADDRESS, '1, 32'hC0DE0001, "SCRATCH after a core reset");
        expect_register(STROBE_WAIT_ADDRESS, '1, 32'h0800, "STROBE_WAIT after a core reset");
      end
    join

    // A solved after the idle reset
    solve_after_idle_reset(frame_a, "after the idle core reset", 0, 20);

    // reset at beat 602 of B with an AXI write in flight; C follows at once
    swap_order.push_back(frame_c);
    fork
      send_frame(frame_b);
      begin
        wait_beats_sent(frame_b, 602);
        channel_stop = 1;
        fork
          write_register(SCRATCH_ADDRESS, 32'hC0DE0002);
        join_none
        drive_core_reset(CORE_RESET_CYCLES);
        channel_stop = 0;
      end
    join
    fork
      send_frame(frame_c);
      begin
        read_register(STATUS_ADDRESS, data);
        if (data[2:0] != 0) fail($sformatf("STATUS %08h in the first cycle after a core reset", data));
        expect_counters(0, 0, 0, 0);
        expect_register(STALLS_ADDRESS, '1, 0, "STALLS after a core reset");
        expect_register(SOLVE_CYCLES_ADDRESS, '1, 0, "SOLVE_CYCLES after a core reset");
        expect_register(SCRATCH_ADDRESS, '1, 32'hC0DE0002, "SCRATCH written across a core reset");
      end
    join
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(frame_c), "SIGMA2 of the frame after the reset");
    wait_combiner(2, 2 * SOLVE_LIMIT);
    check_combiner_done();
    expect_counters(1, 0, 0, 1);
  endtask

  // AXI RESET
  task automatic test_reset_axi();
    int frame_a;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint taken;
    longint answered;
    frame_a = typical_frame[1];
    need_frame(frame_a);
    read_config();
    write_register(SCRATCH_ADDRESS, 32'h5EED0001);
    write_register(STROBE_WAIT_ADDRESS, 32'h00000300);
    swap_order.push_back(frame_a);
    reading = 1;
    strobe_every(256, cycle + 30);
    send_frame(frame_a);

    // in each axi cycle of a write and of a read, while the core solves
    for (int offset = 0; offset < 6; offset++) begin
      write_register(SCRATCH_ADDRESS, 32'h5EED0100 + offset);
      fork
        axi_write_full(SCRATCH_ADDRESS, 32'h5EED0200 + offset, 4'hF, offset % 3, offset % 2, response, completed);
        axi_read_full(SOLVES_ADDRESS, offset % 2, data, response, completed, taken, answered);
        begin
          repeat (offset) axi_step();
          drive_axi_reset(AXI_RESET_CYCLES);
        end
      join
      axi_read_full(SCRATCH_ADDRESS, 0, data, response, completed, taken, answered);
      if (!completed || response != OKAY || data != 0)
        fail($sformatf("SCRATCH read in the first cycle after an AXI reset gave %08h, %02b", data, response));
      expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, STROBE_WAIT_RESET, "STROBE_WAIT after an AXI reset");
      write_register(STROBE_WAIT_ADDRESS, 32'h00000300);
    end
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(frame_a), "SIGMA2 across AXI resets");
    expect_counters(0, 0, 0, 0);

    // a longer reset while the combiner reads valid weights
    wait_combiner(0, 2 * SOLVE_LIMIT);
    fork
      write_may_drop(SCRATCH_ADDRESS, 32'h5EED0300);
    join_none
    core_steps(3);
    drive_axi_reset(3 * AXI_RESET_CYCLES);
    write_register(SCRATCH_ADDRESS, 32'h5EED0400);
    expect_register(SCRATCH_ADDRESS, '1, 32'h5EED0400, "SCRATCH");
    core_steps(400);
    check_combiner_done();
    expect_counters(1, 0, 0, 1);
  endtask

  // BOTH RESETS FROM A RANDOM START
  task automatic test_reset_both();
    int frame_a;
    int frame_b;
    int frame_c;
    logic [31:0] data;
    frame_a = typical_frame[2];
    frame_b = typical_frame[3];
    frame_c = typical_frame[0];
    need_frame(frame_a);
    need_frame(frame_b);
    need_frame(frame_c);
    read_config();
    expect_core_reset_values();
    expect_core_registers_reset("power-up");
    expect_axi_reset_values();
    expect_register(STROBE_WAIT_ADDRESS, '1, STROBE_WAIT_RESET, "STROBE_WAIT after power-up");
    expect_idle_units("after power-up");
    channel_garbage = 1;

    // every register of both domains off its reset value, then both resets with every unit idle
    load_status(frame_b, frame_c, frame_a);
    write_register(SCRATCH_ADDRESS, 32'hB0B00002);
    write_register(STROBE_WAIT_ADDRESS, 32'h00000600);
    expect_idle_units("before the idle resets of both domains");
    drive_both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    fork
      expect_ready_after_reset(16);
      begin
        read_register(ID_ADDRESS, data);
        if (data != ID_VALUE) fail("ID read in the first cycle after idle resets of both domains");
        expect_core_registers_reset("idle resets of both domains");
        expect_axi_reset_values();
        expect_register(STROBE_WAIT_ADDRESS, '1, STROBE_WAIT_RESET, "STROBE_WAIT after idle resets of both domains");
      end
    join

    // B solved after the idle resets
    solve_after_idle_reset(frame_b, "after the idle resets of both domains", 10, 77);

    // both at their minimum length at beat 700 of B; B's other beats are dropped
    swap_order.push_back(frame_c);
    write_register(SCRATCH_ADDRESS, 32'hB0B00001);
    fork
      send_frame(frame_b);
      begin
        wait_beats_sent(frame_b, 700);
        fork
          write_may_drop(STROBE_WAIT_ADDRESS, 32'h00000500);
        join_none
        drive_both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
        read_register(ID_ADDRESS, data);
        if (data != ID_VALUE) fail("ID read in the first cycle after both resets");
        expect_core_reset_values();
        expect_axi_reset_values();
      end
    join
    expect_core_reset_values();
    send_frame(frame_c);
    wait_combiner(2, 2 * SOLVE_LIMIT);
    check_combiner_done();
    expect_counters(1, 0, 0, 1);
  endtask

  // RESETS ACROSS AXI TRANSFERS
  // A core reset, an AXI reset or both fall in each core cycle of a write
  // and of a read; the pins move on core edges between the axi edges too.
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [1:0] response;
    bit completed;
    bit read_completed;
    longint taken;
    longint answered;
    read_config();
    scratch = 32'h0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        axi_step();
        fork
          begin
            axi_write_full(SCRATCH_ADDRESS, 32'h7A000000 + 256 * kind + offset, 4'hF, offset % 3, 0,
                           response, completed);
            axi_read_full(SIGMA2_ADDRESS, 0, data, response, read_completed, taken, answered);
          end
          begin
            core_steps(offset);
            if (kind != 1) core_rst_n = 1'b0;
            if (kind != 0) axi_rst_n = 1'b0;
            core_steps(CORE_RESET_CYCLES);
            core_rst_n = 1'b1;
            axi_rst_n = 1'b1;
          end
        join
        if (kind == 0) begin
          if (!completed || response != OKAY) fail($sformatf("write across a core reset at offset %0d lost", offset));
          scratch = 32'h7A000000 + offset;
        end else begin
          scratch = 32'h0;
        end
        axi_read_full(SCRATCH_ADDRESS, 0, data, response, read_completed, taken, answered);
        if (!read_completed || response != OKAY || data != scratch)
          fail($sformatf("SCRATCH %08h after reset kind %0d at offset %0d, expected %08h", data, kind, offset, scratch));
        expect_register(SOLVES_ADDRESS, '1, 0, "SOLVES after the reset");
        expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, STROBE_WAIT_RESET, "STROBE_WAIT");
      end
    end

    // core reset in each cycle of a STROBE_WAIT write, which the core uses
    for (int offset = 0; offset < 8; offset++) begin
      axi_step();
      fork
        write_register(STROBE_WAIT_ADDRESS, 32'h00000100 + offset);
        begin
          core_steps(offset);
          core_rst_n = 1'b0;
          core_steps(CORE_RESET_CYCLES);
          core_rst_n = 1'b1;
        end
      join
      expect_register(STROBE_WAIT_ADDRESS, 32'hFFFF, 32'h0100 + offset, "STROBE_WAIT written across a core reset");
    end
    expect_core_reset_values();
  endtask

  // FRAME ERRORS
  // Each run takes the typical frames in turn from the given one: an errored frame, a good one, a second errored one
  // and a second good one. Only the good frames reach the combiner, which reads with the given gap.
  task automatic start_frame_errors(input int first, input int gap_percent, output int bad_a, output int good_a,
                                    output int bad_b, output int good_b);
    take_typical_frames(first, bad_a, good_a, bad_b, good_b);
    channel_garbage = 1;
    swap_order.push_back(good_a);
    swap_order.push_back(good_b);
    reading = 1;
    read_gap_percent = gap_percent;
    strobe_every(256, cycle + 10);
  endtask

  task automatic expect_good_frames(input int frame_errors, input int swaps);
    wait_combiner(1, 3 * SOLVE_LIMIT);
    core_steps(200);
    check_combiner_done();
    expect_counters(2, frame_errors, 0, swaps);
  endtask

  task automatic expect_stalls();
    logic [31:0] data;
    read_register(STALLS_ADDRESS, data);
    note($sformatf("STALLS %0d", data));
    if (data == 0) fail("STALLS is 0 after lanes started off the grid");
  endtask

  // FRAME ERRORS: SHORT FRAMES
  task automatic test_frame_short();
    int bad_a;
    int bad_b;
    int good_a;
    int good_b;
    start_frame_errors(0, 25, bad_a, good_a, bad_b, good_b);
    read_random_order = 1;

    // ch_last at the end of tone 150, a few stray beats, then a good frame
    send_frame_beats(bad_a, 604, 0, 603);
    send_frame_beats(bad_a, 6, -1, -1, 604);
    core_steps(4);
    expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT), 32'h0, "STATUS in_frame after a short frame");
    expect_register(FRAME_ERRORS_ADDRESS, '1, 1, "FRAME_ERRORS after a short frame");

    // the good frame starts slowly, so lanes start off the dispatch grid
    channel_gap_percent = 93;
    fork
      send_frame(good_a);
      begin
        wait_beats_sent(good_a, 160);
        channel_gap_percent = 0;
      end
    join

    // Short frames back to back behind the running solve, so the port is
    // blocked when each error comes: ch_last in the middle of tone 150, then
    // just after the last beat of tones 150, 151 and 152, with the skid
    // entries at a different phase each time.
    send_frame_beats(bad_b, 603, 0, 602);
    send_frame_beats(bad_b, 24, -1, -1, 603);
    send_frame_beats(bad_b, 605, 0, 604);
    send_frame_beats(bad_a, 610, 0, 609);
    send_frame_beats(bad_b, 614, 0, 613);
    send_frame(good_b);
    expect_good_frames(5, -1);
    expect_stalls();
  endtask

  // FRAME ERRORS: LONG FRAME AND A FIRST BEAT INSIDE A FRAME
  task automatic test_frame_long();
    int bad_a;
    int bad_b;
    int good_a;
    int good_b;
    start_frame_errors(3, 5, bad_a, good_a, bad_b, good_b);

    // 1,420 beats, ch_last on the last: closed at beat 1,407, the rest dropped
    send_frame_beats(bad_a, BEATS + 12, 0, BEATS + 11);
    core_steps(4);
    expect_register(FRAME_ERRORS_ADDRESS, '1, 1, "FRAME_ERRORS after a long frame");
    expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT), 32'h0, "STATUS in_frame after a long frame");

    // ch_first with ch_last on one beat, inside a frame and outside one
    send_frame_beats(bad_b, 300, 0, -1);
    send_frame_beats(bad_b, 1, 300, 300, 300);
    send_frame_beats(bad_b, 1, 0, 0);
    core_steps(4);
    expect_register(FRAME_ERRORS_ADDRESS, '1, 4, "FRAME_ERRORS after beats with ch_first and ch_last");
    expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT), 32'h0, "STATUS in_frame after a beat with ch_first and ch_last");

    // Each tone arrives T plus 0 to 46 cycles after the one before, so each
    // start is that late against the grid, and lanes meet at the rsqrt unit.
    channel_sweep = 46;
    send_frame(good_a);
    channel_sweep = 0;
    expect_stalls();

    // ch_first at beat 700 of a frame starts the next good frame
    send_frame_beats(bad_b, 700, 0, -1);
    send_frame(good_b);
    core_steps(4);
    expect_register(FRAME_ERRORS_ADDRESS, '1, 5, "FRAME_ERRORS after ch_first inside a frame");
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(good_b), "SIGMA2 of the frame begun inside another");
    expect_good_frames(5, -1);
  endtask

  // FRAME ERRORS WITH THE SKID RING FILLED
  // A beat waits one cycle in the skid ring when a lane reads a tone of its
  // parity. Each case takes column 2 of tone t two cycles before such a read,
  // column 3 one cycle before, and an error beat in the read cycle, so the
  // error finds both columns of the errored frame queued and both must be
  // dropped. A kept column 3 would set the tone's full bit, and a later good
  // frame would take that tone's old data. Column 3 sits in each ring entry
  // once while the errored frame is the one dispatched (first three cases),
  // and once while it is queued behind a good frame that reads (last three).

  // Lowest tone from `low` up, of the given parity (-1 for either), whose
  // column 3 beat lands in ring entry `entry` when beat 0 of the frame is
  // handshake number base. Each case takes a tone at or above the one before,
  // so a column 3 beat kept by one case blocks the next case's stream.
  function automatic int skid_tone(input longint base, input int entry, input int parity, input int low);
    for (int t = low; t < low + 2 * SKID_DEPTH; t++)
      if ((parity < 0 || t % 2 == parity) && (base + 4 * t + 3) % SKID_DEPTH == entry) return t;
    return -1;
  endfunction

  task automatic fill_skid_at(input longint read, input int frame, input int tone, input int next_frame);
    bit on_time;
    offer_beat_at(read - 2, frame, 4 * tone + 2, 0, 0, on_time);
    if (on_time) offer_beat_at(read - 1, frame, 4 * tone + 3, 0, 0, on_time);
    if (on_time && next_frame >= 0) offer_beat_at(read, next_frame, 0, 1, 0, on_time);
    else if (on_time) offer_beat_at(read, frame, 4 * tone + 4, 0, 1, on_time);
    if (!on_time) begin
      fail($sformatf("tone %0d of frame %0d is held though no solve holds it, so the skid ring cannot be filled",
                     tone, frame));
      if (next_frame >= 0) offer_beat_at(cycle, next_frame, 0, 1, 0, on_time);
      else offer_beat_at(cycle, frame, 4 * tone + 4, 0, 1, on_time);
      return;
    end
    core_sample();
    if (ch_ready)
      fail($sformatf("ch_ready high in cycle %0d, so no lane read held tone %0d in the skid ring in cycle %0d",
                     cycle, tone, read));
    core_step();
  endtask

  // No solve holds any of the tones, so only a lane read may hold a beat,
  // for one cycle.
  function automatic void expect_free_port(input int frame, input longint longest);
    if (longest > 1)
      fail($sformatf("a beat of frame %0d waited %0d cycles for a tone that no solve holds", frame, longest));
  endfunction

  task automatic test_frame_flush();
    int bad_a;
    int good_a;
    int bad_b;
    int good_b;
    longint base;
    longint taken;
    longint read;
    longint first_start;
    longint longest;
    int tone;
    int slot;
    string error_beat;
    start_frame_errors(0, 0, bad_a, good_a, bad_b, good_b);

    // errored frame dispatched, lane read of its own tone 4
    tone = tone_period - 18;             // three rising tones still end before the read
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      core_steps(600);
      base = beats_taken;
      stream_beats(bad_a, 0, 4, taken, longest);
      expect_free_port(bad_a, longest);
      read = taken + START_AFTER_FULL + 4 * tone_period;
      tone = skid_tone(base, entry, 0, tone);
      note($sformatf("tone %0d of frame %0d in ring entry %0d, read of tone 4 in cycle %0d, ch_last after it",
                     tone, bad_a, entry, read));
      stream_beats(bad_a, 4, 4 * tone + 2, taken, longest);
      expect_free_port(bad_a, longest);
      fill_skid_at(read, bad_a, tone, -1);
      core_steps(4);
      expect_register(FRAME_ERRORS_ADDRESS, '1, entry + 1, "FRAME_ERRORS after an error with the skid ring filled");
      expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT | 1 << SOLVE_ACTIVE_BIT), 32'h0,
                      "STATUS in_frame and solve_active after the errored frame");
    end

    // errored frames queued behind a good one, lane reads of the good frame
    core_steps(600);
    stream_beats(good_a, 0, 4, taken, longest);
    first_start = taken + START_AFTER_FULL;
    stream_beats(good_a, 4, BEATS, taken, longest);
    expect_free_port(good_a, longest);
    tone = 2;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      base = beats_taken;
      tone = skid_tone(base, entry, -1, tone);
      stream_beats(bad_b, 0, 4 * tone + 2, taken, longest);
      expect_free_port(bad_b, longest);
      slot = int'((taken + 5 - first_start + tone_period - 1) / tone_period);
      if (slot % 2 != tone % 2) slot++;
      read = first_start + slot * tone_period;
      error_beat = entry == SKID_DEPTH - 1 ? "ch_first of the next frame" : "ch_last";
      note($sformatf("tone %0d of frame %0d in ring entry %0d, read of tone %0d of frame %0d in cycle %0d, %s after it",
                     tone, bad_b, entry, slot, good_a, read, error_beat));
      fill_skid_at(read, bad_b, tone, entry == SKID_DEPTH - 1 ? good_b : -1);
    end
    stream_beats(good_b, 1, BEATS, taken, longest);
    core_steps(4);
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(good_b), "SIGMA2 of the frame begun by the error beat");
    expect_good_frames(2 * SKID_DEPTH, 2);
  endtask

  // FRAME ERRORS NEXT TO A GOOD FRAME'S LAST BEAT
  // After a core reset six good frames follow each other with error beats between them, and each must be solved
  // from its own channel and sigma2. In the first four cases beat 1,407 of the frame ahead is taken two cycles
  // before a lane read of an odd tone, so it waits in the skid ring through the read, and the error is taken in the
  // read cycle: ch_first on beat 1, ch_last on beat 1, ch_first with ch_last inside a frame, and ch_first with
  // ch_last after a stray beat outside a frame. Beat 1,407 sits in each ring entry at least once. The frame after
  // each of these errors sends beat 0 at once and the rest when the solve ahead has written its last tone, so its
  // own reads follow its fourth beat on the grid. In the last case ch_first with ch_last comes in the cycle after
  // beat 1,407, and the last frame follows back to back.
  localparam int FIRST_ON_BEAT_1 = 0;
  localparam int LAST_ON_BEAT_1 = 1;
  localparam int BOTH_INSIDE = 2;
  localparam int BOTH_AFTER_STRAY = 3;
  localparam int BOTH_NEXT_CYCLE = 4;
  localparam int END_CASES = 5;

  // offer_beat_at, moved on to the present cycle when an earlier beat of the sequence came late
  task automatic offer_beat_from(input longint target, input int frame, input int beat, input bit first,
                                 input bit last);
    bit on_time;
    offer_beat_at(cycle > target ? cycle : target, frame, beat, first, last, on_time);
  endtask

  // Stray beats outside a frame, which are dropped, so that beat 1,407 of the frame begun next lands in the given
  // ring entry
  task automatic align_skid(input int frame, input int entry);
    longint taken;
    int count;
    count = int'((entry + SKID_DEPTH - (beats_taken + BEATS - 1) % SKID_DEPTH) % SKID_DEPTH);
    for (int s = 0; s < count; s++) send_beat(beat_data(frame, 8 + s), 0, 0, frame_sigma2(frame), taken);
  endtask

  // Beat 1,407 of the frame in read - 2, the error beats of the case up to the read cycle, and beat 0 of the next
  // frame in the read cycle where the case leaves it free.
  task automatic send_frame_end(input int kind, input longint read, input int frame, input int bad, input int next);
    offer_beat_from(read - 2, frame, BEATS - 1, 0, 1);
    case (kind)
      FIRST_ON_BEAT_1: begin
        offer_beat_from(read - 1, bad, 0, 1, 0);
        offer_beat_from(read, next, 0, 1, 0);
      end
      LAST_ON_BEAT_1: begin
        offer_beat_from(read - 1, bad, 0, 1, 0);
        offer_beat_from(read, bad, 1, 0, 1);
      end
      BOTH_INSIDE: begin
        offer_beat_from(read - 1, bad, 0, 1, 0);
        offer_beat_from(read, bad, 1, 1, 1);
      end
      BOTH_AFTER_STRAY: begin
        offer_beat_from(read - 1, bad, 5, 0, 0);
        offer_beat_from(read, bad, 1, 1, 1);
      end
      default: begin
        offer_beat_from(read - 1, bad, 1, 1, 1);
        offer_beat_from(read, next, 0, 1, 0);
      end
    endcase
  endtask

  task automatic test_frame_ends();
    string name [END_CASES] = '{"ch_first on beat 1", "ch_last on beat 1", "ch_first with ch_last inside a frame",
                                "ch_first with ch_last after a stray beat", "ch_first with ch_last in the next cycle"};
    int errors [END_CASES] = '{1, 1, 2, 1, 1};
    int frame;
    int next;
    int bad;
    int start;
    int solves;
    int frame_errors;
    int tone;
    longint taken;
    longint longest;
    longint first_start;
    longint read;
    longint last_due;
    logic [31:0] data;

    // A strobe in every cycle swaps each half in at its last write, so no weight write is held and every solve
    // keeps to its dispatch grid.
    strobe_every(0, -1);
    strobe_always = 1;
    reading = 1;
    read_gap_percent = 0;
    read_random_order = 0;
    drive_core_reset(CORE_RESET_CYCLES);
    solves = 0;
    frame_errors = 0;
    start = 0;

    for (int kind = 0; kind < END_CASES; kind++) begin
      frame = typical_frame[kind % TYPICAL_FRAMES];
      next = typical_frame[(kind + 1) % TYPICAL_FRAMES];
      bad = typical_frame[(kind + 2) % TYPICAL_FRAMES];
      expect_swap(frame);

      // no tone or lane held ahead, so tone 0 starts on the fourth beat
      if (start == 0) align_skid(bad, 2 * kind % SKID_DEPTH);
      stream_beats(frame, start, 4, taken, longest);
      first_start = taken + START_AFTER_FULL;
      stream_beats(frame, 4, BEATS - 1, taken, longest);
      expect_free_port(frame, longest);

      // first read of the wanted parity that beat 1,407 can still precede by two cycles
      tone = int'((cycle + 2 - first_start + tone_period - 1) / tone_period);
      if (tone % 2 != (kind == BOTH_NEXT_CYCLE ? 0 : 1)) tone++;
      read = first_start + tone * tone_period;
      note($sformatf("%s: beat 1,407 of frame %0d in cycle %0d, ring entry %0d, read of tone %0d in cycle %0d",
                     name[kind], frame, read - 2, beats_taken % SKID_DEPTH, tone, read));
      send_frame_end(kind, read, frame, bad, next);
      frame_errors += errors[kind];
      if (kind == BOTH_NEXT_CYCLE) break;

      core_sample();
      if (ch_ready)
        fail($sformatf("ch_ready high in cycle %0d, so no lane read held beat 1,407 of frame %0d in the skid ring in cycle %0d",
                       cycle, frame, read));
      core_step();
      if (kind != FIRST_ON_BEAT_1) begin
        align_skid(bad, 2 * (kind + 1) % SKID_DEPTH);
        stream_beats(next, 0, 1, taken, longest);
      end
      core_steps(4);
      expect_register(FRAME_ERRORS_ADDRESS, '1, frame_errors, {"FRAME_ERRORS after ", name[kind]});
      expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(next), {"SIGMA2 after ", name[kind]});
      expect_register(STATUS_ADDRESS, 32'(1 << IN_FRAME_BIT), 32'(1 << IN_FRAME_BIT),
                      {"STATUS in_frame after ", name[kind]});

      // solve ahead complete, and the lane of its tone 351 idle, before the next frame goes on
      last_due = first_start + (TONES - 1) * tone_period;
      wait_until_cycle(last_due + lanes * tone_period);
      do read_register(SOLVES_ADDRESS, data);
      while (data == solves && cycle < last_due + 2 * lanes * tone_period);
      if (data == solves + 1) begin
        solves++;
        start = 1;
        continue;
      end
      fail($sformatf("%s: frame %0d not solved, SOLVES reads %0d in cycle %0d, expected %0d with tone 351 due in cycle %0d",
                     name[kind], frame, data, cycle, solves + 1, last_due));

      // An unsolved frame waits for a tone 351 that only the next frame's beats would fill, and every later case
      // would inherit it. A core reset clears it, and the next case starts from an idle block.
      if (active < swap_order.size() - 1) void'(swap_order.pop_back());
      drive_core_reset(CORE_RESET_CYCLES);
      solves = 0;
      frame_errors = 0;
      start = 0;
    end

    // last frame back to back behind the one ahead
    expect_swap(next);
    stream_beats(next, 1, BEATS, taken, longest);
    wait_combiner(swap_order.size() - 1, SOLVE_LIMIT + 1000);
    core_steps(200);
    check_combiner_done();
    expect_counters(solves + 2, frame_errors, 0, solves + 2);
    expect_register(SIGMA2_ADDRESS, 32'hFFFF, frame_sigma2(next), "SIGMA2 of the last frame");
  endtask

  // STROBES WITHHELD
  // The last write of a solve lands in cycle w = last beat + SOLVE_CYCLES.
  // Once STROBE_WAIT cycles have passed, a newer solve's first write can be
  // granted in cycle w + 1 + STROBE_WAIT. sym_strobe is registered, so a
  // strobe one cycle before that grant meets it and wins, and a strobe in
  // the grant cycle comes too late. A and B finish with no strobe: B
  // supersedes A and the late strobe finds no ready half, then the winning
  // strobe swaps B in ahead of C's first write. Strobes in every cycle then
  // swap C in at its last write.
  task automatic test_strobe_withheld();
    int frame_error;
    int frame_a;
    int frame_b;
    int frame_c;
    longint last_write;
    longint first_write;
    int short_wait;
    take_typical_frames(0, frame_a, frame_b, frame_c, frame_error);
    swap_order.push_back(frame_b);
    swap_order.push_back(frame_c);
    reading = 1;
    polling = 1;
    poll_gap = 2;
    short_wait = 300;
    fork
      poll_solves();
      begin
        send_frame_beats(frame_error, 40, 0, 39);
        send_frame(frame_a);
        send_frame(frame_b);
        send_frame(frame_c);
      end
      begin
        wait_solves(1, 2 * SOLVE_LIMIT);
        last_write = sent_last_cycle[1] + solve_cycles[0];
        first_write = last_write + 1 + STROBE_WAIT_RESET;
        note($sformatf("A: last write in cycle %0d, B may write from cycle %0d", last_write, first_write));
        strobe_at(first_write);
        expect_register(STATUS_ADDRESS, 32'hF, 32'(1 << SHADOW_READY_BIT | 1 << SOLVE_ACTIVE_BIT),
                        "STATUS while A waits for a strobe");
        wait_until_cycle(first_write + 20);
        write_register(STROBE_WAIT_ADDRESS, short_wait);
        expect_counters(1, 1, 1, 0);
        expect_register(STATUS_ADDRESS, 32'h7, 32'h0, "STATUS after A was superseded");

        wait_solves(2, 2 * SOLVE_LIMIT);
        last_write = sent_last_cycle[2] + solve_cycles[1];
        first_write = last_write + 1 + short_wait;
        note($sformatf("B: last write in cycle %0d, C may write from cycle %0d", last_write, first_write));
        strobe_at(first_write - 1);
        wait_until_cycle(first_write + 20);
        expect_counters(2, 1, 1, 1);
        if (active != 0 || swap_strobe[0] != first_write - 1)
          fail($sformatf("B not swapped in by the strobe of cycle %0d", first_write - 1));
        expect_register(STATUS_ADDRESS, 32'hF, 32'(1 << WEIGHTS_VALID_BIT | 1 << ACTIVE_HALF_BIT | 1 << SOLVE_ACTIVE_BIT),
                        "STATUS after B was swapped in");
        core_steps(200);
        strobe_always = 1;
        wait_solves(3, 2 * SOLVE_LIMIT);
        wait_combiner(1, 2000);
        strobe_always = 0;
        polling = 0;
      end
    join
    last_write = sent_last_cycle[3] + solve_cycles[2];
    if (swap_strobe[1] != last_write)
      fail($sformatf("with a strobe in every cycle C was swapped in by the strobe of cycle %0d; SOLVE_CYCLES puts its last write in cycle %0d",
                     swap_strobe[1], last_write));
    for (int i = 0; i < 3; i++) begin
      note($sformatf("solve_cycles %0d", solve_cycles[i]));
      if (solve_cycles[i] > SOLVE_LIMIT) fail($sformatf("solve %0d took %0d cycles", i, solve_cycles[i]));
    end
    check_combiner_done();
    expect_counters(3, 1, 1, 2);

    // COUNTER_CLEAR, one counter at a time
    begin
      logic [31:0] previous [5];
      logic [31:0] data;
      logic [11:0] counter [5] = '{SOLVES_ADDRESS, FRAME_ERRORS_ADDRESS, SUPERSEDED_ADDRESS, SWAPS_ADDRESS,
                                   STALLS_ADDRESS};
      logic [31:0] solve_cycles_value;
      reading = 0;
      core_steps(20);
      for (int k = 0; k < 5; k++) read_register(counter[k], previous[k]);
      read_register(SOLVE_CYCLES_ADDRESS, solve_cycles_value);
      for (int k = 0; k < 5; k++)
        if (previous[k] == 0) fail($sformatf("counter %0d is 0 before COUNTER_CLEAR, so its clear goes untested", k));
      for (int k = 0; k < 5; k++) begin
        write_register(COUNTER_CLEAR_ADDRESS, 32'(1 << k));
        previous[k] = 0;
        for (int j = 0; j < 5; j++) begin
          read_register(counter[j], data);
          if (data != previous[j])
            fail($sformatf("counter %0d reads %0d after clearing counter %0d, expected %0d", j, data, k, previous[j]));
        end
      end
      expect_register(SOLVE_CYCLES_ADDRESS, '1, solve_cycles_value, "SOLVE_CYCLES after COUNTER_CLEAR");
    end
  endtask

  // STROBE LOCKED TO THE SOLVE PERIOD
  // Strobes come once per solve period, 600 cycles after the first solve's
  // end. That is later than the newer solve's first write at any lane count,
  // so every half would be superseded unless that write is held.
  task automatic test_strobe_locked();
    localparam int FRAMES = 3;
    read_config();
    for (int i = 0; i < FRAMES; i++) expect_swap(typical_frame[(i + 1) % TYPICAL_FRAMES]);
    write_register(STROBE_WAIT_ADDRESS, 32'h0000FFFF);
    reading = 1;
    polling = 1;
    poll_gap = 8;
    fork
      poll_solves();
      begin
        for (int i = 0; i < FRAMES; i++) send_frame(typical_frame[(i + 1) % TYPICAL_FRAMES]);
      end
      begin
        wait_solves(1, 2 * SOLVE_LIMIT);
        strobe_every(TONES * tone_period, ready_seen[0] + 600);
        wait_combiner(FRAMES - 1, 3 * SOLVE_LIMIT);
        polling = 0;
      end
    join
    for (int i = 0; i < FRAMES; i++) note($sformatf("solve_cycles %0d", solve_cycles[i]));
    check_combiner_done();
    expect_counters(FRAMES, 0, 0, FRAMES);
  endtask

  // SIGMA2 = 0 AND EXTREME CHANNELS
  task automatic test_extremes();
    read_config();
    for (int i = 0; i < EXTREME_FRAMES; i++) expect_swap(extreme_frame[i]);
    reading = 1;
    strobe_every(256, cycle + 100);
    for (int i = 0; i < EXTREME_FRAMES; i++) send_frame(extreme_frame[i]);
    wait_combiner(EXTREME_FRAMES - 1, 2 * SOLVE_LIMIT);
    check_combiner_done();
    expect_counters(EXTREME_FRAMES, 0, 0, EXTREME_FRAMES);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    start_run();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "reset_transfer": test_reset_transfer();
      "frame_short": test_frame_short();
      "frame_long": test_frame_long();
      "strobe_withheld": test_strobe_withheld();
      "strobe_locked": test_strobe_locked();
      "extremes": test_extremes();
      "frame_flush": begin
        test_frame_flush();
        test_frame_ends();
      end
      default: fail({"unknown test '", test_name, "'"});
    endcase
    if (failures == 0) expect_idle_units("end of run");
`ifdef RTL_PROBES
    if (swap_order.size() > 0)
      for (int k = 0; k <= RSQRT_TERM; k++)
        if ((k < lanes || k == RSQRT_TERM) && !terms_seen[k])
          fail($sformatf("%s never rose in a run that solved frames", term_name(k)));
    note($sformatf("activity terms checked in %0d idle stretches", idle_checks));
    if (idle_checks == 0) fail("no idle stretch was checked");
    note($sformatf("read activity copies checked in %0d cycles", copy_checks));
    if (copy_checks == 0) fail("no cycle checked the read activity copies");
`endif
    note({"end of run ", test_name});
    finish_run();
  end

endmodule
