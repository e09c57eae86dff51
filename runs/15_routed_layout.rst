Routed layout of the padded placement
=====================================

This run takes the padded placement of runs/14 (schedule ROMs padded, commit faa0728)
from its tree stage and global route through the detailed route, and signs off the
routed layout before the ECO stage. The tree stage (12 threads) and everything before
it were made in the previous run's build folder and are recorded in runs/14. The
route stage of commit 53b07bc, unchanged since faa0728, ran on 12 threads from that
9_cts.odb. As in runs/11, a copy of the build folder then took the routed database as
the ECO's output (11_eco.odb equal to 10_route.odb), ``make final gds`` (8 threads)
wrote its final views, and ``signoff run signoff/mmse_solver.toml -j 9 --record``
judged them, beside ``make own-checks``. This is the first layout of the present RTL
that has been routed to the end and the first sign-off run with ``--record``, so
runs/signoff.csv now has a row. It is not the whole run that the release needs: the
ECO stage had no time to route (below).

.. image:: 15_layout.png
   :width: 500

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route and repair
     - 5 min
     - overflow 0; setup -39.1 ps on 17 endpoints before the repair, +1.9 ps
       after it, hold -3.1 ps; 10 of 367 trunk nets lost the spacing rule; 99.6%
       of 13,108.9 µm on M6 and M7 (as in runs/14)
   * - detailed route and fill
     - 3 h 41 min (3 h 35 min of it in the router's 30 rounds)
     - 49,518 violations after round 0, 76 after round 13, 15 after round 19, 1
       from round 27 to 30
   * - final views, GDS
     - 4.5 min
     - setup -6.4 ps (TNS -7.1 ps), hold -3.8 ps in the stage's own extracted
       report, which times the three corners in one session (sign-off, a corner
       to a session, reads +4.1 ps at FF)
   * - sign-off (9 threads) and own checks (4 threads), side by side
     - 70 min and 37 min
     - SIGNOFF FAIL: 24 checks passed; setup and data transition at SS and one
       routing marker open; drc and record failed only on their pending rows

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations after the round
     - Time of the round
   * - 0 to 3
     - 49,518, 13,037, 11,514, 2,345
     - 12.7, 14.0, 10.4, 9.0 min
   * - 4 to 13
     - 1,195, 901, 751, 623, 510, 393, 213, 164, 132, 76
     - 4.8 to 9.3 min
   * - 14 to 16
     - 71, 73, 69
     - 25.8, 26.5, 22.6 min
   * - 17 to 20
     - 223, 63, 15, 15
     - 6.4, 11.4, 4.6, 0.6 min
   * - 21 to 30
     - 3, 2, 2, 2, 2, 2, 1, 1, 1, 1
     - under 7 min each, 12 min in all

Against runs/14 (191 violations after round 16, 920 after round 17) the padding
took the ROM windows out of the late rounds: of the 213 markers after round 10, 192
lay in one strip of lane 1, 143.5 to 148.5 by 170.5 to 179.5 µm, and 4 at the ROM
window of runs/14. The strip holds ten of the lane's bank gates (ICGx8DC) and
fifteen of their leaf buffers, legalized into 5 x 9 µm and 85% filled with cells,
beside repair buffers that drive 13 to 19 mux cells each. Every gate
output there is a trunk net under the spacing rule, so its stub from M1 to M6 takes
double spacing on each layer in between. The bank gates of registers that span the
same part of the lane stand at nearly one centre, and so do their leaf buffers.
Rounds 14 to 16 ran on one thread each (their processor time equals their elapsed
time). After round 20, 14 of the 15 markers lay within 1 µm of the strip, and the 15th at
macro[9] (below).

The last marker is an M3 spacing between weight_store/net31038 and the obstruction
of weight_store/macro[9] at (187.20, 211.88) µm, where the net, from a repair buffer
at x = 132 µm to a read-select cell at (191.5, 209.6) µm, runs just under the
macro's bottom edge. runs/11's route and both ECO routes of runs/12 left their last
marker within 0.4 µm of the same corner, on another net.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/mmse_solver.toml -j 9 --out build/signoff/mmse_solver --record``
on the final views, with the ECO skipped as above. Its lines (shortened where they
quote the pending rows of runs/11):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1436 s
           fail pending/*: nothing fails under the pending row mmse_solver:drc: remove the row
   OPEN  electrical   11 of 13 items passed, 2243 s
           fail slew/func/SS: 46 pins over; worst output35005/A 0.1824 ns (at most 0.15), output34841/A 0.1792 ns (at most 0.15)
           fail slew/shift/SS: 46 pins over; worst output35005/A 0.1824 ns (at most 0.15), output34841/A 0.1792 ns (at most 0.15)
   OPEN  slack        35 of 36 items passed, 2244 s
           fail setup/func/SS: -0.00638 ns (at least 0), lane[0].solver/_38345_/QN to lane[0].solver/cmac.operand_sum_b[17]$_DFF_P_/D; 2 of 24806 endpoints miss, by 0.007144 ns in all
   PASS  clocks       16 of 16 items passed, 2974 s
   OPEN  routing      5 of 6 items passed, 3841 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:weight_store/macro[9].sram.macro and weight_store/net31038 at 187.209 211.889 um
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mmse_solver:record: remove the row
           note: 13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mmse_solver (not signed off): 24 passed; failed: drc, record; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Hold meets at every corner and mode (+21.5 ps at SS, +14.0 ps at TT, +4.1 ps at
FF), and setup at TT and FF (+232.4 and +306.8 ps). The two setup misses end at
lane 0's cmac.operand_sum_b[17]; the 46 pins over the transition limit are at SS
only, the worst at the output buffers of the combiner data port. DRC ran on 180 of
the die's 900 windows and found nothing beyond the 16 rules that stock blocks break
too. The drc and pending rows of runs/11 are removed, and the figures are in
runs/signoff.csv: setup -6.38 ps, hold +4.09 ps, 84,767 cells at synthesis as the
command counts them, 12,801.6 µm² of cells, 148.8 mW (the SRAM allowance included,
an estimate).

The project's own checks on the same final views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, SS / TT / FF, func and shift
     - insertion 394.6 / 294.8 / 252.5 ps, skew 108.1 / 79.5 / 68.1 ps, worst
       transition 64.0 / 62.3 / 64.5 ps (59.5 ps at a register or macro pin at
       TT): fail at SS on insertion and skew, pass at TT and FF
   * - trunk share
     - 92.0% of 12,279.7 µm on 367 nets on M6 and M7: pass
   * - SLVT share
     - 15.8% of 97,916 cells: pass
   * - aged timing at SS
     - -6.4 ps, TNS -7.1 ps: fail
   * - scan shift
     - 16 chains, 10,645 flops: pass
   * - four-state reset, RTL and netlist
     - 11 control outputs known in all 256 cycles: pass
   * - gated flops with the reset outside the gate
     - none on the synthesized and routed netlists: pass
   * - idle power at TT and SS
     - 10.8% at TT (3.303 of 30.596 mW), 19.0% at SS (5.074 of 26.693 mW): fail
       at SS

Against runs/11's routed layout, the insertion delay at SS fell from 427.3 to 394.6
ps and the skew from 142.9 to 108.1 ps, and the trunk share rose from 85.2% to 92.0%
(the trunk cells locked through the repair at global route, runs/13). The latest
sinks are weight_store/macro[10]'s write-data registers at 394.6 ps, the earliest
axi_regs/scratch at 286.4 ps. The idle ratio at SS is that of a layout without the
ECO's Vt recovery, which took runs/12's layout from 18.0% to 14.8%.

ECO repair
----------

The ECO's repair (``ECO_REPAIR_ONLY=1 make eco``, 4 threads) ran on the routed
database beside sign-off and wrote 11_repaired.odb in 50 minutes. Each corner in a
session of its own, with placement estimates on the changed nets; the last column is
the check after the Vt recovery:

.. list-table::
   :header-rows: 1

   * - Corner
     - Routed layout
     - After the repair and the Vt recovery
   * - SS setup, hold
     - -6.4 ps on 2 endpoints (lane 0's cmac.operand_sum_b), +21.5 ps
     - +10.4 ps, +22.2 ps
   * - SS data transition
     - 46 pins over 150 ps
     - 0 (22 buffers on 17 nets, 15 cells to a faster Vt)
   * - TT setup, hold
     - +232.4 ps, +14.0 ps
     - +216.5 ps, +14.2 ps
   * - FF setup, hold
     - +306.8 ps, +4.1 ps
     - +299.6 ps, +5.5 ps (3 hold buffers)
   * - SLVT share, SS standard-cell leakage
     - 15.8% of 97,942 cells, 1.668 mW
     - 2.9%, 0.744 mW (6,521 SLVT to LVT, 16,413 LVT to RVT, 6,193 SLVT to RVT)

Its route (``ECO_ROUTE_ONLY=1 make eco``, 6 threads) was started once sign-off
had finished its timing. Before it, the net of the routing stage's marker lost its
wires (``1 nets lose their wires: markers of the routing stage``). The route was
stopped in its first rounds for this record, so the ECO restarts from
11_repaired.odb.

Two tree-stage changes judged at global route
---------------------------------------------

Both were aimed at the gate strip above and made from this run's 8_placed.odb on 3
or 4 threads. Neither is in the flow, since the route of the present flow converged.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - gates and clock buffers padded by 4 sites on each side before the tree's
       legalization (1,044 cells)
     - the strip as before (84.0% filled, the same gates in a 14 µm window); global
       route overflow 14, and the incremental route after the repair stopped with
       GRT-0116
   * - each gate, then each leaf and fanout buffer, moved to the nearest 3 µm
       square that holds fewer than two of them (307 of 931 moved, at most 8.3 µm)
     - 11 tree cells in the strip instead of 25, 77.1% filled; setup +10.2 ps and
       2,126 hold buffers at the tree stage; global route overflow 29, all on one
       lane 1 gate net (lane[1].solver/_19537_) that the router read at 200 uses
       of a gcell edge with 19 tracks on M6
   * - the spread, and a route stage that takes the rule from each rule net named
       in the congestion report and routes again with 10 congestion iterations
     - one net lost the rule, then overflow 0; setup -34.2 ps before the repair
       and +0.7 ps after it; 4 trunk nets lost the rule; 99.7% of 13,433.2 µm on
       M6 and M7. Not detail-routed

The spread is the candidate for shortening the route by the hour that rounds 14 to
18 took, but no route of it has been made.

Not run
-------

The ECO's route, and so the final views, sign-off and own checks of the ECO's
layout; the own checks' failing inputs; the hand-off views, their read-back and the
reports. Figures through the SRAM rest on its typical-only view and are estimates.
