ECO on the routed layout
========================

flow/eco.tcl ran on the routed database of runs/03 (10_route.odb, commit 146130c, 8
threads). It extracts the routed layout in a session of its own, since extraction
drops the router's patches from the database in memory and a detailed route after it
found the whole die in violation. The resizer then times the changed nets from
placement estimates and every other net from the extraction, at SS, TT and FF in one
session.

The round:

* the driver of the two read-tree leaf buffers whose clock pins saw 156 and 163 ps
  goes from BUFx12 to BUFx24;
* repair_design, then setup repair at SS with scan_en held 0 and the grade's aging
  in place, called twice because the first call stopped at -4.7 ps;
* hold repair without aging (TT and FF as sign-off times them), then with aging (SS
  as sign-off times it, TT and FF pessimistically);
* legalization with every unchanged cell locked, the wires of changed nets removed,
  incremental global route, detailed route, fill.

.. list-table:: The stage's own report, functional mode
   :header-rows: 1

   * - Corner
     - Before (extracted)
     - After repair (resizer's view)
     - After routing (extracted)
   * - SS setup
     - -16.1 ps, 3 endpoints
     - +8.6 ps
     - -21.0 ps, 5 endpoints
   * - SS hold
     - -71.4 ps, 121 endpoints
     - +4.5 ps
     - +9.6 ps
   * - TT hold
     - -28.8 ps, 9 endpoints
     - +12.8 ps
     - +12.8 ps
   * - FF hold
     - -25.3 ps, 222 endpoints
     - +6.2 ps
     - -2.7 ps, 2 endpoints
   * - data transition over 150 ps (SS / TT / FF)
     - 126 / 56 / 59 pins
     - 1 / 1 / 1
     - 4 / 3 / 4

The repair inserted 31 buffers on 27 nets for transition, resized 14 cells for setup
(11 of them to a faster Vt) and inserted 343 and then 860 hold buffers. Legalization
moved cells by 15.7 µm at most, and 2,239 nets lost their wires. Repair took 13
minutes. The detailed route fell from 2,793 violations after round 0 to 0 after round
4, then stopped on writing its marker file: tee had run the braced command with the
report path unsubstituted, so no database was saved. With the command quoted, the
routing was rerun alone from the saved 11_repaired.odb (``ECO_ROUTE_ONLY=1``): 2,793,
275, 224, 15 and 0 violations after rounds 0 to 4, and 33 minutes with fill and the
final extraction.

Routing cost the repaired setup path 30 ps. The worst endpoint is again
lane[2].solver/cmac.operand_sum_a[18] (-21.0 ps): its launching register reaches the logic through five
buffers in series (about 185 ps) ahead of a carry chain of majority cells, and the
rerouted buffers of that net came out slower than the placement estimate that the
resizer used. Hold improved at every corner; the two FF endpoints and the transition pins
remain.

The stage's view of hold at SS differs from sign-off's by 24 ps on the same path
(core_rst_n into core_reset_axi, -71.4 against -95.4 ps). With three corners loaded,
at_mean_arrival picks as the inputs' reference the register nearest the mean at every
corner (weight_store/captured[657], early arrival 442 ps at SS); sign-off, one corner
at a time, picks channel_store/queue_data[1][15] (418 ps). The next round should time
each corner in a session of its own, as sign-off does, which also lets the aging
derate stand at SS alone.

Sign-off on the ECO's final views, in two partial runs (``--only``) beside each other:
slack, electrical, clocks, structure, parasitics and corners; and lock, size, equiv,
lvs, gatesim, power, ir, placement, macros, grid, antenna, sdc, constrained,
exceptions, goals and crossings. DRC, the routing check, bench, coverage and mutants
were not run on this layout.

.. list-table:: Sign-off, functional mode
   :header-rows: 1

   * - Item
     - runs/03
     - After the ECO
   * - setup at SS
     - -16.1 ps, 3 endpoints
     - -21.0 ps, 5 endpoints
   * - hold at SS
     - -95.4 ps, 175 endpoints
     - -13.9 ps, 28 endpoints (scan_in[2] into a lane's scan input)
   * - hold at TT
     - -48.6 ps, 149 endpoints
     - pass
   * - hold at FF
     - -43.8 ps, 350 endpoints
     - -2.7 ps, 18 endpoints (weight_store scan hops)
   * - data transition over 150 ps (SS / TT / FF)
     - 126 / 56 / 59 pins
     - 4 / 3 / 4 pins, the worst 197 ps at the inputs of two read-tree leaf buffers
   * - clock transition at TT, limit 60 ps
     - 130.7 ps, 17 pins
     - 149.2 ps, 17 pins (weight store registers)
   * - port register skew, limit 58.8 ps (SS / TT / FF)
     - 63.1 ps at SS
     - 72.9 / 68.3 / 65.7 ps (weight_store/captured[129])

Structure, equivalence to the synthesized netlist, the bench on the final netlist,
LVS by tracing, crossings, grid, placement, macros, corners, power (151.3 mW with
2.5 mW added to each SRAM), IR drop, sdc, constrained and exceptions pass on this
layout. Goals could not be judged in the partial run, which measured no
bench_solve_cycles without the bench check.
Figures through an SRAM rest on its typical-only view and are estimates.

Next round: time and repair each corner in a session of its own; split the fan-out of
lane[2].solver/_38017_ by cloning ahead of the carry chain; buffer the two read-tree
leaf inputs, which the clock tree's own repair leaves alone.
