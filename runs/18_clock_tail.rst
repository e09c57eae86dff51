Late tail of the clock tree
===========================

The clock report at SS is the one own check that release 1.0 misses (insertion
396.3 ps against 350, skew 108.7 ps against 80, runs/17). This run measures where
the late sinks sit on the release layout, changes the tree stage at that cause, and
judges the new tree at the tree stage, at global route and on its detailed route,
made from the release run's placement, and runs the ECO's repair on that route. It
also tests one explanation of the ECO route's stops on DRT-1231, which did not hold.

Sinks of the release layout
---------------------------

``make clock-report`` gained a histogram of the sinks in 10 ps bins and, for every
leaf group with a sink later than 340 ps and for the earliest group, each stage from
the port with its arrival, fanout and routed wire. It ran on the release layout
(runs/17's 6_final.odb, parasitics extracted from its wires) at SS in both modes,
which read the same.

.. list-table::
   :header-rows: 1

   * - Arrival (ps)
     - Sinks
   * - 280 to 300
     - 864
   * - 300 to 320
     - 4,179
   * - 320 to 340
     - 5,188
   * - 340 to 360
     - 154
   * - 360 to 380
     - 82
   * - 380 to 400
     - 204

Of the 10,671 sinks, 440 arrive after 340 ps. All but at most 36 of them hang below fanout
buffers that the tree put between a gate and its leaf buffers, because the gate's
leaf buffers were too many or too spread for one gate:

.. list-table::
   :header-rows: 1

   * - Gate (registers)
     - Fanout levels
     - Sinks in late groups
     - Latest (ps)
   * - weight_store/_10890_ (macro[10] write data)
     - 2 (1 for 12 sinks)
     - 128
     - 396.3
   * - weight_store/_10889_ (macro[11] write data)
     - 2 (1 for 22 sinks)
     - 128
     - 391.5
   * - weight_store/_10891_ (macro[13] write data)
     - 1
     - 128
     - 368.7
   * - axi_regs/_1199_
     - 2
     - 6
     - 358.0
   * - lane[1].solver/_37960_
     - 1
     - 96
     - 343.3
   * - lane[1].solver/_37918_, lane[0].solver/_38290_
     - 0
     - 36
     - 343.7, 340.7

The latest path and the earliest, stage by stage (SS, late arrivals in ps):

.. code-block:: text

   stage                          macro[10] write data     axi_regs/scratch
   trunk, root to tap output      250.3                    235.5 (axi_clk tap)
   gate (ICGx8DC / ICGx5)         254.7 -> 282.4           237.9 -> 264.3
   fanout buffer, level 1         285.5 -> 318.4           -
   fanout buffer, level 2         320.7 -> 354.4           -
   leaf buffer                    358.3 -> 391.2           264.5 -> 287.5
   register clock pin             396.3                    287.8

Each fanout level costs about 35 ps. Without them the latest sink would be at
343.7 ps (a lane 1 leaf with 81.7 µm of wire to 18 registers) and the skew 56 ps.
So the 350 ps cap does leave room for the tree's spread. The pending row's earlier
cause, that the earliest sink already sat too late, does not follow from these
figures. runs/18_late_clock_paths.png draws the clock nets of the release layout
with the paths to the late groups in green.

The tree change
---------------

flow/cts_tree.tcl no longer puts fanout buffers below a gate. A gate whose leaf
buffers do not fit one gate's limits (8 loads, 80 µm, 40 fF) is copied, with the
same clock, enable and test enable, once for each further group of them, and each
copy stands at the centre of its group. The tree now has 243 gates, 11 of them
copies, and no fanout buffers (232 gates and 20 fanout buffers before).

The same stage spreads the tree's cells. Each gate, then each leaf buffer, moves to
the nearest 3 µm square that holds fewer than two of them (259 of 921 moved, at most
6.9 µm). The strip of lane 1 where runs/15's detailed route spent over an hour on
one thread (143.5 to 148.5 by 170.5 to 179.5 µm) now holds 8 tree cells instead of
22, and the densest 5 µm bin 10 instead of 14.

Both were made from the release run's 8_placed.odb on 8 threads. The clock report
reads placement estimates at the tree stage, which runs/14 and runs/15 showed to lie
about 31 to 33 ps above the routed figures at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release tree (runs/14, runs/17)
     - This tree
   * - insertion at SS, tree stage (9_cts.odb)
     - 427.5 ps
     - 377.5 ps
   * - skew at SS, tree stage
     - 106.7 ps
     - 55.8 ps
   * - insertion / skew at TT and FF, tree stage
     - not read
     - 291.4 / 47.4 ps, 255.9 / 44.9 ps
   * - clock transition, tree stage (SS)
     - 78.4 ps, 5 pins over 70
     - 78.1 ps, 7 pins over 70 (gate clock pins on lane 1's tap)
   * - setup after the tree's repair / hold buffers
     - +10.1 ps / 2,141
     - +11.3 ps / 1,834
   * - latest network latency at global route (flow report)
     - 412.6 ps (macro[11] write data)
     - 361.1 ps (lane 1 x_real[2][15])
   * - global route: overflow, clock nets that lost the spacing rule
     - 0, 11
     - 0, 12
   * - setup at global route, before and after its repair
     - -39.1 ps, not recorded
     - -38.0 ps, -4.0 ps
   * - trunk nets on M6 and M7 at global route
     - 99.6% of 13,108.9 µm
     - 98.8% of 12,946.4 µm

The route of the new tree
-------------------------

``make route BACKEND_THREADS=12`` routed the new tree's 9_cts.odb. The detailed
route ended with no violation after 17 rounds in 1 h 51 min, where runs/15 and
runs/17 needed 4 h 2 min and left one marker for the ECO. No round ran on one
thread:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations after the round
     - Time of the round (min)
   * - 0 to 3
     - 48,626, 12,391, 11,112, 1,871
     - 16.8, 20.0, 13.8, 10.1
   * - 4 to 10
     - 884, 485, 324, 232, 188, 118, 25
     - 5.5, 4.1, 3.8, 3.4, 4.6, 4.1, 3.0
   * - 11 to 16
     - 23, 23, 1, 1, 1, 0
     - 5.3, 5.4, 6.7, 0.6, 0.6, 2.4

The 25 markers after round 10 still lay in lane 1's strip (144.9 to 147.1 by
170.9 to 181.2 µm). Its 3 x 11 µm holds 198 cells at 80% fill, nearly all of them
lane 1's operand-select logic (36 OA211x2, 35 NAND2x1, 22 AO21x1) and 34 repair
buffers, with 6 gates and no leaf buffer. The first rounds ran on a machine shared
with two one-thread DRC runs, stopped at round 2.

Its clock report, with parasitics extracted from the routed wires (10_route.odb,
before the ECO):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Insertion (ps)
     - Skew (ps)
     - Largest clock transition (ps)
     - Verdict
   * - SS, func and shift
     - 348.8
     - 61.6
     - 66.1
     - PASS
   * - TT, func
     - 267.1
     - 49.2
     - 63.5 at lane[2].solver/w_data[350]
     - FAIL, 7 register clock pins over 60 ps
   * - FF, func
     - 233.7
     - 47.1
     - 64.5
     - PASS

At SS every sink arrives between 287.2 and 348.8 ps (10 ps bins from 280:
9, 406, 2,390, 2,582, 3,362, 1,761, 161). The latest is the lane 1 leaf of 18
registers in 18.9 x 20.5 µm with 80.3 µm of wire, whose last sink sees 17.3 ps of
wire delay after its buffer. The weight store's write data registers, the release
layout's latest, now end at 344.6 ps. The 1.2 ps left under the cap at SS is less
than the release ECO added (394.6 to 396.3 ps), and the seven register pins over
60 ps at TT are two leaves of lane 2's weight output registers (32 sinks each). Both
are leaf wire, which the next tree change has to bound without loading the gates
more, as the 30 µm leaf span did.

On the same routed database, trunk nets hold 91.1% of 12,122.5 µm on M6 and M7
(runs/15: 92.0%). If the ECO route takes the 1.5 points from it that it took in
runs/17, the share ends under 90%. Timing, from the stage's own corner sessions on
the extraction (setup at SS with the grade, before any ECO repair): SS setup
-25.2 ps on 16 endpoints, all in lane 1's operand sums (runs/15: -6.4 ps), hold
+15.8 / +10.2 / +0.1 ps at SS / TT / FF, and 57, 5 and 14 pins over the slew limit
at SS, TT and FF. The worst path runs from an ungated register through four repair
buffers into the strip's select logic.

The copies change the netlist's clock gates, so sign-off's logic checks were run on
the tree stage's netlist (9_cts.odb in place of the final database, with the
synthesized netlist beside it): ``signoff run ... --only equiv`` and ``--only
rtl,structure,crossings`` gave PASS on each (equiv 6 of 6 items, rtl 6 of 6,
structure 7 of 7, crossings 2 of 2), both with the note that the comparison holds
scan_en at 0.

ECO repair of the new route
---------------------------

``make eco-repair`` (8 threads, 52.5 min, beside a CI run) repaired the routed
database. The SS session changed 50 nets and took setup from -25.2 to +8.7 ps and
the SS slew misses from 57 to 0, and the FF session added 5 hold buffers (the
release run's ECO changed thousands of nets). The Vt recovery took the SLVT share
from 15.8% to 3.8% and SS leakage of the standard cells from 1.661 to 0.807 mW. The
repaired database reads, with placement estimates on the changed nets:

.. code-block:: text

   SS setup worst      8.7 ps, 0 endpoints below 0
   SS hold  worst     20.6 ps, 0 endpoints below 0
   TT hold  worst     15.5 ps, 0 endpoints below 0
   FF hold  worst      5.0 ps, 0 endpoints below 0
   SS, TT, FF slew  0 pins over

Tree variants that were worse
-----------------------------

Each was built from the same placed database with one setting changed, and judged on
9_tree.odb (before the tree's repair) by the clock report at SS. The chosen tree read
379.0 ps and 55.8 ps there.

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion / skew at SS (ps)
     - Why
   * - leaf span 30 µm and 44 fF (was 40 µm and 48 fF)
     - 388.3 / 66.0
     - 851 leaf buffers in place of 632, so gates drive more and are copied more
       often (20 copies), and 18 pins over 70 ps
   * - tap buffers for 6 loads within 50 µm (was 8 within 70)
     - 382.8 / 61.3
     - no tree pin over 70 ps, but the node above each tap drives more buffers
   * - gates for 6 loads within 60 µm (was 8 within 80)
     - 385.1 / 61.9
     - 43 copies load the tap buffers
   * - three H-tree levels (8 taps, was 16)
     - 417.1 / 105.8
     - tap buffers reach gates far from their tap, 79 pins over 70 ps
   * - no trunk repeater between root and hub
     - 379.4 / 55.8
     - the root's 162 µm wire takes 40.8 ps and 125 ps of transition at the hub

Pins without access points in the ECO route
-------------------------------------------

The ECO route of runs/16 and runs/17 stopped on DRT-1231 at three pins that the ECO
did not touch. Each of the three flops stands beside cells that the Vt recovery had
moved to another Vt, so the first explanation tried was that the router took the
swapped neighbours for changed cells. The ECO route (flow/eco_route.tcl, 8 threads)
was run on the release run's 11_recheck.odb, the repaired database before the Vt
recovery. It stopped in round 2 on the same pin as before:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1612.
   [INFO DRT-0199]   Number of violations = 767.
   [ERROR DRT-1231] Pin lane\[1\].solver/x_real\[1\]\[11\]$_DFF_P_/D does not have access point

The Vt swaps are not the cause. The three pins' nets, drivers, wires and stored
preferred access points are the same in 10_route.odb, 11_recheck.odb and
11_repaired.odb, and pin access at the start of the ECO route found points for every
pin (``#stdCellPinNoAp = 0``).

The ECO route of the new tree's repaired database (``make eco``, 8 threads) then
stopped in round 1 on another pin of the same kind, the scan enable of a combiner
output register, whose net (scan_en_tree_0_964_y) the repair had not changed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1554.
   [ERROR DRT-1231] Pin weight_store/comb_data\[351\]$_DFF_P_/SE does not have access point

Its second session, with that pin's net unrouted, stopped in round 1 on a fifth pin,
the scan input of sequencer/solve_cycles[22]. So the stop is not tied to the three
pins or their neighbourhood. Each of the five pins is a D, SI or SE pin of an SDFHx1
flop on a net that kept its wires. The cause is not found, and the stage keeps its
restart with the reported pins' nets unrouted. The third session was stopped with
the working session, and build/flow/11_route_pins.txt keeps both pins for the next.

Trunk share through the ECO route
---------------------------------

Between the release run's 10_route.odb and 11_eco.odb, 337 of the trunk nets changed
their wires, although the ECO route unroutes no clock net. Their length on M6 and M7
fell by 188 µm and their total grew by 52 µm, about 1.5 points of the share. The
detailed router rips them up where its rounds work on markers nearby. At the
detailed route itself, 200 of the 1,083 µm that trunk nets have below M6 lie on the
11 nets that lost the spacing rule at global route, such as core_clk_trunk_0_1_y,
routed wholly on M5 over 63 µm. Neither is changed yet.

What failed or went unchecked
-----------------------------

- The ECO route has not been run to its end on the new route, so the final
  insertion, trunk share and setup are not known. Before the ECO, TT fails
  on 7 register clock pins over 60 ps, and the SS insertion has 1.2 ps of margin.
- Sign-off's DRC with two other seeds on the release layout (``--only drc --seed 2``
  and ``--seed 3``) was started and stopped after about 50 windows each, to give
  the route its cores. It has no verdict.
- Sign-off's logic checks read the copies on the tree stage's netlist only, not on
  a final one.
- DRT-1231 is not explained, and the whole run still needs the ECO route's restart.
- The trunk nets' wires are not kept through the ECO route.
