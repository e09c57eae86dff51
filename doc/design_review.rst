mmse_solver design review
=========================

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it. Rows R1 to R8 are the faults of that review, and rows S1
to S5 those of a second review of the revised plan. Rows L1 to L3 are faults found
later, while the units were built, and rows C1 to C5 those of a review of the clock
structure after the first full pass (runs/03). Each fault was shown with a failing case and
fixed in the plan or the design. Testbench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A register behind a closed clock gate misses a synchronous reset. A counter
       whose gate opens only on an event keeps its value through a reset, and after
       power-up a read-pipeline valid bit can be random, so comb_valid rises early
       with garbage.
     - high
     - Every unit gate is forced open by its domain's registered reset, and the
       minimum reset length counts the gate latch's low phase.
     - +test=reset_core (reset with every unit idle, then every status register
       read and comb_valid watched), +test=reset_both with
       +verilator+rand+reset+2 (random start state). The four-state (Icarus)
       reset run passed on the RTL and on the routed netlist of runs/11 (make
       reset-xcheck).
   * - R2
     - A core reset in mid-frame (beat 602) or a short frame leaves tone 150 with
       two of its four beats. The solve waits for it, the next frame's beat for
       that tone waits for the solve, and ch_ready stays low.
     - high
     - ch_first marks beat 0. After a core reset beats are dropped until ch_first.
       A frame error abandons the solve, releases its tones and drops beats until
       the next ch_first.
     - +test=reset_core (reset at beat 602, then a good frame),
       +test=frame_short, +test=frame_long, each followed by good frames whose
       weights are compared with the model
   * - R3
     - After a core reset alone the bank select resets while the combiner keeps
       reading, so a part-written half becomes active with comb_valid high, and the
       next solve overwrites the only complete half.
     - medium
     - A weights-valid bit, cleared by a core reset and set by the first swap
       after it, holds comb_valid low. A core reset discards both halves.
     - +test=reset_core, +test=reset_both (reads through the reset until the
       first swap, comb_valid and data checked)
   * - R4
     - During a core reset alone the AXI port accepts a read of a core counter and
       a write that clears it, and the write is lost. A toggle-coded event gives a
       false event after a reset of one side.
     - medium
     - The AXI ready outputs are low while either domain is in reset. No toggle
       crosses between the domains.
     - +test=reset_core (AXI write in flight at the reset), +test=reset_axi,
       +test=reset_transfer
   * - R5
     - With back-to-back frames a second solve starts while the first still
       dispatches, so a single σ² register is overwritten mid-solve, and a third
       frame overwrites tone 0 of the second before it is read.
     - medium
     - A full bit per tone gates both the beat write and the dispatch. σ² is kept
       per solve (two entries) and handed to the lane with each tone.
     - +test=workload (four frames back to back, each with its own σ², every read
       compared with the model)
   * - R6
     - A finished half waiting for a strobe blocks the next solve's first write.
       If strobes pause for more than about 3.4 µs at three lanes the 24 µs limit
       is missed, and with no strobe the channel port stalls.
     - medium
     - A newer solve may overwrite a ready half that has not been swapped in, and
       SUPERSEDED counts it. A strobe in the same cycle wins. S1 bounds when the
       overwrite may start.
     - +test=strobe_withheld (strobes withheld over two solves, SUPERSEDED,
       solve_cycles 20,117 against 20,400)
   * - R7
     - With the capture registers at the die edge the farthest clock sink is about
       440 µm from the clock ports, through three trunk segments and two gates:
       295 to 328 ps before the root stage, against the 350 ps insertion cap.
     - medium
     - Capture registers at the band end of each pair's channel, no bank gate in
       the read pipeline, clock ports at the middle of the north edge, and an
       insertion budget per segment (305 ps at SS with the grade).
     - scripts/clock_report.tcl on the final layout of runs/03 fails: 576.8 ps of
       insertion and 115.6 ps of skew at SS. The placer spreads the capture
       registers along the channels, and the lanes' weight registers sit beside
       the weight store, so the farthest sinks are deeper than planned
       (runs/05_tree_study.rst). Open.
   * - R8
     - The east edge was counted as 1,033 pins, and it has 1,034. The stage budget
       assumed 80 ps of clock to output and setup, and a scan flop takes about
       116 ps.
     - minor
     - Counts corrected and the stage budget recomputed. The second MAC stage
       keeps carry-save form ahead of one 40-bit adder, and the rsqrt latency is
       held to 16 cycles or less so that a tone fits 160 cycles.
     - The floorplan check in CI (scripts/check_floorplan.tcl, pin sides) and
       model/check_schedule.py (w_req in cycle 149, hand-off 4 cycles). Placed
       timing at SS, +2.1 ps (``make placed-timing``, runs/02).
   * - S1
     - Back-to-back frames with a strobe phase-locked to the solve period: each
       newer solve overwrites the ready half just before the strobe, so a
       finished half is never swapped in.
     - high
     - A ready half holds the next solve's writes until a strobe swaps it or
       STROBE_WAIT cycles pass.
     - +test=strobe_locked
   * - S2
     - The aging derate and the OCV derate replace each other when they are set
       separately on one scope, so timing at SS misses one of them.
     - high
     - The grade sets one combined late cell derate of 1.113 (1.166 on the SRAM),
       last.
     - scripts/aged_timing.tcl on the placed database (``make aged-timing``,
       +2.1 ps, in CI) and on the extracted final layout (``make aged-final``,
       -16.1 ps in runs/03, the same figure as sign-off's slow corner).
   * - S3
     - A read in flight at the first swap after a reset returned stale data from
       the old half with comb_valid high.
     - medium
     - Weights-valid is sampled with the address and carried down the read
       pipeline.
     - +test=reset_core, +test=reset_both and +test=workload (reads every cycle
       across the first swap after a reset, each read compared with the expected
       frame). A copy that takes weights-valid at the macro access fails all
       three.
   * - S4
     - Frame recovery was ambiguous for an early ch_first and for a missing
       ch_last.
     - medium
     - An early ch_first ends the bad frame and is beat 0 of a new one. Beat
       1,407 without ch_last is an error that closes the frame.
     - +test=frame_long (ch_first at beat 700 starts a good frame, a 1,420-beat
       frame is closed at beat 1,407), +test=frame_short for an early ch_last
   * - S5
     - The AXI port could accept a transfer while the core was entering reset.
     - medium
     - core_rst_n passes an axi_clk flop before any use, and the AXI ready outputs
       are gated by it.
     - +test=reset_transfer
   * - L1
     - Found while building the sequencer. When writes pile up behind a hold, the
       first tones of a newer solve can land in the half that the older solve is
       still filling, which is then swapped in with tones of both.
     - high
     - A newer solve's writes wait while the older solve is still writing.
     - Not reached at the block's ports with the project's lanes, since tone t runs
       in lane t mod LANES, tones start in order at least T apart and the schedule
       is fixed (the newer solve's first write request comes 149 cycles after the
       older solve's last write at three lanes). Reached at the sequencer's own
       ports by tests/unit/sequencer_test.sh (make check, sequencer-unit). The
       sequencer runs there between the channel and weight stores at LANES = 3 with
       lane models whose write latency the bench sets. Three runs (tail_held,
       tail_superseded, random_held) hold the last tones of a solve back, so that
       14 newer-solve write requests meet an older solve still writing. Each waits,
       and every half swapped in and read back at the combiner port holds the tones
       of one solve. A copy without the rule
       (tests/cases/sequencer_write_wait_removed.patch) fails all three runs and
       swaps in halves with tones of two solves in two of them. In tail_superseded
       the copy is caught by the wait check alone, since the newer solve rewrites
       the mixed half before any swap.
   * - L2
     - With 13 fraction bits in G and L, weak columns lose precision. An early
       float study of the formats gave a 99th percentile error of −27.5 dB at
       σ² = 2^−10 and −33.6 dB at 2^−8.
     - medium
     - The lane scales each column by a power of two chosen from the Gram
       diagonal, and undoes it at the port.
     - model/accuracy.py (99th percentile −57.9 dB, limit −50 dB), frame 03 of
       the frame set (every column scale) in +test=workload
   * - L3
     - The first synthesis at four lanes gave 109,553 cells against the ceiling
       of 100,000.
     - medium
     - LANES = 3, which gives 85,157 cells and solve_cycles 19,348 against
       20,400.
     - ``make synth`` (synth_stat.txt) and +test=workload
   * - C1
     - With the unit gates gone, the read pipeline's one activity term would make
       one gate over about 2,380 registers: capture banks at the band ends of eight
       channels from x = 133 to 273 µm and output registers at the east edge, two
       of them 286 µm apart. One leg below that gate is then at least 143 µm, about
       255 ps, against 100 ps for gate and leaf, and its port registers break the
       58.8 ps port-register skew.
     - high
     - The read term is registered once per capture bank and once per slice of the
       output and address registers, each copy kept apart in synthesis, so that
       each bank has its own gate beside it.
     - Synthesis of the new RTL (runs/07) gives 229 gates, 128 registers behind
       each read bank's and output slice's gate and at most 169 behind any gate.
       The clock report by unit and sign-off's port-register skew have not been
       read on a routed tree of this RTL.
   * - C2
     - From clock ports at the middle pair channel of the north edge the farthest
       sink is 371 to 375 µm away, about 320 µm down the trunk, 193 ps at the
       0.6 ps/µm measured. A 30 ps balancing chain on that path gives 353 ps
       against 350.
     - high
     - The budget is 30 + 195 + 50 + 50 = 325 ps. Taps are equalized by position
       and wire length, with no delay chain on the latest path.
     - The geometric trunk of runs/07 reads 464.2 ps of insertion at SS at the
       tree stage, with its earliest sink at 318.6 ps: not met. The latest sinks
       are the write-data registers of weight_store/macro[11], below the gate
       weight_store/_10889_ and three levels of fanout buffers, since that gate's
       128 registers spread beyond the fanout buffers' span (runs/09). No delay
       chain lies on that path.
   * - C3
     - Keeping registers off the trunk nets lifts the M6 and M7 share only to the
       79.7% that buffer-only nets held in the first pass, because gate outputs into
       leaf buffers, SRAM pair buffers and the axi_clk balancing also drive buffers
       and count.
     - high
     - Every clock net that drives a buffer or gate is routed on M6 and M7 under
       the non-default rule. Balancing uses tap position and wire length.
     - The trunk rule was not applied before runs/09 (a malformed create_ndr).
       With it, the global route of the geometric trunk reads 90.3% of 13,301.5
       µm on M6 and M7 over its 369 nets that drive buffers or gates (runs/09).
       The final layout's trunk share is read by make trunk-share: 85.2% on the
       routed layout of runs/11. There the repair at global route had moved trunk
       cells, and its incremental route put 21 trunk nets on M4 and M5. With
       those cells locked, the global route reads 98.5% (runs/13), and the routed
       layout of runs/15 reads 92.0% of 12,279.7 µm on 367 nets, a pass; after
       the ECO's route, runs/16 reads 90.1% of 12,328.6 µm, a pass.
   * - C4
     - A register written with its reset first and its enable second maps to a flop
       with reset over enable. Gated on its enable alone, it takes the reset only
       while the enable is high, so a random bit survives a reset taken while its
       unit is idle. The unit gates, with the reset in their enables, hid this, and
       the revision removes them.
     - high
     - Every gate's enable includes its domain's registered reset, or the register
       is written with the enable outermost and the reset inside it. A netlist
       check finds any gated flop whose reset lies outside its gate's enable.
     - make gate-reset (scripts/gate_reset_check) passes on the synthesized and
       final netlists of the frozen RTL and on the synthesized netlist after the
       change, and fails on tests/cases/gate_reset_closed_gate.tcl.
       +test=reset_core and +test=reset_both (random start) now also take the
       reset with every unit idle and every data enable low, then read every
       register with a reset value. Both pass, and both fail on an RTL copy whose
       sequencer term lacks the reset (make reset-idle-faults). Yosys's clockgate
       never gates a flop with reset over enable, so the frozen design had no
       such flop behind a bank gate.
   * - C5
     - The idle ratio was read at TT only, while leakage weighs more at SS and 100 C.
       Sign-off holds register clock pins to 60 ps at TT, which the plan did not
       name. The bank gates map to an RVT ICGx1, and the axi_clk tree had no budget
       line.
     - minor
     - Idle power is measured at TT and SS, the 60 ps bar at TT is named, gates are
       LVT and sized for their load, and axi_clk is balanced by tap and wire.
     - make idle-power now reads TT and SS (runs/07 at the tree stage: 11.0% and
       18.5%; runs/11 routed: 10.3% and 18.0%; runs/15 routed: 10.8% and 19.0%,
       not met at SS). With the ECO's Vt recovery, the ECO's routed layout of
       runs/12 reads 10.0% and 14.8%, and that of runs/16 10.3% (3.074 of 29.868
       mW) and 14.5% (3.614 of 24.855 mW), a pass at both. make clock-report
       now runs TT in both modes with the 60 ps bar at register and macro clock
       pins. The stock-based tree of runs/03 made every gate an LVT ICGx2, and
       the geometric trunk (flow/cts_tree.tcl) sizes each LVT gate for its load.

Cases that were worked and held include a read in flight across a swap, two strobes
in a row, the 2:1 edge pairings, shift mode with lockup latches, the write and read
mapping of both stores, the 136-MAC count, macro area, row widths, pin escape and
the combiner's read path.

The drop of beats of an errored frame that wait in the channel port's skid ring
behind a lane read is covered by +test=frame_flush, as is the keeping of a good
frame's last beat there when an error beat follows it, in the next cycle or while
the beat waits behind a lane read.

Mutants left alive
------------------

Sign-off's mutants check on the RTL with one gate level (make check, function run)
kills 28 of 30 mutants in all and 16 of 20 control mutants. The survivors are listed
here with what catches them, if anything. The planted copies in tests/cases/ are RTL
patches with the mutant's change written by hand. Sign-off's check still counts these
mutants as survivors, since its bench runs on RTL and netlists alike, without the
RTL-only probes of make gate-enables.

.. list-table::
   :header-rows: 1
   :widths: 8 45 47

   * - Mutant
     - Change
     - Status
   * - 30
     - the sequencer's pending-count term stuck at 1, so sequencer_run stays high
     - power only; make gate-enables fails on it (tests/cases/
       gate_enable_sequencer_count_pending_held.patch)
   * - 92
     - axi_active stuck at 1 in axi_run
     - power only; make gate-enables fails on it (tests/cases/
       gate_enable_axi_active_held.patch)
   * - 107
     - weight_store.capture[3].active stuck at 1
     - power only; make gate-enables checks every copy of read_run against
       read_run in every cycle and fails on it (tests/cases/
       gate_enable_capture3_held.patch)
   * - 93
     - the reset left out of capture[6]'s load enable
     - the capture registers have no reset, so the function is unchanged, but the
       copy no longer equals read_run in reset; make gate-enables fails on it
       (tests/cases/gate_enable_capture6_reset_left_out.patch)
   * - 96
     - lane 2's accumulator enable stuck at 1, in the load of accumulator_imag only
     - lanes do stall between two MACs of one dot product (+test=frame_long stalls
       lanes 1 and 2 on word 9, inside a Gram diagonal, whose D entry keeps only the
       real part). Proven by SBY (smtbmc with Yices, k-induction at depth 12,
       formal/accumulator_imag_loaded.sby, make proofs) on the RTL top with the
       stores and AXI registers cut free: a lane writes accumulator_imag to an X or O
       entry or a weight only from a dot product whose accumulator loaded in every
       cycle since its first product. That the mutant then changes no output is
       reasoned from the RTL, not proven. make proofs-faults fails the property on
       tests/cases/proof_lane_pause_on_result.patch
   * - 31
     - rsqrt.product[21] stuck at 0 on its hold path
     - proven by SBY (abc pdr, formal/rsqrt_run_held.sby, make proofs) on the RTL top
       with the sequencer, stores and AXI registers cut free: run is high in every
       cycle in which a stage_lanes bit is set, so the round stage reads product only
       in the cycle after its load. That the mutant then changes no output is
       reasoned from the RTL, not proven. make proofs-faults fails the property on
       tests/cases/proof_rsqrt_run_requests_only.patch
