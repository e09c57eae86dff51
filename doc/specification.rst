mmse_solver specification
=========================

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 channel
for the 352 tones of an 802.11ay frame, once per tracking interval, and serves them
to the combiner two tones per cycle. It is one flat hardened level on ASAP7, closed
at 850 MHz at SS (0.63 V, 100 C) with 5% OCV and the long-life grade. Three lanes
(LANES = 3) are built. The ports and registers are specified in the interface note
(mmse_solver interface), and the chip team's view is in the integration note
(mmse_solver integration notes).

Data flow
---------

1. The channel estimator writes a frame as 1,408 beats, one column of one tone's H
   a beat, tone-major. Each beat passes the port register and a three-entry skid
   ring and lands in one of 8 channel macros, chosen by the tone's parity and the
   column. The fourth beat of a tone sets the tone's full bit.
2. The sequencer hands tone t of a solve to lane t mod LANES, at least one tone
   period T after the previous start, once the tone is full and the lane is idle.
   In the start cycle it reads the four macros of the tone's parity, and the lane
   loads the whole tone (512 bits) one cycle later. The read clears the full bit.
3. The lane forms the Gram matrix, factors it with the reciprocal square root of
   each pivot from the shared rsqrt unit, runs forward and back substitution, and
   writes the 512 bits of W into the four row macros of the tone's parity in the
   shadow half of the weight store, in one cycle.
4. When all 352 tones of a solve are written, the shadow half is marked ready. The
   next sym_strobe swaps the halves. The combiner reads one even and one odd tone a
   cycle from the active half, four cycles after the address.

Two solves can overlap when frames come back to back. The full bits keep a beat
from overwriting a tone that no lane has read, and σ² is held for each solve in
flight (two entries) and handed to the lane with each tone.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - mmse_solver
     - top: instances, reset staging, unit activity terms
     - both
   * - mmse_axi_regs
     - AXI4-Lite slave, control and status registers
     - axi_clk
   * - mmse_sequencer
     - frame tracking, σ² per solve, tone dispatch, write permission, solve
       completion, swap control, status counters
     - core_clk
   * - mmse_channel_store
     - channel port and skid ring, full bits, 8 SRAM wrappers, lane read
     - core_clk
   * - mmse_lane (LANES copies)
     - one tone at a time: context registers, schedule ROM, writeback, one complex
       MAC
     - core_clk
   * - mmse_cmac
     - two-stage complex multiply and accumulate
     - core_clk
   * - mmse_rsqrt
     - shared reciprocal square root, one request a cycle, latency 7
     - core_clk
   * - mmse_weight_store
     - write arbitration and write register, 16 SRAM wrappers, combiner read
       pipeline
     - core_clk
   * - mmse_sram_256x128
     - wrapper of the kit's fakeram_256x128
     - core_clk

Lanes and throughput
--------------------

LANES is 3 by default, and 3 to 5 are accepted. The first synthesis at four lanes
gave 109,553 cells against the ceiling of 100,000, and three lanes are the lowest
count that meets the solve time, at about 85,000 instances (see Sizes and margins). With no stall a lane raises
w_req 149 cycles after its start, and its write lands in cycle 150. The lanes are
staggered by one tone period T = ceil(160 / LANES).

.. list-table::
   :header-rows: 1

   * - LANES
     - T (cycles)
     - 352 × T
     - solve_cycles
     - at 850 MHz
     - run
   * - 3 (built)
     - 54
     - 19,008
     - 19,348
     - 22.8 µs
     - +test=workload
   * - 4
     - 40
     - 14,080
     - 14,425
     - 17.0 µs
     - +test=workload with LANES = 4
   * - 5
     - 32
     - 11,264
     - about 11,500 (estimate)
     - 13.5 µs
     - not run

The limit is 24 µs (20,400 cycles) from the last accepted channel beat to the last
weight write. The testbench's sustained workload (+test=workload) sends four frames
back to back with a strobe every 256 cycles and prints the worst solve as
``FIGURE solve_cycles``. A solve takes more than 352 × T because the last beat of a
frame is accepted only when the previous solve dispatches its tone 351, and the
solve then still needs its 352 tones, the 150 cycles of its last tone and, at
three lanes, a boundary stall. Tone 0 of a solve goes to lane 0, which at three
lanes still holds tone 351 of the previous solve, and this costs 97 cycles per
boundary (87 at five lanes, none at four).

A ready half can also hold the next solve's weight writes for up to STROBE_WAIT
cycles (see Solve, swap and combiner read). At three lanes we measured:

.. list-table::
   :header-rows: 1

   * - Case
     - solve_cycles
     - Run
   * - no write held
     - 19,253
     - +test=strobe_locked (third solve)
   * - strobe every 256 cycles
     - 19,348
     - +test=workload
   * - strobe 600 cycles after the previous solve's end
     - 19,714
     - +test=strobe_locked (second solve)
   * - no strobe, write held the full STROBE_WAIT of 1,024 cycles
     - 20,117
     - +test=strobe_withheld (second solve)

The worst case leaves 283 cycles (1.4%) below the limit. A STROBE_WAIT above its
reset value of 1,024 can exceed the limit when strobes are late.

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

Datapath
--------

Each lane solves one tone at a time on one two-stage complex MAC (mmse_cmac) and the
shared rsqrt unit. It forms the equilibrated Gram matrix G' = D (HᴴH + σ²I) D, with
D = diag(2^k_j) a power of two per tone and column picked from the Gram diagonal, so
the 13 fraction bits of G' and L serve weak columns as well as full-scale ones. All
arithmetic is exact integer arithmetic up to a writeback, which rounds once per
result. The schedule is static, held in a generated ROM in mmse_lane, and the
bit-accurate model (model/lane_model.py) follows the same rounding.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Fraction bits
     - Range
   * - H at the port
     - 16 signed
     - 15
     - [-1, 1)
   * - σ² at the port
     - 16 unsigned
     - 14
     - [0, 4)
   * - MAC operands, I and Q each
     - 18 signed
     - per source
     -
   * - products
     - 36
     - exact
     -
   * - accumulator, I and Q each
     - 40 signed
     - per dot product
     - cannot overflow, even with saturated operands
   * - G', T and L below the diagonal
     - 18 signed
     - 13
     - [-16, 16)
   * - diagonal of G', pivots d
     - 18 signed, real
     - 13
     - [-16, 16)
   * - Y and the forward temporaries U
     - 18 signed
     - 15
     - [-4, 4)
   * - W' and the back temporaries V
     - 18 signed
     - 12
     - [-32, 32)
   * - column scale k_j
     - 2 unsigned
     -
     - 0 to 3
   * - W at w_data and comb_data
     - 16 signed
     - 12
     - [-8, 8), saturated

Algorithm
~~~~~~~~~

With H' = H D the lane solves W' = (H'ᴴH' + σ²D²)⁻¹H'ᴴ and outputs W = D W', which
equals (HᴴH + σ²I)⁻¹Hᴴ. Each step gives the writeback shift s, and a result is
floor(acc / 2^s) rounded half up.

1. Gram diagonal of column j: acc = σ² 2^16 + Σ_r \|H_rj\|² (30 fraction bits).
   k_j is 0 if acc ≥ 4, 1 if acc ≥ 1, 2 if acc ≥ 1/4 and 3 otherwise, so that
   4^k_j G_jj < 16. G'_jj is written with s = 17 − 2k_j.
2. Gram below the diagonal: G'_ij = Σ_r conj(H_ri) H_rj with s = 17 − k_i − k_j.
3. Cholesky column j: d_0 = G'_00 and d_j = G'_jj − Σ_{m<j} \|L_jm\|² (s = 13), then
   r_j = rsqrt(d_j). T_ij = G'_ij − Σ_{m<j} L_im conj(L_jm) (s = 13, no T for
   j = 0) and L_ij = T_ij r_j.
4. Forward substitution, column c: Y_0c = conj(H_c0) r_0 with s = 16 − e_0 − k_0.
   For i ≥ 1, U_ic = 2^k_i conj(H_ci) − Σ_{m<i} L_im Y_mc (s = 13) and
   Y_ic = U_ic r_i.
5. Back substitution, column c: W'_3c = Y_3c r_3 with s = 19 − e_3. For i ≤ 2,
   V_ic = Y_ic − Σ_{m>i} conj(L_mi) W'_mc (s = 13) and W'_ic = V_ic r_i.
6. A scaling by r_j = m_j 2^(e_j − 16) is a MAC of its own (T m_j), written with
   s = 16 − e_j unless given above, so the writeback absorbs the exponent.
7. The final scaling of W'_ic also writes W_ic for the port, rounded from the same
   accumulator with s − k_i and saturated to 16 bits, into a staging register in
   the lane. The output register that drives w_data loads from it one cycle
   later: it sits beside the weight store's write mux, 60 to 90 µm away, and the
   routed layout of runs/12 missed setup at SS where the rounding fed it directly.

Rounding, saturation and singular input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A writeback computes floor((acc + 2^(s−1)) / 2^s) and saturates to 18 bits (16
  bits for the port W). The hardware shifts right by s − 4 in one shifter, then by
  3 more for the 18-bit result and by 3 − k_i for the port W, adds the guard bit
  and drops it. s lies in 6 to 21.
* The Gram diagonal and the pivots keep the real part only, since the imaginary
  part of those sums is zero.
* The accumulator cannot overflow, so saturation happens only at a writeback.
* The lane sends d_j to the rsqrt unit unclamped, and the unit treats d ≤ 0 as one
  LSB (r = 90.51). A singular G' therefore gives a defined, bit-exact result. Zero H
  with σ² = 0 gives W = 0. Identical columns with σ² = 0 give a pivot near zero, a
  large r and W saturated in part. These results are tested bit for bit (frame 06
  of the frame set) but carry no accuracy claim.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - issue: the schedule word comes from a register, the operand multiplexers
       select a and b, and the cmac forms its three pre-adder sums and loads its
       operand registers
   * - t+1
     - stage 1: six 18 x 10 partial products (b_r (a_r + a_i), a_r (b_i − b_r),
       a_i (b_r + b_i), each split in a signed upper and an unsigned lower half).
       The lane reads the accumulator start value and the writeback shift's inputs
       (e_j, k_j).
   * - t+2
     - stage 2: one carry-save merge of the products with the start value or the
       accumulator, and one 40-bit adder
   * - t+3
     - writeback: shift, round, saturate and write the destination (and k_j for a
       Gram diagonal, W for the port)
   * - t+4
     - a dependent op can issue

* The operand-A select of the issue stage is held in three registers, one for each
  six-bit slice of both parts. One register drove 783 multiplexer inputs through
  five buffers in series ahead of the pre-adder's carry chain, and that path missed
  setup by 21.0 ps after routing (runs/04).
* A substitution step hands its result on 4 cycles after its scaling MAC issues
  (limit 6).
* A dot product starts from its destination register (G', G'_jj, 2^k conj(H) or Y),
  from zero or from σ², and accumulates with no other op in between. Dot products
  may follow each other cycle by cycle.
* An rsqrt request in cycle p reads d_j in cycle p, so d_j's last MAC issues by
  p − 4. The schedule reads the result from p + 17, which holds for any latency up
  to 16. The rsqrt unit's latency is 7, so a result waits up to 9 cycles in the
  lane's R register.
* When rsq_grant is low the schedule does not advance and nothing issues. The
  pipeline behind the issue keeps moving. Every write in the schedule follows all
  reads of the register's old value in issue order, so a stall of any length
  leaves every read with the right value.

Lane schedule
~~~~~~~~~~~~~

model/lane_schedule.py builds the schedule (longest remaining path first, with a
short look-ahead) and writes it as the ROM in mmse_lane. X holds H_ci, then U, Y, V
and W' of row i and column c in place. O holds G'_ij, then T and L below the
diagonal. D holds G'_jj, then d_j, and R holds the pivot reciprocals. The table
groups the 136 MACs by phase. Cycles 28, 29 and 96 to 100 are idle while rsqrt
results are outstanding.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Operation
     - Operands
     - Destination
   * - 0
     - start, channel read
     - tone, σ²
     -
   * - 1
     - h_load
     - h_data
     - X
   * - 2 to 9
     - G00, G11, 4 MACs each
     - σ² + Σ conj(X_jc) X_jc
     - D0, D1
   * - 9
     - rsqrt request 0
     - D0
     - R0
   * - 10 to 25
     - G10, G22, G20, G21
     - 0 or σ² + Σ conj(X_ic) X_jc
     - O10, D2, O20, O21
   * - 26, 27
     - L10, L20
     - O x R0
     - O10, O20
   * - 30
     - d1
     - D1 − conj(O10) O10
     - D1
   * - 31 to 34
     - G33
     - σ² + Σ conj(X_3c) X_3c
     - D3
   * - 34
     - rsqrt request 1
     - D1
     - R1
   * - 35
     - T21
     - O21 − conj(O10) O20
     - O21
   * - 36 to 43
     - G30, G31
     - 0 + Σ conj(X_3c) X_jc
     - O30, O31
   * - 44
     - L30
     - O30 x R0
     - O30
   * - 45 to 49
     - Y00 to Y03 (45, 46, 47, 49), T31 (48)
     - conj(X0c) x R0, O31 − conj(O10) O30
     - X0c, O31
   * - 50 to 53
     - U10 (50), L21, L31 (51, 52), U11 (53)
     - X1c − O10 X0c, O x R1
     - X10, O21, O31, X11
   * - 54, 55
     - d2
     - D2 − conj(O20) O20 − conj(O21) O21
     - D2
   * - 56 to 59
     - G32
     - 0 + Σ conj(X_3c) X_2c
     - O32
   * - 59
     - rsqrt request 2
     - D2
     - R2
   * - 60 to 63
     - U12, U13, T32
     - X1c − O10 X0c, O32 − conj(O20) O30 − conj(O21) O31
     - X12, X13, O32
   * - 64 to 67
     - Y10 to Y13
     - X1c x R1
     - X1c
   * - 68 to 75
     - U20 to U23, 2 MACs each
     - X2c − O20 X0c − O21 X1c
     - X2c
   * - 76 to 83
     - L32 (76), Y20 (77), d3 (78 to 80), Y21 to Y23 (81 to 83)
     - O32 x R2, X2c x R2, D3 − Σ conj(O3m) O3m
     - O32, X2c, D3
   * - 84
     - rsqrt request 3
     - D3
     - R3
   * - 84 to 95
     - U30 to U33, 3 MACs each
     - X3c − O30 X0c − O31 X1c − O32 X2c
     - X3c
   * - 101 to 104
     - Y30 to Y33
     - X3c x R3
     - X3c
   * - 105 to 108
     - W'30 to W'33
     - X3c x R3
     - X3c, W row 3
   * - 109 to 116
     - V20 to V23, then W'20 to W'23
     - X2c − conj(O32) X3c, then X2c x R2
     - X2c, W row 2
   * - 117 to 128
     - V10 to V13 (2 MACs each), then W'10 to W'13
     - X1c − conj(O31) X3c − conj(O21) X2c, then X1c x R1
     - X1c, W row 1
   * - 129 to 144
     - V00 to V03 (3 MACs each), then W'00 to W'03
     - X0c − conj(O30) X3c − conj(O20) X2c − conj(O10) X1c, then X0c x R0
     - X0c, W row 0
   * - 149
     - w_req
     - W output register
     - weight store

A start while the lane is busy is ignored, and busy falls in the cycle after
w_grant. A stall of any kind delays everything after it in that lane by its length.

Shared resources
~~~~~~~~~~~~~~~~

Lane i starts on a grid of i × T, so each lane's use of a shared resource falls in a
fixed slot modulo T. The channel read is slot 0. The four rsqrt requests (cycles 9,
34, 59 and 84 after the start) and the weight write (cycle 149) fall in the slots
below, which are distinct for every accepted lane count. w_req + 1 ≤ LANES × T, so
a lane is idle again at its next grid start.

.. list-table::
   :header-rows: 1

   * - LANES
     - T
     - rsqrt request slots
     - weight write slot
   * - 3
     - 54
     - 9, 34, 5, 30
     - 41
   * - 4
     - 40
     - 9, 34, 19, 4
     - 29
   * - 5
     - 32
     - 9, 2, 27, 20
     - 21

The hardware still arbitrates both shared resources (lowest lane index first), and
a lost request stalls the lane and counts in STALLS. model/check_schedule.py checks
the ROM in the RTL against the generator, every read against the last earlier write
and the latencies above, the MAC counts, the slots, w_req by cycle 159 and the
hand-off. It then runs the ROM on 200 tones with latencies 16 and 8, with and
without random stalls, against the model.

rsqrt unit
~~~~~~~~~~

The unit takes one pivot per cycle, granted to the lowest requesting lane index,
and returns r = m 2^−16 2^e ≈ 1/sqrt(d) to that lane 7 cycles later. m is unsigned
in [2^16, 2^17) and e is two's complement in −2 to 6. An operand of zero or below
is taken as one LSB (2^−13). Results do not reorder, and mantissa and exponent are
shared by the lanes, so a lane takes them in its valid cycle. Nothing is granted
while the unit is in reset.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - c
     - arbitration
     - priority grant, operand select, clamp
   * - c+1
     - normalize and seed
     - pair-wise leading-one detect, shift left by 2k (k = 0 to 8) into n in
       [2^15, 2^17), read of the 128-entry seed table
   * - c+2
     - partial
     - t = (n Y) >> 5, 17 x 11 bits
   * - c+3
     - residual
     - h = x y0² − 1 at 2^−22, bits 26 to 10 of t Y (23 x 11 bits) read as a
       signed number
   * - c+4
     - correction
     - c = h − (q² >> 7) − (q² >> 8) at 2^−23, with q = h >> 8
   * - c+5
     - product
     - P = Y c, 12 x 17 bits
   * - c+6
     - round
     - mantissa = (Y 2^23 + 2^16 − P) >> 17, exponent, valid registered

Every shift rounds toward minus infinity.

valid is high in cycle c+7. The seed table has 128 entries of 11 bits, 64 intervals
on each of [1, 2) and [2, 4) of the normalized operand, each entry round(2^11 sqrt(2 / (a + b))) over its interval [a, b),
which keeps \|h\| below 2^−6.9. One Newton step with its second-order term, y = y0
(1 − h/2 + 3h²/8), leaves about 5h³/16, below 2^−21 relative. An exact power of four
gives y = 1, which is flagged at normalization and forced to m = 2^16 with the
exponent raised by one. ``python3 model/rsqrt.py`` sweeps all 131,071 positive
operands against double precision: the worst error is +0.5448 ulp of the mantissa
(operand 39,449), and 1,050 results (0.8%) differ from correct rounding by one ulp.

Accuracy
~~~~~~~~

model/accuracy.py measures the port W against a double-precision solve of the same
quantized H and σ². The channel class is i.i.d. complex Gaussian H with an RMS of
0.25 per component, rounded and clipped to 16 bits, and σ² log-uniform over the
range given, 4,000 tones (seed 1). The error of a tone is max \|W − W_ref\| over its
16 entries relative to max \|W_ref\|.

.. list-table::
   :header-rows: 1

   * - σ²
     - Median
     - 99th percentile
     - Worst
     - Tones
   * - 2^−8 to 1
     - −65.7 dB (10.9 bits)
     - −57.9 dB (9.6 bits)
     - −44.6 dB
     - 4,000
   * - 2^−10 to 2^−8
     - −67.6 dB
     - −50.2 dB
     - −40.9 dB
     - 995 (5 tones with \|W_ref\| ≥ 8 left out)

The accuracy figure of the block is the 99th percentile over σ² in 2^−8 to 1, and
the script fails above −50 dB. For σ² ≥ 2^−8 the singular values of W are at most
1 / (2σ) ≤ 8, so no entry can saturate at the port. Below 2^−8 some ill-conditioned
tones need \|W\| ≥ 8 and saturate (about 0.5% at 2^−10 to 2^−8).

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
50 ps). Timing derates it by 10% early and late on top of the corner, and every
figure that rests on it is an estimate. The kit's behavioural model ORs a write into
the old word, so the project simulates the macro with its own model
(tb/fakeram_256x128.sv), in which a write replaces the word.

In the channel store a lane read and a beat write meet when they address the same
parity. The read wins and the beat waits one cycle in the skid ring.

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
     - the eight macros of the sampled half latch the address (ce only when the
       sampled weights-valid is set)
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
comb_valid is comb_rd carried down the valid pipeline, ANDed with the weights-valid
bit sampled at E0.

Solve, swap and combiner read
-----------------------------

The rules seen at the ports are in the interface note. Inside the block they are
kept by the sequencer and the weight store.

* Every frame gets a one-bit solve entry, which alternates from frame to frame. A
  frame that ends in an error is abandoned and the next frame reuses its entry. The
  entry holds σ² and a count of weight writes. Each beat in the skid ring carries
  its frame's entry, and an error drops only the beats of the errored frame, since
  the last beats of the frame before it can still wait there.
* A solve is queued from its ch_first until its tone 351 is dispatched, and writing
  from its first dispatch until its 352nd weight write lands. Each lane carries the
  entry of its tone as a tag, so lanes may finish out of order across the boundary
  between two solves. A solve completes on its 352nd write, counted per entry.
* The ready mark, the active half, weights-valid, the strobe wait counter and the
  swap hold are registers of the sequencer. The weight store samples the active
  half when it registers a granted write.
* A weight write is held (w_grant low) while any of these is true:

  1. it belongs to the newer solve and the older solve is still writing,
  2. the shadow half is ready and fewer than STROBE_WAIT cycles have passed since
     it became ready,
  3. the shadow half is ready and the registered strobe is high (the strobe wins
     over a first write),
  4. fewer than four cycles have passed since a swap.

* Among the lanes that may write, the lowest index is granted, one write per cycle.
  The granted W, tone and shadow half are registered, and the macro write follows
  in the next cycle.
* Writes of an errored solve are granted without these conditions and dropped
  before the macros, so a lane never waits on an abandoned solve.

Rule 1 keeps the first tones of a newer solve out of the half that the older solve
is still filling, which would later be swapped in with the newer solve's tones in
it. On the dispatch grid the case is rare, because the other holds apply to every
lane and tone 0 of a solve starts at least T cycles after tone 351 of the one
before. No testbench run reaches it (mmse_solver design review, row L1).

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

Both clocks come from one source, in phase, and enter together at the north
edge. They are timed together, so a path between them is a single-cycle path at the
core period, and there is no asynchronous crossing. Core status and counters are
read by the AXI domain directly. The one event from the AXI domain to the core, the
COUNTER_CLEAR pulse, is held for one AXI cycle, which is two core cycles. No toggle
crosses, since a toggle keeps state across a reset of one side.

Reset staging
~~~~~~~~~~~~~

* axi_rst_n is registered once by axi_clk and resets the AXI domain.
* core_rst_n is registered by one axi_clk flop, then by one core_clk flop that drives
  the synchronous reset of the core units. The core domain therefore enters and
  leaves reset on an axi_clk edge.
* The AXI ready outputs are their own registers ANDed with the inverse of both
  axi_clk reset flops, so they fall one AXI edge ahead of the core units' reset.
* Every unit's activity term includes its domain's registered reset and is the
  outermost enable of the unit's registers. A register with a reset is written with
  the enable outside and the reset inside it, so the gate in front of it opens on
  reset and the synchronous reset acts whatever the unit was doing (review row C4).
  make gate-reset checks this on the synthesized and the final netlist.
* Flops have a synchronous reset or none, because the kit's scan flops have no
  asynchronous reset. Data registers have none, and the control state and valid
  bits beside them have one.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

We require core_rst_n low for at least 8 core cycles and axi_rst_n low for at least
4 AXI cycles. The block itself needs 2 core cycles and 1 AXI cycle, derived below.

* core_rst_n is sampled only at AXI edges, so it must be low across at least one of
  them, that is for 2 core cycles. A 1-cycle pulse is taken or missed depending on
  its phase.
* Let A be the first AXI edge that samples core_rst_n low and B the first that
  samples it high again. The core flop is set from core edge A + 1 to B + 1. The bank
  gates' latches pass the forced enable in the low phase after A + 1, so every core
  register, gated or not, sees the reset at edges A + 2 to B + 1. A 2-cycle reset
  gives two such edges.
* One edge is enough. Every control flop has a synchronous reset, including the
  valid bits of the lane pipeline, the rsqrt pipeline and the combiner read
  pipeline, so no pipeline has to be flushed over several cycles.
* axi_rst_n needs 1 AXI cycle. The AXI bank gates open in the low phase after the
  reset flop is set, and the AXI registers reset at the next AXI edge.

The required lengths are four times the need. A simulation at 2 core cycles and 1
AXI cycle from a random start state passed at both phases of the AXI clock, and a
1-cycle core reset failed at one phase. The testbench applies the required lengths
in every run. What each port shows during and after a reset, and what the other
domain sees, is given in the interface note (Resets).

Modes and scan
~~~~~~~~~~~~~~

The modes are func and shift (100 MHz on both clock ports, scan_en high). Full scan
in 16 chains, balanced to one flop, is inserted after synthesis. The flops are
ordered along a path that sweeps the die in 10 µm stripes, and the AXI flops come
first in their chain, so a chain crosses between the clocks at most once. There a
lockup latch holds the last AXI flop's bit for half a cycle. The clock gates' test
enable is scan_en.

Clock gating
~~~~~~~~~~~~

At most one clock gate lies between a clock port and any register or macro. Each
unit has an activity term, and the term is the outermost enable of every register of
the unit, so synthesis folds it into the enables of the unit's bank gates, and
registers that load on every cycle of a busy unit are gated on the term alone. There
is no unit gate, and the trunk is not gated. Synthesis makes one ICG for each
distinct enable net with at least 8 flops (flow/synth.tcl), and joins its test
enable to scan_en after synthesis. Groups of fewer than 8 flops on one enable, the
reset flops and the macros run on the ungated clocks. The first full pass had a unit
gate above every bank gate, and its tree reached 576.8 ps of insertion at SS against
350 ps (runs/03), which is why the gates were folded.

.. list-table::
   :header-rows: 1

   * - Term
     - Clock
     - Asserted by (each ORed with the domain's registered reset)
   * - lane_run[i]
     - core
     - busy[i] or start[i]
   * - rsqrt_run
     - core
     - any lane busy
   * - port_run
     - core
     - ch_valid, ch_ready low, a beat in the port register or ring, h_load, any
       start
   * - read_run
     - core
     - comb_rd or any stage of the read pipeline valid
   * - sequencer_run
     - core
     - solve queued or writing, lane busy, start, strobe, ready and not expired,
       swap hold, completion or counter increment pending, dispatch slot timer
       running, beat in the port register, COUNTER_CLEAR pulse
   * - axi_run
     - axi
     - any valid input, a held address, data or read, bvalid, rvalid, a clear
       pulse

One enable must not open one gate across the die, since the leg below such a gate
would be long (review row C1). The read pipeline therefore keeps a registered copy
of its term for each of the eight capture banks and each of the eight 128-bit slices
of the output registers, each copy kept apart in synthesis and set from the
next-state terms, with comb_rd joined combinationally, so that every copy equals
read_run in every cycle. The weight-store write register is gated in four row slices
and the tone and half, each on a grant worked out from its own registered copy of the
lanes' requests (each lane exports the next state of its request for this). The
channel store's 352 full bits load on one shared enable.

ch_valid, comb_rd and sym_strobe reach gate enables combinationally, so their input
budgets also cover the path to the gates' enables.

The testbench checks, on the RTL, that every activity term is low from 6 core cycles
after the last port event of an idle block and stays low (make gate-enables). The
bound is set by a strobe that swaps, which holds writes for four cycles after the
swap. The same runs check that the load enable of each of the sixteen copies of
read_run equals read_run in every core cycle from the second cycle of the first core
reset on.

Idle and full load
~~~~~~~~~~~~~~~~~~

Idle, for the power target, means clocks running, resets released, and no channel
beats, no solve, no combiner reads and no AXI traffic. Full load is the testbench's
sustained workload (+test=workload): back-to-back frames with a new σ² each, every
lane busy, a combiner read every cycle and a strobe every 256 cycles. The target is
an idle standard-cell power of at most 15% of full load, read at TT and at SS on the
final layout by make idle-power (scripts/idle_power). The README gives the figures
of the last whole run.

Floorplan
---------

The outline is fixed at 297 x 297 µm, the die that 52% utilization of cells, taps and
macros gave for the netlist at RTL freeze, so an RTL change does not move the die.
flow/floorplan.tcl takes that outline and stops if a netlist would fill more than 70%
of the core.

* The 24 macros stand upright in two rows of 12, one along the north edge for even
  tones and one along the south edge for odd tones. Each row holds, from west to
  east, the two channel pairs (columns 0 and 1, 2 and 3 of its parity), a gap, and
  the four weight pairs (rows 0 to 3, each pair the A and B halves of one row).
* A pair is two macros pin to pin across a channel. Each macro is mirrored so that
  its pins face the pair's channel and its clock end faces the middle band.
* The middle band holds the logic: the channel port registers at the west end, the
  lanes, the rsqrt unit and the sequencer in the centre, the AXI registers below the
  north gap where the AXI ports, strobe and resets enter, and the combiner address
  and output registers at the east end.
* The sequencer and the rsqrt unit stand in fences at the west end of the band, the
  three lanes in fences of 54 x 118 µm from west to east in index order, 4 µm apart,
  and the combiner's output registers in a fence at the east end. Each lane's
  schedule ROM, the fan-in of its word and operand-select registers, is padded by two
  sites on each side when it is first legalized, since global placement packs it into
  about 5 x 8 µm and the detailed route of runs/14 did not converge there. With the
  padding the route of runs/15 converged, its last marker elsewhere. Each read capture
  bank is fenced at the band end of its pair's channel, 14 µm deep, beside the
  macros' clock pins. Every bank gate then lies within about 50 µm of its registers.
  The fences shape global placement and are removed before repair, so that repair
  and clock buffers can land anywhere.
* The clock ports enter on M5 at the north edge through the channel of the north
  row's first weight pair, the pair channel nearest the middle of the clock sinks.
* Each weight pair's channel holds that pair's 128 half selects and capture
  registers at the band end, next to the macros' clock pins. The read data runs 47
  to 84 µm down the channel to them, about 20 ps.
* The 1,034 combiner pins spread over the east edge (M4 in the band, M6 beside the
  macro rows). The channel and σ² pins sit on M4 at the middle of the west edge. The
  north pins sit on M5 over the gap between the stores, and the test pins on M5 on
  the south edge under the same gap.
* Rows of standard cells end 1.08 µm short of each macro, which keeps cells off the
  macro pins and gives every macro its keep-out.

The first 3-lane floorplan (``make floorplan macros pins``) gives a core of 294.84 x
294.84 µm in a die of 297.0 x 297.0 µm, pair channels of 13.18 µm, a gap of 15.04 µm
between the stores and a band from 85.10 to 211.90 µm (126.8 µm tall). The row width
checks as 6 x (2 x 16.72 + 13.18) + 15.04 = 294.7 µm, and the height as 2 x 84 +
126.8 = 294.8 µm.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7 (M1 for pin access), and M8 and M9 carry supply only. Rails are
on M1 and M2, straps on M5 and M6 over the whole core, macros included (their supply
pins are M4 stripes), and a mesh on M7 to M9 with the block's supply pins on M9. The
static drop is at most 2% per rail, with 2.5 mW added for each macro as if accessed
every cycle.

Clock tree
~~~~~~~~~~

Insertion delay is at most 350 ps and skew at most 80 ps over both trees, since the
combiner matches its own tree to ours, and the port registers' skew is at most 58.8
ps (5% of the period) at every corner. Clock transition is at most 70 ps at every
tree pin at SS and FF and 60 ps at register and macro clock pins at TT, and data
transition 150 ps. Insertion delay is the clock report's: the late arrival of the
rising edge at a register or macro clock pin, with every derate of the constraints,
at SS with the grade.

We build the tree as follows.

* One root buffer stands just inside the north edge below each clock port. The
  ports sit in the channel of the north row's first weight pair, so the farthest
  sink lies about 375 µm from them.
* The core trunk is an H-tree over the band between the macro rows. Each level
  halves the longer side of its rectangle, and the 16 taps stand at the centres of
  the smallest rectangles, which reach the macros' clock ends. Every tap lies the
  same wire length from the hub, so no tap needs a delay chain. The trunk's buffers
  are SLVT BUFx16f, and BUFx24 at the taps.
* Below each tap there is one gate, LVT and sized for its load, and leaf buffers
  below the gate. Ungated registers and the SRAMs get a stand-in buffer at the tap
  in place of a gate, so that they sit as deep as gated ones. No register or SRAM
  clock pin is on a net that drives buffers or gates.
* A leaf buffer drives at most 20 registers within 40 µm (half perimeter) and about
  40 fF. Leaf nets route as signals on M2 to M4, and their wire's resistance sets
  the far sinks' transition: 32 registers on one leaf read 63.5 ps at TT at the
  last sink of runs/18's route, and with these limits the largest register clock
  transition at global route is 41.2 ps at SS (runs/19).
* A gate drives at most 8 leaf buffers within 80 µm. Where its registers need more,
  the gate is copied, with the same enable and test enable, beside each further
  group of leaf buffers, so that no buffer stands between a gate and its leaf
  buffers. Gates and leaf buffers then move to the nearest 3 µm square that holds
  fewer than two of them, since gates of registers that share one part of a lane
  would otherwise stand at one point.
* axi_clk has one tap at the centre of its loads. Its trunk has as many stages as
  the core trunk's, along a path stretched until its tap's arrival meets the mean
  of the core taps.
* Every net that drives buffers or gates takes the trunk rule (double spacing on M6
  and M7) and is held to M6 and M7 in global routing. Leaf nets route below. The
  cells on those nets stay locked while the repair at global route legalizes its
  own cells, because the incremental route reroutes the net of a moved cell without
  the clock layer range.
* After the tree the scan chains are cut again so that the flops of one clock net
  follow each other (flow/scan_reorder.tcl).

The budget at SS with the grade, to the farthest sink, is below. The trunk figure
rests on 0.6 ps/µm measured on routed trunk wire (runs/05) over about 320 µm. The
trial column is the geometric trunk on the new RTL's placement, with placement
estimates (runs/07): its earliest sink, one gate and one leaf below the nearest
tap, sees the clock at 318.6 ps, and the latest, an SRAM write-data register on an
ungated tap, at 464.2 ps.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - port to root
     - 30
   * - trunk to the farthest tap, about 320 µm
     - 195
   * - gate
     - 50
   * - leaf
     - 50
   * - total
     - 325 (cap 350)

The trial misses the budget by about 140 ps at its latest sink, so the tree is not
yet built to this plan. On the release layout (runs/17) the insertion was 396.3 ps,
and its late sinks hung one or two fanout buffers below four gates. With the gates
copied in their place, the tree stage reads 377.5 ps and 55.8 ps of skew on
placement estimates, and the detailed route 348.8 ps and 61.6 ps before the ECO
(runs/18). With leaves of at most 20 sinks, the layout of the release run of
runs/19 reads 343.9 ps and 56.8 ps at SS after its Vt ECO. It is still the flow's tree (flow/cts_tree.tcl), because at
global route it met the trunk share (90.3%) and came within 3.9 ps of setup, where
the stock-based tree of runs/03, since removed from the flow, stayed at
-41.3 ps behind its balancing chains (runs/09). With the
trunk and every gate's clock pin toggling in idle, the trial's idle ratio is 11.0%
at TT and 18.5% at SS (runs/07), over the 15% target at SS. If a tree built to the
plan stays over it, the largest units take a gate at their tap in place of their
bank gates, which still leaves one gate in series.

Vt plan: LVT for flops and clock cells, SLVT for at most 28% of cells, RVT where
slack allows, which also keeps leakage down for the idle target. The ECO stage on the
routed layout first changes Vt only, so that no wire changes: it mends slew and setup
by moving cells, flops included, to a faster Vt (flow/eco_vt.tcl). Only where slew
or hold misses are left does it add buffers and route their nets again. The closing
stage on the ECO's routed layout (flow/eco_close.tcl) splits the loads of any net
still over the slew limit at some corner, and runs a Vt recovery session at SS
(flow/eco_power.tcl), which moves combinational cells one Vt up wherever the aged
setup slack through them stays above 10 ps. On runs/20's layout the recovery took SS
leakage of the standard cells from 1.620 to 0.787 mW and the SLVT share from 14.3% to
3.2%.

Sizes and margins
-----------------

Cells by unit
~~~~~~~~~~~~~

The planned size is about 85,000 instances at three lanes, the lowest lane count
that meets the solve time, within the ceiling of 100,000. Synthesis of the present
RTL (``make synth``, report synth_stat.txt, runs/07) maps 84,721 cells including the
24 macros. The frozen RTL gave 85,157, and the first synthesis at four lanes 109,553.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (µm²)
   * - mmse_lane, each of 3
     - 20,297 to 20,476
     - 2,456 to 2,477
   * - mmse_rsqrt
     - 5,558
     - 656
   * - mmse_weight_store (without macros)
     - 8,332
     - 744
   * - mmse_channel_store (without macros)
     - 6,656
     - 549
   * - mmse_sequencer
     - 2,244
     - 288
   * - mmse_axi_regs
     - 710
     - 98
   * - mmse_solver (reset flops, activity terms)
     - 20
     - 2
   * - standard cells in total
     - 84,697
     - 9,742
   * - macros
     - 24
     - 33,708

Outline
~~~~~~~

The floorplan counts each flop at the size of its scan twin, since the scan stage
swaps them before placement, which gives 11,262 µm² of cells. Taps stand 25 µm apart
in every row and take 0.4% of the free rows. The core area is then (11,262 + 33,708
x 0.996) / (0.52 − 0.004) = 86,890 µm², or 294.8 µm on a side, rounded up to the
site and row grid. The macros take 39% of the core. That outline, a 297 x 297 µm
die, was fixed at RTL freeze, and flow/floorplan.tcl now takes it as given. The
present RTL fills 51.9% of it with cells, taps and macros (runs/07).

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - 35
   * - aging and OCV, one late derate of 1.113 on cell delay
     - about 116
   * - scan flop clock to output and setup
     - about 116
   * - left for logic and wire per stage
     - about 910

The grade and the OCV are set as one late cell derate of 1.05 x 1.06 = 1.113 at SS
(1.10 x 1.06 = 1.166 on the SRAM), because two derates on the same scope replace
each other rather than multiply. The aging script (scripts/aged_timing.tcl) sets the
product last. The complex multiply takes two stages, the SRAM read ends in a capture
register in the pair's channel, and the address fan-out and the 1,024-bit run to the
east edge get a cycle each.

Stage margins so far are estimates from runs of single units, before the project
flow was complete:

* The lane alone, placed by the stock flow at SS LVT with an ideal clock and no aging
  or OCV derate, had its worst slack of +131.5 ps at the stage-1 products and +136.8
  ps at the W output registers. Aging and OCV take roughly 100 ps of a full stage,
  so the cmac needs SLVT on its worst cells.
* The rsqrt unit, mapped at SS LVT with an 11% late derate and no placement, had its
  worst slack of 82 ps in the correction stage. If placement takes it, the stage is
  split and the latency becomes 8, which the schedule already allows.
* The whole block had +2.1 ps of setup at SS after placement with ideal clocks
  (``make placed-timing``, ``make aged-timing``), and -16.1 ps on three complex-MAC
  endpoints after routing, before the ECO stage (sign-off's slow corner, extracted).
