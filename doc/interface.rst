mmse_solver interface
=====================

The block takes a 4x4 complex channel per tone from the channel estimator, solves
W = (HᴴH + σ²I)⁻¹Hᴴ for the 352 tones of a frame, and serves the weights to the
combiner two tones per cycle from a double-buffered store. This note gives what is
seen at the ports and in the registers, in enough detail to verify the block from
it. Cycle numbers count core_clk rising edges.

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
     - 470 ps in, 5 ns in shift
     - south
   * - scan_in
     - in
     - 16
     - -
     - 5 ns in shift
     - south
   * - scan_out
     - out
     - 16
     - -
     - 5 ns out in shift
     - south

Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 5 fF. scan_en is
0 in functional mode. scan_out is 0 in the RTL and carries the 16 chains once scan is
inserted.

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
antennas, x_r = Σ_c W[r][c] y_c.

Channel port
------------

A beat transfers at a rising edge of core_clk where ch_valid and ch_ready are both
high. A frame is exactly 1,408 beats in tone-major order: beat b holds column b mod 4
of tone b div 4. ch_first must be high on beat 0 and ch_last on beat 1,407, and both
low on every other beat. σ² is sampled on the beat that carries ch_first and applies
to the whole frame.

ch_ready comes straight from a register. It is low for any of these reasons, and the
estimator must simply hold the beat:

* the core domain is in reset, or left it less than 2 cycles ago;
* the beat's tone still holds the previous frame's channel, which no lane has read
  yet (the tone's full bit is set);
* a lane reads the channel store in the cycle the beat would be written, and the
  read wins;
* the internal two-beat buffer is full.

The block never drops a beat that it has accepted, except by the frame rules below.

Frame rules
~~~~~~~~~~~

After a core reset, beats are accepted and dropped until the first beat with
ch_first. A frame error is flagged and counted in FRAME_ERRORS when

* ch_last comes on a beat other than 1,407 (the frame ends with that beat),
* ch_first comes on a beat other than 0 (the bad frame ends before this beat, and
  the beat is beat 0 of a new frame, with σ² sampled from it), or
* beat 1,407 comes without ch_last (the frame is closed).

After an error that does not start a new frame, beats are accepted and dropped up
to the next ch_first. The solve of a frame with an error dispatches no further
tones, and its half of the weight store is never marked ready. Tones of that frame
that no lane has taken are released, so an error never stalls the port.

Combiner port
-------------

The combiner presents comb_rd with a tone pair address comb_addr (0 to 175) in cycle
k. In cycle k + 4 the block drives comb_valid, and comb_data holds the weights of
tone 2·comb_addr in bits [511:0] and of tone 2·comb_addr + 1 in bits [1023:512].
A read can be presented in every cycle. comb_data is undefined whenever comb_valid
is low, and an address above 175 returns undefined data.

comb_valid is comb_rd delayed by four cycles, gated by the weights-valid bit as it
was in cycle k. The bit is cleared by a core reset and set by the first swap after
it, so a read presented before that swap returns comb_valid low, even if its data
leaves the pipeline after the swap. The bank select is sampled with the address as
well, so a read presented in the cycle before a swap completes from the half that
was active when it was presented.

Weight store halves and swaps
-----------------------------

Lanes write the shadow half and the combiner reads the active half. After a core
reset half A is active, no half is ready, and weights-valid is clear.

* When a solve's 352nd tone is written, the shadow half is marked ready, unless the
  solve's frame had an error. SOLVES counts it.
* At a sym_strobe while the shadow half is ready, the halves swap: the ready half
  becomes active, the ready mark clears and weights-valid is set. SWAPS counts it. A
  strobe with no ready half changes nothing.
* While a ready half waits for its strobe, the next solve's weight writes are held.
  They go ahead, overwriting the ready half, only once STROBE_WAIT core cycles have
  passed since the half became ready with no strobe. The first such write clears
  the ready mark and counts in SUPERSEDED.
* A strobe in the cycle of that first write wins: the halves swap and the write
  waits.
* After a swap the new shadow half takes no write for 4 cycles, so a read in flight
  on it completes first.

With sym_strobe at most STROBE_WAIT cycles apart, every completed solve reaches the
combiner. With strobes withheld, each solve supersedes the previous ready half after
STROBE_WAIT cycles, so the channel port never stalls for lack of a strobe.

Throughput
----------

A frame's solve finishes at most 20,400 core cycles (24 µs) after its last channel
beat is accepted, with sym_strobe at most STROBE_WAIT (1,024) cycles apart and
back-to-back frames.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
   * - core_rst_n
     - 8 core cycles
     - sequencer, lanes, rsqrt, stores' control, counters, weights-valid, frame state
     - AXI ready outputs low from the first axi_clk edge that samples the reset
       until the core domain leaves reset
   * - axi_rst_n
     - 4 axi cycles
     - AXI slave state, SCRATCH, STROBE_WAIT
     - the core domain keeps running; STROBE_WAIT returns to 1,024

While a domain is in reset its ports accept nothing: ch_ready and comb_valid are
low during a core reset, and the AXI ready outputs (awready, wready, arready) are
low while either domain is in reset. core_rst_n is sampled by an axi_clk register
first, so the core domain enters and leaves reset on an axi_clk edge. An AXI
transfer whose handshake falls on the edge at which the core domain enters reset
completes at the AXI port, and its effect on core registers is lost in the reset.

Register map
------------

AXI4-Lite, 12-bit byte address, 32-bit registers, word aligned. awaddr and wdata can
arrive in either order or together. The block takes one write and one read at a
time.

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
       solve is running, [4] inside a frame
   * - 0x010
     - SOLVES
     - RO
     - 0
     - solves completed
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
     - lane cycles lost to arbitration (rsqrt unit, weight write, off-grid start)
   * - 0x024
     - SOLVE_CYCLES
     - RO
     - 0
     - cycles from the last accepted beat of the most recent completed solve to
       its last weight write
   * - 0x028
     - SIGMA2
     - RO
     - 0
     - σ² sampled for the most recent frame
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

* Counters are 32 bits wide and stop at all ones.
* wstrb is honoured byte by byte on RW registers.
* A read of an unmapped address returns 0 with SLVERR. A write to one is ignored
  with SLVERR. A write to a RO register is ignored with OKAY.
* A read and a write of one register accepted in the same axi cycle: the read
  returns the value before the write.
* Counters and status live in the core domain and are read directly, since the
  clocks are synchronous.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lane read and channel beat on one channel macro
     - the read wins, ch_ready is low for the beat
   * - sym_strobe and the first weight write of a superseding solve
     - the swap happens, the write waits
   * - sym_strobe in the cycle of a solve's last weight write
     - the strobe finds no ready half and changes nothing; the next strobe swaps
   * - AXI read and write of one register in one cycle
     - the read returns the old value
   * - combiner read presented in the cycle of a swap or before it
     - completes from the half active when it was presented
   * - combiner read before the first swap after a core reset
     - comb_valid low
   * - two lanes requesting the rsqrt unit or the weight write in one cycle
     - the lower lane index wins, the other lane stalls a cycle and STALLS counts it
   * - core reset alone
     - AXI keeps running, but its ready outputs are low until the core leaves reset
   * - AXI reset alone
     - the core keeps solving and serving the combiner
   * - both resets
     - each domain leaves reset on its own release
