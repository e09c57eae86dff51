mmse_solver specification
=========================

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 channel
for the 352 tones of an 802.11ay frame, once per tracking interval, and serves them
to the combiner two tones per cycle. It is one flat hardened level on ASAP7, closed
at 850 MHz at SS (0.63 V, 100 C) with 5% OCV and the long-life grade. The ports and
registers are specified in the interface note (mmse_solver interface). This note is
the plan: data flow, units, schedule, formats, memories, floorplan, clocking,
resets and the sizes and margins behind them.

Data flow
---------

1. The channel estimator writes a frame as 1,408 beats, one column of one tone's H
   a beat, tone-major. Each beat lands in one of 8 channel macros, chosen by the
   tone's parity and the column. The fourth beat of a tone sets the tone's full
   bit.
2. The sequencer hands tone t to lane t mod LANES on a grid of one tone period T,
   once the tone is full and the lane is idle. In the same cycle it reads the four
   macros of the tone's parity, and the lane loads the whole tone (512 bits) one
   cycle later. The read clears the full bit.
3. The lane forms G = HᴴH + σ²I, factors G = LLᴴ with the reciprocal square root of
   each pivot from the shared rsqrt unit, runs forward substitution LY = Hᴴ and back
   substitution LᴴW = Y, and writes the 512 bits of W into the four row macros of
   the tone's parity in the shadow half of the weight store, in one cycle.
4. When all 352 tones of a solve are written, the shadow half is marked ready. The
   next sym_strobe swaps the halves. The combiner reads one even and one odd tone a
   cycle from the active half, four cycles after the address.

Two solves can overlap when frames come back to back: the full bits keep each
tone's beats from overwriting a tone that has not been read, and σ² is held for
each solve in flight (two entries) and handed to the lane with each tone.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - mmse_solver
     - top: instances, reset staging, unit clock gates
     - both
   * - mmse_axi_regs
     - AXI4-Lite slave, control and status registers
     - axi_clk
   * - mmse_sequencer
     - frame tracking, σ² per solve, tone dispatch, solve completion, swap
       control, status counters
     - core_clk
   * - mmse_channel_store
     - channel port, write addressing, 8 SRAM wrappers, lane read, full bits
     - core_clk
   * - mmse_lane (LANES copies)
     - one tone at a time: context registers, schedule, writeback, one complex MAC
     - core_clk
   * - mmse_cmac
     - two-stage complex multiply and accumulate
     - core_clk
   * - mmse_rsqrt
     - shared reciprocal square root, one request a cycle, fixed latency
     - core_clk
   * - mmse_weight_store
     - write mux from the lanes, 16 SRAM wrappers, bank select, combiner read
       pipeline
     - core_clk
   * - mmse_sram_256x128
     - wrapper of the kit's fakeram_256x128
     - core_clk
   * - mmse_clock_gate
     - wrapper of the kit's ICGx1 clock gate
     - -

Lanes and throughput
--------------------

LANES is 4 by default and 3 to 5 are accepted. A lane takes at most 160 cycles a
tone, every stall included, and the lanes are staggered by one tone period T =
ceil(160 / LANES).

.. list-table::
   :header-rows: 1

   * - LANES
     - T (cycles)
     - 352 × T
     - with fill (cycles)
     - time at 850 MHz
   * - 3
     - 54
     - 19,008
     - about 19,170
     - 22.6 µs
   * - 4
     - 40
     - 14,080
     - about 14,240
     - 16.8 µs
   * - 5
     - 32
     - 11,264
     - about 11,420
     - 13.4 µs

The limit is 24 µs (20,400 cycles) from the last channel beat to the last weight
write. The fill is one lane's schedule length. With the strobe rule of the weight
store, a solve can also wait up to STROBE_WAIT (1,024) cycles for the previous
half to be swapped in, which still fits at four lanes (about 15,300 cycles) and at
three (about 20,200).

Work per tone
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Complex MACs
     - rsqrt requests
   * - Gram, 10 distinct entries of a Hermitian 4x4, 4 products each
     - 40
     - 0
   * - Cholesky, 10 updates and 6 scalings by a pivot's reciprocal root
     - 16
     - 4
   * - forward substitution, 4 right-hand columns
     - 40
     - 0
   * - back substitution, 4 right-hand columns
     - 40
     - 0
   * - total
     - 136
     - 4

The lane's schedule, pipeline and number formats are given in the datapath section
below.

Memories
--------

Every macro is a single-port fakeram_256x128 (16.72 x 84 µm, pins on one long edge
on M4, obstruction on M1 to M4) behind mmse_sram_256x128. The wrapper asserts ce only
on an access.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organisation
     - Traffic
   * - channel
     - 8
     - tone parity (2) x H column (4), word = tone / 2, 176 of 256 words used
     - one write per beat, one read of four macros per tone
   * - weight
     - 16
     - half (2) x tone parity (2) x W row (4), word = tone / 2
     - one write of four macros per tone into the shadow half, eight reads per
       combiner cycle from the active half

The kit's view of the macro is typical only (clock to output 218 ps, setup and hold
50 ps). Timing derates it by 10% early and late, and every figure that rests on it
is an estimate. The kit's behavioural model ORs a write into the old word, so the
project simulates the macro with its own model, in which a write replaces the word.

Combiner read pipeline
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or macro
     - Place
   * - E0
     - comb_rd, comb_addr, bank select and weights-valid sampled
     - east edge
   * - E1
     - the eight macros of the sampled half latch the address
     - both macro rows
   * - E2
     - capture register of each pin-to-pin pair, after the 2:1 half select
     - band end of the pair's channel
   * - E3
     - output registers of comb_data and comb_valid
     - east edge

A read presented in cycle k is on comb_data in cycle k + 4. The address fan-out to
16 macros and the 1,024-bit run to the east edge each have a cycle of their own, and
the macro's read (218 ps plus 10%) ends in the capture register near its pins.

Solve, swap and combiner read
-----------------------------

The rules seen at the ports are in the interface note. Inside the block they are
kept by the sequencer and the weight store.

* A solve starts on a frame's ch_first beat and takes one of two solve entries,
  which hold σ², the frame's error flag and a count of weight writes.
* A solve completes on its 352nd weight write. The count, not the tone number,
  decides, so a lane that finishes late never confuses it.
* The ready mark, the active half and weights-valid are registers of the
  sequencer. The weight store takes its bank select from them.
* A weight write is granted only when the shadow half is free: not ready, or ready
  for more than STROBE_WAIT cycles, and at least 4 cycles after the last swap. The
  lanes then take the write in index order.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1,176 ps
     - sequencer, lanes, rsqrt, stores
   * - axi_clk
     - 2,352 ps
     - AXI4-Lite slave and registers

Both clocks come from one source, in phase, and enter at the middle of the north
edge. They are timed together, so a path between them is a single-cycle path at the
core period, and there is no asynchronous crossing. A core event that the AXI
domain must see is a pulse held for two core cycles, never a toggle, since a toggle
keeps state across a reset of one side.

Reset staging
~~~~~~~~~~~~~

* axi_rst_n is registered once by axi_clk and fanned out to the AXI domain.
* core_rst_n is registered by one axi_clk flop, then by core_clk flops that fan it
  out to the core domain. The core domain therefore enters and leaves reset on an
  axi_clk edge, and the AXI domain sees the same reset on the same edge, so its
  ready outputs fall exactly when the core enters reset.
* The AXI ready outputs are their own registers ANDed with the inverse of both
  registered resets.
* Every clock gate is enabled while its domain's registered reset is asserted, so
  every register behind it sees the synchronous reset.
* Flops have a synchronous reset or none, because the kit's scan flops have no
  asynchronous reset. Data registers have none, and a valid bit or control state
  beside them has one.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

core_rst_n must be low for 8 core cycles. It can fall just after an axi_clk edge, so
the axi_clk flop may sample it up to 2 core cycles late. The core_clk flop adds a
cycle, the clock gates' latches open in the next low phase, and the gated registers
then need one edge with the reset applied. The valid pipelines of the lanes, the
rsqrt unit and the combiner read (at most 4 stages behind a register with reset)
are cleared by that edge, since each valid bit has its own reset. That is 5 cycles,
and we add 3 for margin and the release path.

axi_rst_n must be low for 4 axi cycles, which covers the register, the AXI unit
gate's latch and one edge with the reset applied, at the AXI clock.

Modes and scan
~~~~~~~~~~~~~~

The modes are func and shift (100 MHz on both clock ports, scan_en high). Full scan
in 16 chains, balanced to one flop, is inserted after synthesis. A chain that
crosses between the two clock domains has a lockup latch there. The clock gates'
test enable is scan_en.

Clock gating
~~~~~~~~~~~~

Each unit has one gate high in the tree: each lane, the rsqrt unit, the channel
write path, the read pipeline, the sequencer and the AXI unit. An idle block
therefore clocks only the trunk and the few always-on registers. Inside a unit,
synthesis gates every register bank that has an enable. The read pipeline has its
unit gate only, since its registers load on every read.

Idle and full load
~~~~~~~~~~~~~~~~~~

Idle, for the power target, means clocks running, resets released, and no channel
beats, no solve, no combiner reads and no AXI traffic. Full load is the
testbench's sustained workload: back-to-back frames with a new σ² each, every lane
busy, a combiner read every cycle and a swap at each strobe. The target is an idle
standard-cell power of at most 15% of full load.

Floorplan
---------

The outline is near square and set from 52% utilization of cells, taps and macros
over the core. It is fixed at RTL freeze from the synthesized area.

* The 24 macros stand upright in two rows of 12, one along the north edge for even
  tones and one along the south edge for odd tones. Each row holds, from west to
  east, the two channel pairs (columns 0 to 3 of its parity), a gap of about 15 µm,
  and the four weight pairs (rows 0 to 3, each pair the A and B halves of one row).
* A pair is two macros pin to pin, with a channel of 12 to 14 µm between their pin
  edges. Each macro is mirrored so that its address and clock pins lie at the end
  next to the middle band.
* The middle band holds the logic: the channel port registers at the west end, the
  lanes, the rsqrt unit and the sequencer in the centre, the AXI registers below the
  north gap where the AXI ports, strobe, clocks and resets enter, and the combiner
  address and output registers at the east end.
* Each weight pair's channel holds that pair's 128 half selects and capture
  registers at the band end, next to the macros' clock pins. The read data runs 47
  to 84 µm down the channel to them, about 20 ps.
* The 1,034 combiner pins spread over the east edge, the channel and σ² pins sit at
  the middle of the west edge, and the test pins on the south edge.

Row width is 6 pairs x (2 x 16.72 + 13) + 15 ≈ 294 µm, and the height is 2 x 84 µm
plus the band.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7 (M1 for pin access), and M8 and M9 carry supply only. Rails are
on M1 and M2, straps on M5 and M6 over the whole core, macros included, and a mesh
on M7 to M9 with the block's supply pins on M9. The static drop is at most 2% per
rail, with 2.5 mW added for each macro.

Clock tree
~~~~~~~~~~

Root buffers sit just inside the north edge. A trunk on M6 and M7 reaches the unit
gates, and leaf trees hang below them. Clock nets that drive buffers or gates keep
at least 90% of their routed length on M6 and M7. Insertion delay is at most 350 ps
and skew at most 80 ps over both trees, since the combiner matches its own tree to
ours. Clock transition is at most 70 ps at SS and FF, data transition 150 ps.

The insertion budget at SS with the grade, to the farthest sink (about 380 µm from
the clock ports), is below. A third trunk segment or a second leaf level does not
fit, so the floorplan keeps every sink within two trunk segments.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - port to root
     - 30
   * - trunk, two driven segments
     - 150
   * - unit gate
     - 30
   * - bank gate
     - 35
   * - leaf
     - 60
   * - total
     - 305 (cap 350)

Vt plan: LVT for flops and clock cells, SLVT for at most 28% of cells, RVT where
slack allows, which also keeps leakage down for the idle target.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - 35
   * - aging, 6% of cell delay
     - about 65
   * - OCV, 5% of the path
     - about 50
   * - scan flop clock to output and setup
     - about 116
   * - left for logic per stage
     - about 880

The grade and the OCV are set as one late cell derate of 1.05 x 1.06 = 1.113 at SS,
because two derates on the same scope replace each other rather than multiply. The
complex multiply takes two stages, the SRAM read ends in a capture register in the
pair's channel, and the address fan-out and the 1,024-bit run to the east edge get
a cycle each.
