ECO of the new RTL's routed layout
==================================

This run takes the routed database of runs/11 (10_route.odb, route stage at 682df98)
through the ECO stage, in the build folder of runs/11. Its inputs up to the detailed
route are those of runs/11. flow/route.tcl has changed since (runs/13, trunk cells
locked), and that stage was not run again, so the layout keeps runs/11's trunk nets.
The plan was to go on to the final views and the whole sign-off with ``--record``.
The ECO's route took over two hours and ended with one marker, and there was no time
left for either.

The ECO's repair ran at commit dfdd07e (``ECO_REPAIR_ONLY=1``, openroad on 6
threads) and its routing at 30c3bb7 (``ECO_ROUTE_ONLY=1 make eco``, 8 threads). The
first routing, at dfdd07e, stopped in its third round (below), and the fix is the
only change to the stage between the two commits.

ECO repair, one corner a session
--------------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - What it did
   * - extraction
     - 0.8 min
     - routed layout of runs/11
   * - SS
     - 3.6 min
     - repair_design: 44 buffers on 47 nets, 2 resized; 8 buffers halfway along
       the long nets that repair_design left over the limit (lane 1 write data,
       weight-store write data); setup repair: 3 buffers, 32 cells resized (28 in
       Vt alone); 116 nets changed
   * - TT
     - 2.9 min
     - nothing to repair
   * - FF
     - 3.0 min
     - 5 hold buffers (the -2.4 ps endpoint of runs/11 among them)
   * - SS recheck
     - 2.9 min
     - no setup or hold miss
   * - SS Vt recovery
     - 33.8 min
     - 4,491 cells SLVT to LVT, 15,146 LVT to RVT, 4,554 SLVT to RVT; 2,752 went
       back once the parasitics were read again, 1,474 of them from the fan-in
       cones of 39 endpoints that had stayed below their floor

Each session's own view, with placement estimates on the changed nets. TT and FF
read their input after the SS session's edits, so their first column is not runs/11
as routed (sign-off's figures for that are in runs/11).

.. list-table::
   :header-rows: 1

   * - Corner
     - Input of the corner's first session
     - After the repair
   * - SS setup
     - -28.4 ps, 49 endpoints
     - +8.8 ps
   * - SS hold
     - +23.7 ps
     - +25.4 ps
   * - TT setup, hold
     - +228.7 ps, +11.9 ps
     - +213.3 ps, +15.2 ps
   * - FF setup, hold
     - +311.5 ps, -2.4 ps on 1 endpoint
     - +298.9 ps, +5.6 ps
   * - data transition over 150 ps (SS / TT / FF)
     - 98 / 9 / 8 pins
     - 0 / 0 / 0
   * - standard-cell leakage at SS
     - 1.570 mW
     - 0.861 mW
   * - SLVT share
     - 13.9% of 98,359 cells
     - 4.7%

The Vt recovery session is now part of the default stage. On runs/11's layout its
first version stopped again on its own check, with 33 endpoints 1.8 ps below their
floors and no swapped cell on their worst paths. A swapped cell that only loads a net
of the path changes that path's delay through its input capacitance, so such loads
now go back with the path, and an endpoint that still stays low takes back every
swap in its fan-in cone and on the nets that the cone drives. With both, the session
ended with no endpoint below its floor and every net with its wires.

repair_design times the nets that it changes from placement estimates, which read a
long M2 and M3 net faster than its extraction. In the first SS session 15 pins stayed
over 150 ps, all on eight nets of 60 to 90 µm (lane 1's write data from its driver
near the weight store, 197 ps). A buffer halfway along each took them to 0 in the
session's view.

ECO route
---------

Before the route, the nets at the routing stage's marker (the M3 spacing at
weight_store/macro[9]) and the five signal nets within 50 nm of sign-off's V1.S.2
marker lose their wires, so that the router takes them with the changed nets.

The first route, at dfdd07e, stopped in its third round:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2602.
   [INFO DRT-0199]   Number of violations = 862.
   [ERROR DRT-1231] Pin weight_store/macro\[0\].sram.wdata\[62\]$_DFF_P_/SI does not have access point

The pin's net (weight_store/_01591_, a scan hop) was not among the changed nets. It
now loses its wires before the route, and the stage restarts the route, up to three
times, after unrouting the net of any pin that the router reports so. The second
route passed that round. Its violations after each round, and the rounds' times:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations after the round
     - Time of the round
   * - 0, 1, 2
     - 2,602, 862, 777
     - 11.1, 11.8, 4.8 min
   * - 3 to 7
     - 118, 95, 89, 63, 63
     - 2.5 to 10.5 min
   * - 8 to 10
     - 12, 11, 11
     - 2 to 12 min
   * - 11 to 30
     - 1
     - mostly under 1 min

The route took 1 h 35 min, pin access included, and left one marker, the M3 spacing
between net28053 and the obstruction of weight_store/macro[9] that runs/11's route
had left too (now at 186.91, 211.89 µm). The stage then unrouted net28053 and routed
again: 18, 9 and then the same marker (reported twice) in every round to the 30th,
in 34 minutes. The stage wrote 11_eco.odb with that marker, filled and extracted it,
and timed it at each corner (below).

Rounds 5 to 7 used about one and a half of the eight threads (12 minutes of
processor time in 9 minutes), working on a few clusters of markers. runs/04's ECO on
the frozen RTL's layout had routed clean in five rounds and 33 minutes.

net28053 joins two buffers of the placement repair, place28053 at (174.3, 214.7) µm,
west of macro[9], and place28052 at (230.7, 209.8) µm, beyond its east side. Its
route runs along the macro's bottom edge (y = 211.896 µm), and the via at the
macro's south-west corner lands within the M3 spacing of the macro's obstruction,
in both routes of this layout. Rerouting the net along the same guide did not move
it. Moving one of the buffers, or a guide that keeps the net off the macro's
edge, is the next step, and was not tried.

Timing of the ECO's layout
--------------------------

The stage's own corner reports on 11_eco.odb, extracted after the route, each corner
in a session of its own (flow/eco_report.tcl, functional mode):

.. code-block:: text

   SS setup worst    -18.9 ps, 32 endpoints below 0
   SS hold  worst     24.3 ps, 0 endpoints below 0
   SS slew  3 pins over
   TT setup worst    212.5 ps, 0 endpoints below 0
   TT hold  worst     15.2 ps, 0 endpoints below 0
   TT slew  0 pins over
   FF setup worst    298.5 ps, 0 endpoints below 0
   FF hold  worst      3.9 ps, 0 endpoints below 0
   FF slew  0 pins over

The route took 27.7 ps of setup at SS from the repair's view (+8.8 ps), as runs/04's
route took 30 ps. The worst path is again lane 1's writeback_coarse[1] to its w_data
registers, whose net now runs through the buffer placed halfway along it. The three
pins over 150 ps at SS (output35217/A 167.0 ps, place15885/Y 154.8 ps,
weight_store/_08122_/B2 150.2 ps) are on nets that the route changed. Sign-off did
not run, so these are the stage's figures only. The setup path wants a fix in the RTL or
in placement rather than after routing: lane 1's w_data registers sit near the
weight store's write mux, 60 to 90 µm from the logic that drives them.

``make trunk-share`` on 11_eco.odb reads 83.6% of 12,716.0 µm on M6 and M7 (runs/11:
85.2%). The same nets lead the list below M6 as in runs/11, the trunk nets that its
repair at global route had rerouted on M4 and M5 (runs/13).

Idle power
----------

``make idle-power`` ran on 11_repaired.odb, the database after the Vt recovery and
before the ECO route, and then on the routed 11_eco.odb. Both leave the same 57 nets
unannotated as runs/11's layout did.

.. code-block:: text

   11_repaired.odb  TT: idle 3.040 mW over full load 30.417 mW of standard-cell power, 10.0%
                    SS: idle 3.765 mW over full load 25.476 mW of standard-cell power, 14.8%
   11_eco.odb       TT: idle 3.042 mW over full load 30.474 mW of standard-cell power, 10.0%
                    SS: idle 3.767 mW over full load 25.523 mW of standard-cell power, 14.8%
                    IDLE POWER PASS: limit 15.0% at TT and SS

On runs/11's routed layout the same check read 10.3% at TT and 18.0% at SS (idle
4.845 mW over 26.846 mW). Idle power at SS fell by 1.08 mW, of which the leakage that
the swaps removed is about 0.71 mW, and full load by 1.32 mW. The ratio at SS passes
with 0.2 points to spare.

Not run
-------

The final views, GDS, sign-off, DRC, the own checks other than idle power and trunk
share, the views and the reports. Timing after the ECO is known only
from the stage's own reports above.
