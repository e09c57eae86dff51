mmse_solver integration notes
=============================

mmse_solver is one flat hard block on ASAP7 that solves the MMSE combiner weights of
the 352 tones of a frame and serves them to the combiner. It holds 24 single-port
SRAM macros and three solver lanes, and runs at 850 MHz at SS with the long-life
grade. The first floorplan gives a die of 297.0 x 297.0 µm. The outline is fixed at
RTL freeze. The port behaviour and registers are specified in the interface note
(mmse_solver interface), and the design in the specification (mmse_solver
specification).

Ports by edge
-------------

Budgets count from the mean clock arrival at the block's registers, with a
BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. In shift mode every
port has 5 ns each way.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget in func
     - Pins
   * - west
     - ch_valid, ch_ready, ch_first, ch_last, ch_data[127:0]
     - core_clk
     - 530 ps in, 530 ps out (ch_ready)
     - M4, at the middle of the edge
   * - west
     - sigma2[15:0]
     - core_clk
     - 640 ps in
     - M4, beside the channel pins
   * - east
     - comb_rd, comb_addr[7:0]
     - core_clk
     - 470 ps in
     - M4, at the middle of the edge
   * - east
     - comb_data[1023:0], comb_valid
     - core_clk
     - 470 ps out
     - spread over the whole edge, M4 in the logic band and M6 beside the macro
       rows (even tones north, odd tones south)
   * - north
     - core_clk, axi_clk
     - -
     - -
     - M5, in the gap between the channel and weight stores
   * - north
     - core_rst_n, sym_strobe
     - core_clk
     - 470 ps in
     - M5, beside the clocks
   * - north
     - axi_rst_n
     - axi_clk
     - 470 ps in
     - M5, beside the clocks
   * - north
     - s_axi_* (AXI4-Lite slave)
     - axi_clk
     - 1,180 ps each way
     - M5, on both sides of the clocks
   * - south
     - scan_en, scan_in[15:0], scan_out[15:0]
     - -
     - 470 ps each way on core_clk, 5 ns in shift
     - M5, under the gap between the stores

M8 and M9 carry supply only, and the block's supply pins are on M9. Signals end at
M7.

Clocks
------

core_clk (1,176 ps) and axi_clk (2,352 ps) must come from one source and in phase,
so that every axi_clk rising edge falls on a core_clk rising edge. The block times
them as related clocks, and paths between them are single-cycle paths at the core
period. Both clocks enter at the middle of the north edge.

The block's insertion delay is at most 350 ps and its skew at most 80 ps over both
trees together. The combiner should match its own clock tree to this insertion
delay, since the combiner port budgets count from the mean clock arrival at the
block's registers. A read presented on comb_rd and comb_addr in cycle k returns
comb_data and comb_valid in cycle k + 4, within the combiner's limit of 5 cycles.

Resets
------

Both resets are active low and synchronous, so both clocks must run while a reset is
asserted. core_rst_n must be low for at least 8 core cycles and axi_rst_n for at
least 4 AXI cycles. They can be asserted and released alone, together or in either
order.

core_rst_n is sampled by an axi_clk register first, so the core domain enters and
leaves reset on an AXI edge. ch_ready rises two core cycles after the first AXI edge
that samples core_rst_n high. The AXI ready outputs are low while either domain is
in reset. After a core reset the block drops channel beats until the first beat
with ch_first, and comb_valid stays low until the first swap of a completed solve.

Operation
---------

* The channel estimator sends each frame as 1,408 beats with ch_first on beat 0 and
  ch_last on beat 1,407, and holds a beat while ch_ready is low. Frames may follow
  back to back.
* sym_strobe must come at most STROBE_WAIT core cycles apart (1,024 after reset)
  for every completed solve to reach the combiner. With fewer strobes, a newer
  solve overwrites a half that has waited STROBE_WAIT cycles, and SUPERSEDED counts
  it.
* With STROBE_WAIT at most 1,024 the last weight of a frame is written within
  20,400 core cycles (24 µs) of its last channel beat. A larger STROBE_WAIT with
  late strobes can exceed this.
* Software can read the solve time of the last frame in SOLVE_CYCLES, and frame
  errors, superseded halves and swaps in their counters.

Power
-----

The power grid and the static IR-drop limit of 2% per rail assume 2.5 mW for each
SRAM macro accessed every cycle, 60 mW for the 24 macros. The standard-cell power
and the idle to full-load ratio (target at most 15%) have not been measured yet.
The macros, the weight write register and the reset flops run on ungated clocks.
Everything else is gated per unit, so an idle block clocks little more than the
clock trunk.

Scan
----

The block has full scan in 16 chains, from scan_in[i] to scan_out[i], balanced to
within one flop (about 653 flops each at three lanes). Shift runs at 100 MHz on both
clock ports with scan_en high, and scan_en is also the test enable of every clock
gate. A chain that passes from axi_clk flops to core_clk flops has a lockup latch
there. scan_en must be 0 in functional mode.

Hand-off views
--------------

The block is to be handed over as these views, built by the Makefile from a clean
checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the ports at SS and FF
   * - netlist
     - Verilog netlist with scan and the clock tree
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints by mode (func and shift), from constraints/

None of these views has been built yet, and the block is not signed off.
