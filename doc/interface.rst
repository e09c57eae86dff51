mmse_solver interface
=====================

The block takes a 4x4 complex channel per tone from the channel estimator, solves
W = (HᴴH + σ²I)⁻¹Hᴴ for the 352 tones of a frame, and serves the weights to the
combiner two tones per cycle from a double-buffered store. This note gives what is
seen at the ports and in the registers, in enough detail to verify the block from
it.

Cycle c is the core cycle that ends at core_clk rising edge c + 1, and a signal "in
cycle c" is its value sampled at that edge. A handshake in cycle a means valid and
ready both high in cycle a. AXI edges coincide with every other core edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - core_clk
     - 1,176 ps (850 MHz)
     - every port except AXI4-Lite
   * - axi_clk
     - 2,352 ps (425 MHz)
     - AXI4-Lite port and registers

Both clocks come from one source. Every axi_clk rising edge falls on a core_clk
rising edge, and there is no asynchronous input. In scan shift both clock ports run
at 100 MHz with scan_en high.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. An input budget
is the external delay before the capturing edge. An output budget is the time the
outside needs before the next edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Edge
   * - core_clk, axi_clk
     - in
     - 1
     - -
     - -
     - north
   * - core_rst_n
     - in
     - 1
     - core_clk
     - 470 ps in
     - north
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - 470 ps in
     - north
   * - ch_valid, ch_first, ch_last
     - in
     - 1
     - core_clk
     - 530 ps in
     - west
   * - ch_data
     - in
     - 128
     - core_clk
     - 530 ps in
     - west
   * - ch_ready
     - out
     - 1
     - core_clk
     - 530 ps out
     - west
   * - sigma2
     - in
     - 16
     - core_clk
     - 640 ps in
     - west
   * - comb_rd
     - in
     - 1
     - core_clk
     - 470 ps in
     - east
   * - comb_addr
     - in
     - 8
     - core_clk
     - 470 ps in
     - east
   * - comb_data
     - out
     - 1024
     - core_clk
     - 470 ps out
     - east
   * - comb_valid
     - out
     - 1
     - core_clk
     - 470 ps out
     - east
   * - sym_strobe
     - in
     - 1
     - core_clk
     - 470 ps in
     - north
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 12
     - axi_clk
     - 1,180 ps in
     - north
   * - s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready
     - in
     - 1
     - axi_clk
     - 1,180 ps in
     - north
   * - s_axi_wdata
     - in
     - 32
     - axi_clk
     - 1,180 ps in
     - north
   * - s_axi_wstrb
     - in
     - 4
     - axi_clk
     - 1,180 ps in
     - north
   * - s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid
     - out
     - 1
     - axi_clk
     - 1,180 ps out
     - north
   * - s_axi_bresp, s_axi_rresp
     - out
     - 2
     - axi_clk
     - 1,180 ps out
     - north
   * - s_axi_rdata
     - out
     - 32
     - axi_clk
     - 1,180 ps out
     - north
   * - scan_en
     - in
     - 1
     - -
     - 470 ps in on core_clk
     - south
   * - scan_in
     - in
     - 16
     - -
     - 470 ps in on core_clk
     - south
   * - scan_out
     - out
     - 16
     - -
     - 470 ps out on core_clk
     - south

In shift mode every port has 5 ns each way at 100 MHz. Every input is driven by a
BUFx4_ASAP7_75t_R and every output sees 5 fF. scan_en is 0 in functional mode.
scan_out is 0 in the RTL and carries the 16 chains once scan is inserted.

Data formats
------------

A complex entry is 32 bits, imaginary part in the upper half and real part in the
lower half, each in two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - H entry
     - 16-bit signed per part, value = raw × 2⁻¹⁵
   * - σ²
     - 16-bit unsigned, value = raw × 2⁻¹⁴
   * - W entry
     - 16-bit signed per part, value = raw × 2⁻¹², saturated

A channel beat carries one column c of H: ch_data[32r+31:32r] = H[r][c] for rows r =
0 to 3. The weights of one tone are 512 bits, row r in bits [128r+127:128r], and
within a row column c in bits [32c+31:32c]. Row r of W forms stream r from the four
antennas, x_r = Σ_c W[r][c] y_c. The expected W of every test frame is written
bit for bit by the bit-accurate model.

Channel port
------------

A beat transfers in a cycle where ch_valid and ch_ready are both high. A frame is
1,408 beats in tone-major order: beat b holds column b mod 4 of tone b div 4.
ch_first must be high on beat 0 and ch_last on beat 1,407, and both low on every
other beat. σ² is sampled on the beat that carries ch_first and applies to the whole
frame.

ch_ready comes straight from a register. Behind the port the block holds at most
three beats that are not yet written, and ch_ready is high when it can take one
more in the worst case. An unblocked stream runs at one beat per cycle with ch_ready
held high. A beat cannot be written while

* its tone still holds the previous frame's channel, which no lane has read yet
  (the tone's full bit is set), or
* a lane reads the channel macros of the beat's tone parity in the same cycle. The
  read wins and the beat waits one cycle.

When the write of a stream blocks, one more beat is accepted in the first blocked
cycle, and ch_ready is low from the second. ch_ready rises again in the cycle after
the held beats drain to two. A single one-cycle read conflict therefore takes
ch_ready low for one cycle. ch_ready is also low during a core reset (see Resets).

The block does not drop an accepted beat except by the frame rules below.

Frame rules
~~~~~~~~~~~

After a core reset, beats are accepted and dropped until the first beat with
ch_first. A beat is classified in the cycle after its handshake. Frame errors are
flagged and counted in FRAME_ERRORS as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - FRAME_ERRORS
     - The offending beat
     - The frame
   * - ch_last on beat n < 1,407
     - +1
     - dropped
     - ends with an error
   * - beat 1,407 without ch_last
     - +1
     - dropped
     - is closed with an error
   * - ch_first on beat n > 0
     - +1
     - kept as beat 0 of a new frame, σ² sampled from it
     - old frame ends with an error, a new frame starts
   * - ch_first with ch_last inside a frame
     - +2
     - dropped
     - old frame ends with an error, the new frame ends at once with an error
   * - ch_first with ch_last outside a frame
     - +1
     - dropped
     - the new frame ends at once with an error
   * - beat outside a frame without ch_first
     - 0
     - dropped
     - none

After an error that does not start a new frame, beats are accepted and dropped up
to the next ch_first. The solve of a frame with an error dispatches no further
tones, its beats still waiting in the block are dropped, and its half of the weight
store is not marked ready. Its tones that no lane has taken are released, so an
error does not stall the port. Weights that it wrote before the error stay in the
shadow half. SIGMA2 shows the σ² of an errored frame too.

Combiner port
-------------

The combiner presents comb_rd with a tone pair address comb_addr (0 to 175) in cycle
k. In cycle k + 4 the block drives comb_valid, and comb_data holds the weights of
tone 2·comb_addr in bits [511:0] and of tone 2·comb_addr + 1 in bits [1023:512].
A read can be presented in every cycle. comb_data is not specified while comb_valid
is low, and an address above 175 returns unspecified data.

comb_valid is comb_rd of cycle k ANDed with the weights-valid bit as it was in cycle
k. The bit is cleared by a core reset and set by the first swap after it, so a read
presented before that swap returns comb_valid low, even if its data leaves the
pipeline after the swap. The active half is sampled with the address too. For a
sym_strobe in cycle s that swaps, reads presented up to cycle s + 1 come from the old
half and reads from cycle s + 2 on come from the new half.

Weight store halves and swaps
-----------------------------

Lanes write the shadow half and the combiner reads the active half. After a core
reset half A is active, no half is ready, and weights-valid is clear. Below, a is
the handshake cycle of a solve's beat 1,407 and w = a + SOLVE_CYCLES is the cycle in
which its last weight write lands.

* At the end of cycle w the shadow half is marked ready, unless the solve's frame
  had an error. STATUS.shadow_ready and SOLVE_CYCLES change at that edge and SOLVES
  one cycle later.
* sym_strobe is registered at the port. A strobe in cycle s ≥ w swaps at the end of
  cycle s + 1 if the half is still ready then: the ready half becomes active, the ready mark clears and
  weights-valid is set. SWAPS counts it one cycle later. A strobe in cycle w − 1 or
  earlier, or with no ready half, changes nothing.
* While the shadow half is ready and not swapped, the next solve's weight writes are
  held until a swap or until STROBE_WAIT cycles have passed. Its first write can
  then be granted in cycle w + 1 + STROBE_WAIT (w + 1 for STROBE_WAIT = 0). That
  write overwrites the ready half, clears the ready mark and counts in SUPERSEDED.
* A strobe in cycle w + STROBE_WAIT, the cycle before such a first write, wins: the
  halves swap and the write waits. A strobe in the cycle of the first write finds no
  ready half.
* The wait compares the cycles waited with the current STROBE_WAIT. Lowering
  STROBE_WAIT during a wait takes effect at once. The count stops when it reaches
  STROBE_WAIT, so raising STROBE_WAIT after expiry holds the writes again and the
  count resumes from where it stopped.
* After a swap at the end of cycle s + 1 no weight write is granted in cycles s + 2
  to s + 5, so the first write into the new shadow half lands in cycle s + 7 at the
  earliest and a read in flight on it completes first.

With sym_strobe at most STROBE_WAIT cycles apart, every completed solve reaches the
combiner. With strobes withheld, each solve supersedes the previous ready half after
STROBE_WAIT cycles, so the channel port does not stall for lack of a strobe.

Throughput
----------

With frames back to back and STROBE_WAIT at most 1,024, a frame's last weight write
lands at most 20,400 core cycles (24 µs) after its beat 1,407 is accepted
(SOLVE_CYCLES ≤ 20,400), whether strobes come or not.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - core_rst_n
     - 8 core cycles
     - sequencer, lanes, rsqrt, control of both stores, full bits, frame state,
       counters, SOLVE_CYCLES, SIGMA2, STATUS (half A active, nothing ready,
       weights-valid clear)
   * - axi_rst_n
     - 4 AXI cycles
     - AXI slave state, SCRATCH (0), STROBE_WAIT (1,024), a COUNTER_CLEAR pulse

Both resets are synchronous and active low. Let A be the first AXI edge at which
core_rst_n is sampled low and B the first at which it is sampled high again.

* The AXI ready outputs (awready, wready, arready) are low from edge A until edge B,
  and the first AXI handshake can come at the AXI edge after B.
* ch_ready and comb_valid are low from core edge A + 2. ch_ready is high again from
  core edge B + 2, so the first beat can be accepted in the cycle that starts there.
* The core registers reset at core edges A + 2 to B + 1.

During a core reset alone the AXI domain keeps running. SCRATCH and STROBE_WAIT keep
their values. A transfer whose handshake came at or before edge A completes. A read
accepted at edge A samples at core edge A + 2 and returns the values before the
reset. Core status reads as its reset value from edge A + 2 on. A COUNTER_CLEAR
accepted at edge A lands in the reset.

During an AXI reset alone the core keeps solving and serving the combiner. The AXI
ready outputs are low from the first AXI edge that samples axi_rst_n low until the
edge that samples it high. bvalid and rvalid drop, and a transfer in flight gets no
response. STROBE_WAIT returns to 1,024 and SCRATCH to 0, a COUNTER_CLEAR pulse in
flight is cut (either both core cycles see it or neither does), and a half waiting
for a strobe is compared against 1,024 from then on.

With both resets each domain behaves as above, and the AXI ready outputs stay low
until both domains have left reset. The minimum lengths are derived in the
specification (Minimum reset lengths).

Register map
------------

AXI4-Lite, 12-bit byte address, 32-bit registers, word aligned. The two low address
bits are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4D4D5345
     - constant
   * - 0x004
     - CONFIG
     - RO
     - -
     - [3:0] LANES, [15:8] tone period T, [24:16] tones per frame (352)
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] weights-valid, [1] active half (0 = A), [2] shadow half ready, [3] a
       solve is queued or still writing, [4] inside a frame. Bits 3 and 4 change
       two cycles after the handshake of the beat that starts or ends a frame. A
       solve counts in bit 3 until the end of cycle w, or until two cycles after
       the handshake of its frame's error beat, though its lanes may still run.
   * - 0x010
     - SOLVES
     - RO
     - 0
     - solves completed (half marked ready)
   * - 0x014
     - FRAME_ERRORS
     - RO
     - 0
     - frame errors
   * - 0x018
     - SUPERSEDED
     - RO
     - 0
     - ready halves overwritten before a swap
   * - 0x01C
     - SWAPS
     - RO
     - 0
     - swaps
   * - 0x020
     - STALLS
     - RO
     - 0
     - lane stall cycles (see below)
   * - 0x024
     - SOLVE_CYCLES
     - RO
     - 0
     - w − a of the last completed solve
   * - 0x028
     - SIGMA2
     - RO
     - 0
     - σ² of the latest accepted ch_first beat
   * - 0x02C
     - SCRATCH
     - RW
     - 0
     - free for software
   * - 0x030
     - COUNTER_CLEAR
     - WO
     - -
     - a 1 in bit k clears counter k: 0 SOLVES, 1 FRAME_ERRORS, 2 SUPERSEDED,
       3 SWAPS, 4 STALLS
   * - 0x034
     - STROBE_WAIT
     - RW
     - 1,024
     - [15:0] cycles a ready half waits for a strobe before a newer solve may
       overwrite it

Bits not listed read 0.

Access rules:

* A read of an unmapped address (0x00C, 0x038 to 0xFFC) returns 0 with SLVERR. A
  write to one is ignored with SLVERR. A write to a RO register is ignored with
  OKAY. COUNTER_CLEAR reads 0 with OKAY.
* wstrb is honoured byte by byte on SCRATCH and on bytes 0 and 1 of STROBE_WAIT.
  COUNTER_CLEAR acts only when wstrb[0] is set.
* The block takes one write and one read at a time. awaddr and wdata can arrive in
  either order or together. awready and wready are each low from their own
  handshake until the B handshake, and arready is low from the AR handshake until
  the R handshake. A new transfer can be accepted in the AXI cycle after the B (or
  R) handshake.
* A write takes effect at the end of the AXI cycle after the later of its AW and W
  handshakes, and bvalid rises then. A read samples its register at the end of the
  AXI cycle after its AR handshake, and rvalid rises then. A read therefore sees
  the writes whose later handshake came in an earlier AXI cycle than its AR
  handshake, and a read and a write of one register accepted in the same AXI cycle
  return the value before the write.

Counter rules:

* Counters are 32 bits wide and stop at all ones. They live in the core domain and
  are read directly, since the clocks are synchronous.
* A counter changes one core cycle after the event that it counts.
* STALLS adds, in every core cycle, the number of lanes whose rsqrt request is not
  granted, the number of lanes whose weight write is held (for any reason, the swap
  rules included), and 1 when a tone is due for dispatch but its lane is busy. At
  three lanes each boundary between back-to-back solves adds 97 to STALLS.
* SOLVE_CYCLES is written when the half is marked ready. COUNTER_CLEAR does not
  clear it.
* SIGMA2 shows the new σ² from two cycles after the ch_first handshake, errored
  frames included.
* The COUNTER_CLEAR pulse is high in the two core cycles that follow the rise of
  bvalid, and the counter is cleared at the end of both. The clear wins, so events
  in the cycle before the pulse and in its first cycle are lost, and an event in its
  second cycle counts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lane read and channel beat write on one parity of the channel store
     - the read wins, the beat waits one cycle
   * - frame-error release and the fourth beat of a tone of the errored frame
     - the release wins, the tone is not marked full
   * - lane read and frame-error release of one tone
     - the tone is released and the lane still gets it
   * - two lanes requesting the rsqrt unit or the weight write in one cycle
     - the lower lane index wins, the other lane stalls a cycle and STALLS counts it
   * - sym_strobe in cycle w (the last write of a solve lands)
     - the halves swap at the end of cycle w + 1
   * - sym_strobe in cycle w − 1
     - no ready half, nothing changes, a later strobe swaps
   * - sym_strobe and the first write of a superseding solve
     - the swap happens, the write waits at least four cycles
   * - combiner read presented in cycle s + 1 or earlier for a strobe in cycle s
     - completes from the half active when it was presented
   * - combiner read before the first swap after a core reset
     - comb_valid low
   * - AXI read and write of one register in one AXI cycle
     - the read returns the value before the write
   * - counter event and COUNTER_CLEAR
     - the clear wins as given under Counter rules
   * - core reset or AXI reset and an AXI transfer
     - as given under Resets
