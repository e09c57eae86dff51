One gate level: the new RTL through placement and two tree trials
=================================================================

The RTL of commit abbcb8d (one gate level, per-bank activity copies, three copies of
the operand-A select) was synthesized with ``make synth netlist`` (4 threads): 84,721
cells, 229 clock gates, 10,531 flops of which 210 stay ungated, at most 169 registers
behind one gate (a lane's product registers) and 128 in each read bank and output
slice. The frozen RTL gave 85,157 cells and 191 gates, 6 of them unit gates.

Placement used the fixed 297 x 297 µm outline, the clock ports on M5 at the north
edge in the channel of the north row's first weight pair, and fences for the
sequencer, the rsqrt unit, the three lanes (54 x 118 µm each), the combiner's output
registers and each read capture bank at the band end of its channel (``make place
placed-timing aged-timing``, 4 threads, about 20 minutes). Aged setup at SS is +6.1
ps with ideal clocks, and 1,007 endpoints lie within 50 ps, 952 of them in the lanes'
MAC paths, so the placement stage still leaves many paths within 5% of the period.

Two trees were built on that placed database, each with the repair of its script,
and judged by ``make clock-report``'s script at SS and FF with placement estimates:
the geometric trunk under development (taps on a 16-point grid at 323 µm of trunk
from the root, one gate, leaf buffers), which is flow/cts_tree.tcl of commit ed562a3
without its scan reorder lines, and flow/cts.tcl, the stock-based tree of runs/03,
also without the reorder.

.. image:: 07_clock_nets.png
   :width: 400

The picture shows the clock nets of the geometric trunk: trunk nets red, nets below a
gate that drive buffers blue, leaf nets grey.

.. list-table::
   :header-rows: 1

   * - Figure
     - Geometric trunk
     - flow/cts.tcl
     - Target
   * - insertion at SS / FF
     - 464.2 / 300.7 ps
     - 594.6 / 351.6 ps
     - 350 ps at SS
   * - skew at SS / FF
     - 145.5 / 90.8 ps
     - 83.5 / 56.6 ps
     - 80 ps
   * - worst clock transition at SS
     - 93.4 ps (SRAM clock pins)
     - 175.5 ps (leaf buffer inputs)
     - 70 ps
   * - earliest sink at SS
     - 318.6 ps
     - 511.1 ps
     -
   * - clock cells
     - 1,029
     - 5,277
     -
   * - setup WNS after repair (session's view)
     - +5.9 ps
     - -22.5 ps
     -
   * - hold buffers
     - 6,418
     - 8,813
     - 9,466 in runs/03

With the geometric trunk the earliest sink sees its clock at 318.6 ps, so the trunk
alone takes about 250 ps against 195 in the budget, and the latest sinks are the
SRAM write-data registers of weight_store/macro[11] (464 ps), which hang on an
ungated tap 76 µm from their loads. The stock-based tree keeps skew near target only
by delaying everything: its latest sinks are SRAM clock pins at 595 ps behind
balancing chains, and its leaf inputs reach 175 ps of transition.

The idle power check ran on the geometric trunk's database (placement estimates):
11.0% at TT (3.40 of 30.86 mW of standard cells) and 18.5% at SS (4.94 of 26.67 mW),
against 15%. With one gate level the trunk and every gate's clock pin toggle in idle
(2.65 mW of clock power at SS), and the combinational cells draw 1.83 mW idle at SS
against 0.27 mW at TT.

Neither tree meets its targets, so neither was detail-routed. Both were taken to
global route once (``ROUTE_GLOBAL_ONLY=1``, flow/route.tcl) to see whether the fenced
placement routes. With the stock-based tree the global route has no overflow (M3 at
41.5% of its resources, M7 at 5.5%), and repair leaves setup at -36.7 ps (TNS -330
ps, stage report), the worst endpoint again a lane's cmac.operand_sum_a, so the
three select copies have not cured that path. With the geometric trunk, whose nets
that drive buffers or gates are held to M6 and M7 under double spacing, the router
still had overflow after 39 extra iterations and was stopped. The fences therefore
route, and the trunk's layer rule, not the placement, causes the overflow.

Not run: the trunk-layer share (a first script to read it at global route counted
total length only, not length by layer, and was taken out), the clock report at TT,
and sign-off. The SRAM clock figures rest on its typical-only view and are
estimates.

Scan order after the tree
-------------------------

flow/scan_reorder.tcl cuts the chains again after the tree, so that the flops of one
clock net follow each other (groups visited by nearest neighbour and 2-opt, 50 µm
added for a step between two gates), keeping every chain's length, ports, lockup
latch and AXI flops. On the stock-based tree's database of this placement
(9_tree.odb, before repair), with hold repair run as flow/cts.tcl runs it
(scripts/scan_hold_estimate.tcl, placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched by location
     - Reordered
   * - hops between different clock nets
     - 7,927
     - 1,401
   * - hops between different clock gates
     - 5,559
     - 241
   * - scan wire
     - 41,508 µm
     - 38,502 µm
   * - scan inputs below 0 hold at FF / SS
     - 4,026 / 1,508
     - 256 / 89
   * - hold buffers added (input port, scan hop, functional)
     - 8,905 (1,255, 6,487, 1,163)
     - 3,096 (1,255, 406, 1,435)

The scan flush check passes on the reordered database (16 chains, 10,531 flops) and
fails on two swapped scan inputs (tests/cases/scan_swap_inputs.tcl). flow/cts.tcl now
sources the reorder after the tree and before repair; that whole stage has not been
run with it. The flush check counts flops per chain only, and the clock-domain rules
are guarded inside the reorder script, whose guards have not been seen to fail.
