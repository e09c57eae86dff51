Whole run of the new RTL with the geometric trunk
=================================================

This is the first routed run of the RTL with one gate level, made by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder. It started
at commit 01b85e8. The tree stage gained a fix while the run was in its first
detailed route (runs/09, SRAM clock pins), so the run was stopped there and ``make``
restarted it from the tree stage at commit 682df98. Synthesis and every stage up to
detailed placement have the same inputs at both commits. Once the detailed route had finished it was stopped again, because the ECO and a sign-off run
after it would not have ended within the time left. A copy of the build folder took
the routed database as the ECO's output (11_eco.odb equal to 10_route.odb), and
``make final gds BACKEND_THREADS=14`` and ``signoff run signoff/mmse_solver.toml -j
14`` judged that layout. So this sign-off is of the routed layout before the ECO, it
was made without ``--record``, and runs/signoff.csv still has no row.

.. image:: 11_clock_nets.png
   :width: 400

The picture shows the clock nets of the tree stage: nets above every gate that drive
buffers or gates in red, nets below a gate that drive buffers in blue, leaf nets in
grey (``make clock-picture``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 21 min
     - 84,721 cells after synthesis
   * - clock tree and repair
     - 8 min
     - setup +4.2 ps, hold +1.2 ps (placement parasitics), 2,130 hold buffers
   * - global route and repair
     - 6 min
     - overflow 0, 9 of 368 rule nets lost the rule, 91.4% of 13,555.2 µm on M6
       and M7, setup -36.5 ps (TNS -426 ps)
   * - detailed route and fill
     - 2 h 29 min
     - 49,332 violations after round 0, 122 after round 12, 1 from round 27 to 30 (an
       M3 spacing at weight_store/macro[9])
   * - final views, GDS (14 threads)
     - 4 min
     - setup -28.4 ps (TNS -406.7 ps), hold -5.5 ps at SS in the final report
   * - sign-off (14 threads)
     - 63 min
     - SIGNOFF FAIL: 23 checks passed, routing and drc failed on one marker each,
       clocks only on a stale pending row

The tree stage's clock report (``make clock-report`` on 9_cts.odb, placement
parasitics) read 464.2 ps of insertion and 142.0 ps of skew at SS, 350.0 and 105.6
ps at TT, 300.7 and 89.6 ps at FF, with the worst tree pin at 66.5, 65.5 and 68.6 ps
and the worst register or macro pin at 28.9 ps at TT.

At global route the worst path ran from axi_regs/strobe_wait[3] through the
sequencer's write select to the write-data registers of weight_store/macro[11]: a
chain of five buffers across the die (one of them 148 ps) and two hold buffers of the
tree stage (about 90 ps) on a path whose capture clock is the latest in the block.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/mmse_solver.toml -j 14`` ran on the final views of the routed
layout, with the ECO skipped as above. Its lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 817 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (186.68, 197.47) in mmse
   OPEN  electrical   7 of 13 items passed, 1603 s
           fail slew/func/SS: 98 pins over; worst weight_store/_08058_/B2 0.2019 ns (at most 0.15), lane[1].solver/w_data[119]$_DFF_P_/D 0.1968 ns (at mo
   OPEN  slack        33 of 36 items passed, 1604 s
           fail setup/func/SS: -0.028376 ns (at least 0), lane[1].solver/writeback_coarse[1]$_DFF_P_/QN to lane[1].solver/w_data[34]$_DFF_P_/D; 49 of 245
   FAIL  clocks       16 of 17 items passed, 2610 s
           fail pending/*: nothing fails under the pending row mmse_solver:clocks: remove the row
   FAIL  routing      5 of 6 items passed, 3802 s
           fail rules/Metal_Spacing/M3: 1 in routing/violations.txt: inst:weight_store/macro[9].sram.macro and
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mmse_solver: run once with --record, and commit it
   figures: bench_solve_cycles=19347 synth_cells=84697 die_area_um2=88209 core_area_um2=86931 cell_area_um2=12803 wire_length_um=1.169e+06 power_mw=149.15 period_ns=1.176 setup_slack_ns=-0.028376 hold...
   SIGNOFF FAIL mmse_solver (not signed off): 23 passed; failed: routing, drc, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks check, whose clock transition and port-register skew had failed in runs/03
and runs/04, now passes at every corner and mode; it failed only because its pending
row was stale, and the row is removed. The routing and DRC misses now have pending
rows, so the same run would end OPEN. Gate-level simulation, equivalence, LVS,
crossings, the grid, static IR drop and power passed on the new RTL's layout.

Setup at SS misses by 28.4 ps on 49 of 24,575 endpoints (TNS -406.7 ps). Of the
five worst, four are lane 1's w_data
registers, launched by its writeback_coarse select, whose nets are also over the
transition limit, and one is a write-data register of weight_store/macro[11],
reached from axi_regs/strobe_wait through the sequencer's write select and five
buffers across the die. Hold meets at SS (+23.7 ps) and TT (+11.9 ps) and misses by
2.4 ps on one endpoint at FF, where the frozen RTL's routed layout missed by 95.4,
48.6 and 43.8 ps. With the scan reorder and a tree without balancing chains the hold
buffers number 2,130, against 9,466 in runs/03. Data transition is over 150 ps on
98 pins at SS. The ECO's repair_design took such pins from 126 to 2 on runs/03's
layout (runs/08), but it has not run here. The DRC marker is a V1 corner
spacing at (186.68, 197.47), next to the one M3 spacing that the router left after
30 rounds.

The project's own checks ran on the same final views (``make`` in the copy):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, SS / TT / FF, func
     - insertion 427.3 / 319.5 / 273.7 ps, skew 142.9 / 105.2 / 90.2 ps, worst
       transition 55.2 / 52.9 / 55.4 ps (52.0 ps at a register pin at TT): fail on
       insertion and skew
   * - trunk share
     - 85.2% of 12,669.8 µm on 368 nets on M6 and M7: fail
   * - SLVT share
     - 13.9% of 98,299 cells: pass
   * - aged timing at SS
     - -28.4 ps, TNS -406.7 ps: fail
   * - scan shift
     - 16 chains, 10,531 flops: pass
   * - four-state reset, RTL and netlist
     - 11 control outputs known in all 256 cycles: pass
   * - gated flops with the reset outside the gate
     - none on the synthesized and routed netlists: pass
   * - idle power at TT and SS
     - 10.3% at TT (3.206 of 30.985 mW), 18.0% at SS (4.845 of 26.846 mW): fail
       at SS

Not run: the ECO stage, the clock report in shift mode, the own checks' failing
inputs, the hand-off views and their read-back, and the reports. Figures through
the SRAM rest on its typical-only view and are estimates.
