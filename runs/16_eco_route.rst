ECO route of the padded placement, and its sign-off
====================================================

This run routes the ECO of runs/15 and signs off its layout. It starts from runs/15's
repaired database (11_repaired.odb, the ECO's repair and Vt recovery on the routed
layout, made with the flow of commit 53b07bc) in the same build folder, and runs the
ECO stage with ``ECO_ROUTE_ONLY=1`` on 12 threads. The route's scripts are those of
commit acd0eb2 (flow/eco.tcl, flow/eco_route.tcl, flow/macro_edges.tcl), with one
step by hand that the flow now makes itself (below). ``make final gds`` (8 threads)
then wrote the final views, and ``signoff run signoff/mmse_solver.toml -j 9
--record``, ``make own-checks`` (4 threads) and ``make views`` (2 threads) ran side by
side on them.

.. image:: 16_layout.png
   :width: 500

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO route, first attempt in one session (commit eac6842)
     - 1 h 38 min, stopped
     - stopped twice in round 2 on DRT-1231 and retried in the same session; the
       third route stood at 1,517 markers from round 10 to round 20 and was
       stopped
   * - ECO route in a session of its own (commit acd0eb2), fill
     - 92.2 min
     - 2 markers after the route and its second pass, both M3 spacings to the new
       blockage under weight_store/macro[9]
   * - blockages taken off, extraction, timing a corner to a session
     - 9 min
     - SS setup +1.5 ps, hold +22.0 / +14.2 / +5.1 ps at SS / TT / FF
   * - final views, GDS, sign-off (stopped when the disk filled), own checks,
       views and their read-back
     - about 1 h
     - on the ECO's layout as routed: setup +1.5 ps and 3 pins over the slew
       limit at SS; views read back clean
   * - Vt swap for the last slew pins (flow/eco_slew.tcl, by hand), TT and FF
       timed again
     - 7 min
     - 0 pins over the limit; hold unchanged
   * - final views, GDS
     - 5 min
     -
   * - sign-off (9 threads) and own checks (4 threads), side by side
     - 57 min and about 40 min
     - SIGNOFF PASS, 28 checks passed; every own check passes but the clock
       report at SS

ECO route
---------

Before the route, three kinds of nets lose their wires: the net at the routing
stage's marker, the 65 signal nets with a wire on M2 or M3 inside the new macro edge
blockages, and, from the second attempt on, the nets of the pins that the router had
stopped on.

**Macro edge blockages.** The last marker of runs/11's route, of both ECO routes of
runs/12 and of runs/15's route stood at the south-west corner of
weight_store/macro[9]. On runs/15's routed database the marker's net runs on M2 at
y = 211.860 to 211.878 µm, 18 nm under the macro's bottom edge (211.896 µm), inside
the 1.08 µm tapcell halo where no cell stands, and jogs on M3 at x = 187.2 and
185.6 µm. The SRAM's abstract obstructs M1 to M3 over the whole macro and has its
pins on M4 at the west and east edges. flow/macro_edges.tcl puts a 0.144 µm routing
blockage on M2 and M3 under the top row's and over the bottom row's band-side edges
(48 blockages on 24 edges) before the route, and takes them off once the route has
ended.

**Pins without access points.** The first attempt routed in the stage's own session
and restarted the router there when it stopped on a pin without access points, as
runs/12 did. Pin access had found points for every pin (``#stdCellPinNoAp = 0``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1612.
   [INFO DRT-0199]   Number of violations = 767.
   [ERROR DRT-1231] Pin lane\[1\].solver/x_real\[1\]\[11\]$_DFF_P_/D does not have access point
   [INFO DRT-0199]   Number of violations = 2379.
   [INFO DRT-0199]   Number of violations = 1534.
   [ERROR DRT-1231] Pin lane\[2\].solver/staged_coarse\[0\]$_SDFF_PN1_/SI does not have access point
   [ERROR DRT-1231] Pin weight_store/macro\[10\].sram.wdata\[34\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 3128.
   [INFO DRT-0199]   Number of violations = 2291.
   [INFO DRT-0199]   Number of violations = 2275.
   [INFO DRT-0199]   Number of violations = 1583.
   ...
   [INFO DRT-0199]   Number of violations = 1517.

Each restart began with more markers than the last, and the third route held 1,517
from round 10 on, 1,298 of them M2 spacings spread over the whole die, many to the
supply rails: a route that stops so leaves the database in memory damaged. The
route now runs in a session of its own (flow/eco_route.tcl), which the stage starts
again from 11_repaired.odb with the nets of every reported pin unrouted first, at
most six times; ECO_ROUTE_PINS carries pins known from an earlier run. The second
attempt was started with the three pins above and passed round 2.

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations after the round
     - Time of the round
   * - 0 to 3
     - 1,613, 776, 760, 65
     - 7.9, 7.5, 3.0, 3.8 min
   * - 4, 5
     - 40, 40
     - 16.9, 18.0 min (guide-tile rounds)
   * - 6 to the end
     - 1
     - 6.0 min, then under half a minute each
   * - second pass (the marker's net unrouted), 0 and 1
     - 6, 6
     - 6.8, 7.1 min
   * - second pass, 2 to the end
     - 2
     - under half a minute each

The one marker left by the route, and both left by the second pass, are M3
spacings between weight_store/_02504_ and the blockage under macro[9], at
(195.98-196.00, 211.739-211.752) and (198.68-198.70, 211.739-211.752) µm: the wire
ends 13 nm under the blockage's edge, 0.157 µm from the macro. The router treats the
blockage as it treated the macro's own obstruction before. The session then filled
the rows and wrote 11_eco.odb with the blockages still in it; flow/eco_route.tcl did
not yet take them off. They were taken off that database by hand, with the same
procedure that the stage now calls before the fill (``macro edge blockages: 48
removed``, ``obstructions left: 0``), and the extraction and the three corner
reports of the stage read the database without them. No wire moved.

Timing of the ECO's layout
--------------------------

The stage's reports, each corner in a session of its own on the extraction of the
routed database, against runs/15's routed layout before the ECO and the repair's
own sessions (runs/15, placement estimates on the changed nets):

.. list-table::
   :header-rows: 1

   * - Corner
     - runs/15, routed
     - after the repair (runs/15)
     - after the ECO route
     - after the Vt swap
   * - SS setup, hold
     - -6.4 ps, +21.5 ps
     - +10.4 ps, +22.2 ps
     - +1.5 ps, +22.0 ps
     - +1.5 ps, +22.0 ps
   * - SS pins over 150 ps
     - 46
     - 0
     - 3
     - 0
   * - TT setup, hold
     - +232.4 ps, +14.0 ps
     - +216.5 ps, +14.2 ps
     - +217.1 ps, +14.2 ps
     - +217.1 ps, +14.2 ps
   * - FF setup, hold
     - +306.8 ps, +4.1 ps
     - +299.6 ps, +5.5 ps
     - +300.1 ps, +5.1 ps
     - +300.7 ps, +5.1 ps

The three pins over the limit after the route (weight_store/place31965/A at 154.1
ps, weight_store/captured[234]'s scan input at 153.1 ps, and the driver's own
output) lie on one net, the output of the scan flop weight_store/captured[150]
(SDFHx1, LVT). flow/eco_slew.tcl, written for this, swapped that flop to SLVT
(``slew: 1 drivers swapped, 0 pins over the slew limit left``); its place and wires
stay, and the stage's hold at TT and FF, timed again on the swapped database, moved
by less than 0.1 ps. The session was run by hand on 11_eco.odb; the stage now runs it
after its extraction.

Sign-off
--------

The first sign-off run, on the ECO's layout as routed, stopped when the build disk
filled (``OSError: [Errno 28] No space left on device``); old build folders were
removed and it was started again. Before it was stopped for the Vt swap, every check
that it had finished passed (drc, lvs, power, ir, clocks, macros and the rest) but
these two, slack failing only on its stale pending row:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1644 s
           fail slew/func/SS: 3 pins over; worst weight_store/place31965/A 0.1541 ns (at most 0.15), weight_store/captured[234]$_DFF_P_/SI 0.1531 ns (at most 0.15)
   FAIL  slack        36 of 37 items passed, 1647 s
           fail pending/*: nothing fails under the pending row mmse_solver:slack: remove the row

The pending rows of slack, electrical and routing were then taken out, and
``signoff run signoff/mmse_solver.toml -j 9 --out build/signoff/mmse_solver
--record`` judged the final views after the swap:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 520 s
   PASS  drc          3 of 3 items passed, 1196 s
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
   PASS  power        4 of 4 items passed, 1333 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  electrical   13 of 13 items passed, 2261 s
   PASS  slack        36 of 36 items passed, 2262 s
   PASS  clocks       16 of 16 items passed, 2903 s
   PASS  routing      6 of 6 items passed, 3381 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds this run's figures: setup +1.486 ps, hold +5.058 ps,
84,767 cells at synthesis as the command counts them, 12,804.3 µm² of cells,
148.0 mW (the SRAM allowance included, an estimate), 1.1591 m of wire. IR drop reads
0.43% (3.0 mV) on VDD. Sign-off's mutants leave the same six survivors as before
(doc/design_review.rst).

Own checks
----------

``make own-checks`` (4 threads, about 40 minutes) on the final views after the Vt
swap, beside sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, SS / TT / FF, func and shift
     - insertion 396.3 / 296.5 / 254.1 ps, skew 108.7 / 79.9 / 68.8 ps, worst
       transition 63.9 / 62.2 / 64.5 ps (59.5 ps at a register or macro pin at
       TT): fail at SS on insertion and skew, pass at TT and FF
   * - trunk share
     - 90.1% of 12,328.6 µm on 367 nets on M6 and M7: pass
   * - SLVT share
     - 2.9% of 97,942 cells: pass
   * - aged timing at SS
     - +1.5 ps, TNS 0: pass
   * - scan shift
     - 16 chains, 10,645 flops: pass
   * - four-state reset, RTL and netlist
     - 11 control outputs known in all 256 cycles: pass
   * - gated flops with the reset outside the gate
     - none on the synthesized and final netlists: pass
   * - idle power at TT and SS
     - 10.3% at TT (3.074 of 29.868 mW), 14.5% at SS (3.614 of 24.855 mW): pass

Against runs/15's routed layout the ECO took the idle ratio at SS from 19.0% to
14.5% (the Vt recovery), and the trunk share from 92.0% to 90.1%, 0.1 point above
the limit, with 48.9 µm more trunk length. The ECO unroutes no clock net, but its
detailed route reads a guide for every net of the design (``Number of guides:
992102``) and routes every net again from it. A net-by-net comparison of 10_route.odb
and the final database (the trunk-share script with one line a net) shows 324 of the
367 trunk nets changed, together 188.2 µm less on M6 and M7 and 48.9 µm more in all,
each by 0.5 to 7 µm near its pins (core_clk_ungated_5_y lost 7.1 µm of M6 and M7,
axi_clk_trunk_1_y 4.3 µm). No single net or region accounts for the drop.
The latest sinks are weight_store/macro[10]'s write-data registers at 396.3 ps, the
earliest axi_regs/scratch at 287.6 ps. The clock report's miss stays in
signoff/pending after three trees; the aged-final and idle-power rows are removed.

Hand-off views
--------------

``make views`` (2 threads, 26 minutes) and ``make views-check`` ran on the final
views of the ECO's layout before the Vt swap (11_eco.odb as the route left it; the
swap changes one flop's master and no wire). The read-back:

.. code-block:: text

   LEF PASS: 297.0 x 297.0 um, 1328 pins matched (GROUND M9 14, POWER M9 14, SIGNAL M4 592, SIGNAL M5 144, SIGNAL M6 590 shapes), obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   GDS PASS: top mmse_solver, 297.0 x 297.0 um, 1388153 cells and macros, 223 cells in the library
   LIBERTY SS compared: 44 figures judged
   NETLIST mmse_solver: reads in Yosys, 97966 instances as in the database
   within parasitics func SS: setup 1.5/1.5, hold 22.0/22.0, setup_tns 0.0/0.0, hold_tns 0.0/0.0, unannotated 6.0/6.0  (block/views)
   VIEWS CHECK PASS: parts read: gds lef liberty netlist parasitics

The resolved SDC's sessions give the block's figures at each corner and mode (func:
+1.5 / +217.1 / +300.1 ps of setup and +22.0 / +14.2 / +5.1 ps of hold at SS / TT /
FF). The earliest clock-to-output of each output group (24 figures over the three
corners) is not judged, since the model carries the latest only. The Liberty model's
own session, which times the model constraints with scan_en free, read a worst setup
slack of -51.2 ps at SS (-6.4 ps on runs/15's layout, where it equalled the block's).
Read afterwards with report_checks in the same session, that path runs from the
scan_en port (470 ps input budget) through the scan-enable tree, one of the ECO's
slew buffers among it, to the test enable of the clock gate weight_store/_10878_
(ICGx8DC, 90.6 ps setup) at the core clock's period. Sign-off holds scan_en low in
the func mode and times it at 100 MHz in the shift mode, where its slack is over
4 ns, and the ECO's sessions time the func mode as sign-off does, so no stage
guards this path at 850 MHz. It is a path of scan_en free at the functional clock,
which no test applies, and it bounds no arc of the model (the model's scan_en setup
arc is 426.7 ps at SS).

``make views`` (2 threads) and ``make views-check`` ran again afterwards on the
final views after the Vt swap, with the flow of commit d64ed02, and passed:

.. code-block:: text

   GDS PASS: top mmse_solver, 297.0 x 297.0 um, 1388153 cells and macros, 224 cells in the library
   NETLIST mmse_solver: reads in Yosys, 97966 instances as in the database
   within parasitics func FF: setup 300.7/300.7, hold 5.1/5.1, setup_tns 0.0/0.0, hold_tns 0.0/0.0, unannotated 6.0/6.0  (block/views)
   VIEWS CHECK PASS: parts read: gds lef liberty netlist parasitics

The library has one cell more than before the swap (the SLVT scan flop). The model
sessions read worst setup and hold of -51.2 and +0.3 ps at SS, +179.9 and +5.6 ps at
TT, and +274.4 and -3.4 ps at FF. The FF hold path, read with report_checks in the
same session, runs from comb_addr[3] through one hold buffer to
weight_store/address_sampled[3]: without the BUFx4 driving cell, which the model
constraints leave out, the input arrives 3.4 ps too early. Sign-off, with the
driving cell, reads +5.1 ps of hold at FF, and the model's hold arc for the pin
states what the top must supply. ``make views-faults`` on these views failed each of
its three damaged copies with the expected line (a truncated Liberty file, a setup
arc shifted by 10 ps, a missing SPEF).

Other runs on runs/15's layout
------------------------------

On runs/15's final views (the routed layout before the ECO), while the ECO route
ran: ``make views`` (2 threads, 29 minutes), ``make views-check`` (``VIEWS CHECK PASS:
parts read: gds lef liberty netlist parasitics``; the LEF's 1,328 pins matched, the
netlists compile in Icarus and read in Yosys with 97,940 instances, the SPEF's
timing equals the block's at each corner and mode, 44 Liberty figures judged a
corner, the earliest clock-to-output not judged since the model has only the
latest), ``make views-faults`` (each of the three damaged views failed the
read-back with its expected line), and ``make own-faults`` (``every check failed on
its bad input``).

Reports of the final layout
---------------------------

``make reports`` (2 threads) ran afterwards on the final views after the Vt swap, in
the same build folder, with the flow of commit 1208f3c. Its verdict lines:

.. code-block:: text

   aged setup at SS: worst slack 1.5 ps, total negative slack 0.0 ps
   AGED TIMING PASS
   TRANSITION REPORT func SS: data 0 pins over 150 ps (largest 149.8 ps), clock 0 pins over 70 ps (largest 63.9 ps)
   TRANSITION REPORT func TT: data 0 pins over 150 ps (largest 140.0 ps), clock 0 pins over 70 ps (largest 62.2 ps)
   TRANSITION REPORT func FF: data 0 pins over 150 ps (largest 143.5 ps), clock 0 pins over 70 ps (largest 64.5 ps)
   TRUNK SHARE PASS: M6 and M7 hold 90.1% of 12328.6 um on 367 trunk nets, limit 90.0%
   TT: idle 3.074 mW over full load 29.868 mW of standard-cell power, 10.3%
   SS: idle 3.614 mW over full load 24.855 mW of standard-cell power, 14.5%
   IDLE POWER PASS: limit 15.0% at TT and SS

The shift mode's transition reports give the same figures as the func mode's at each
corner. Both power runs annotate 336,878 pins from the workload and idle benches on
the final netlist, with 57 pins unannotated; the macros' 58.0 mW, from the SRAM's
typical-only view, is left out of the ratio and is an estimate.

Not run
-------

The own checks' failing inputs on the ECO's layout (they ran on runs/15's); ``signoff run --release``, which waits for the whole run from a clean
checkout. Figures through the SRAM rest on its typical-only view and are estimates.
