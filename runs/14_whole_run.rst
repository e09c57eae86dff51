Whole run with the W staging register and the trunk lock
=========================================================

This run takes the RTL with the lanes' W staging register (commit a9e4411) and the
route stage with the trunk cells locked through the repair at global route (runs/13)
from a clean checkout with an empty build folder towards sign-off. It was started
as ``make signoff THREADS=4 BACKEND_THREADS=12`` at a9e4411. Its inputs through the
detailed route are those of commit be3495a too, which changes only documents and the
ECO stage (no marker places of runs/11 in flow/eco.tcl). The first ``make`` was
stopped while the detailed route ran, with the route left running, since it had been
started without ``--record``: the plan was to go on from the routed database with
``make backend`` and then the parts of ``make signoff-only`` side by side, with
``--record``. The route did not converge and was stopped too (below), so none of that
ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 84,791 cells (runs/11: 84,697)
   * - floorplan, macros, pins, grid, scan
     - 2.5 min
     -
   * - global and detailed placement
     - 11 min
     - 94,903 cells placed; placed timing with ideal clocks +29.3 ps at SS
       (``make placed-timing`` in the test command at be3495a)
   * - clock tree and repair
     - 6 min
     - 68 slew buffers; setup -13.7 -> +10.2 ps (145 cells to a faster Vt, 1
       buffer); 2,141 hold buffers (866 on input ports, 186 on scan hops, 1,089
       functional; ``make hold-buffers`` on 9_cts.odb)
   * - global route and repair
     - 7 min
     - overflow 0; setup -34.8 ps on 24 endpoints before the repair, +2.8 ps
       after it (3 slew buffers, 2 setup buffers, 11 cells resized); 11 of 367
       trunk nets lost the spacing rule to congestion; 99.6% of 13,094.6 µm of
       the trunk nets on M6 and M7
   * - detailed route
     - 3 h 6 min, stopped in round 18
     - 50,547 violations after round 0, 2,724 after round 3, 919 after round 8,
       191 after round 16, then 920 after round 17 (below)

The clock report of the tree stage (``make clock-report`` on 9_cts.odb, placement
parasitics, functional mode) read 427.5 ps of insertion and 106.7 ps of skew at SS,
322.3 and 79.0 ps at TT, 277.0 and 66.6 ps at FF (runs/11: 464.2 and 142.0 ps at
SS). The worst tree pins were the clock pins of five lane 1 gates (ICGx8DC) that one
tap buffer drives over 30 µm, 78.4 ps at SS, against 66.5 ps at the tree stage of
runs/11.

Detailed route, stopped
-----------------------

Its violations after each round, and the rounds' times on 12 threads:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations after the round
     - Time of the round
   * - 0 to 3
     - 50,547, 14,076, 12,351, 2,724
     - 11.2, 14.4, 10.5, 11.6 min
   * - 4 to 10
     - 1,597, 1,357, 1,174, 1,034, 919, 888, 614
     - 5.4 to 9.1 min
   * - 11 to 16
     - 532, 496, 431, 336, 295, 191
     - 9.3 to 14.0 min
   * - 17
     - 920
     - 6.5 min

From round 5 on, each round used one to two of the twelve threads (13 min of
processor time in a 13-minute round), so more threads would not have shortened
it. runs/11's route of the same floorplan had 12 violations after round 18 and
took 2 h 29 min on 8 threads. At 191 violations after round 16 and 920 after round
17, with rounds of about 13 minutes, the route would have ended its 30 rounds
after the time left for this session, with markers, and it was stopped.

Where the router spent its rounds
---------------------------------

The router's report after round 10 (10_route_drc.rpt-10.rpt) held 614 markers, 328
of them in a window of 6 x 5 µm at (130.6 to 136.3, 200.0 to 205.1) µm, 189 in
one of 5 x 8 µm at (142.8 to 148.2, 171.8 to 180.0) µm and 86 just below the first,
all on lane 1's nets, on M2 to M4 (end-of-line keep-out, shorts, spacing). runs/11's
route had its late markers in the same two places.

The first window is lane 1's schedule ROM: the cells there feed the lane's word,
position and operand-select registers, and the position bits reach them through
buffers of 30 to 43 loads within 6 µm. It sits at the north-west corner of the lane's
fence, at the mouth of the channel between weight_store/macro[0] and macro[8], through
which that pair's capture registers and the clock roots reach the band. The second
is the fan-out of a select in the middle of the lane, beside one of its gates.

``make pin-density`` (scripts/pin_density.tcl, signal pins of standard cells in bins
of 5 µm, new with this run) on the global route database:

.. code-block:: text

   database 10_global.odb: 329149 signal pins of 97916 cells in 1848 occupied bins of 5 um, 178.1 per bin on average
   densest bins (lower left corner in um, pins, cells by unit):
       70.0  115.0    868  lane[0].solver 201, top 1
      130.0  200.0    851  lane[1].solver 212, top 1
      190.0  105.0    795  lane[2].solver 192

runs/11's global route database has the same bin at 850 pins. The placer's log shows
each lane's fence of 54 x 118 µm holding 3,571 µm² of cells with their padding, 56%
of its area, against a target density of 60%, while the unfenced rest of the band
stands at 11% and the combiner's output fence at 6%. That was the first suspect, but
fences 46% full with a target of 50% left the ROMs as packed (below): the ROM, about
560 cells that all hang on eight position bits and feed 35 registers, is packed by
the placer beyond its target wherever it stands, and the one ROM at a channel mouth
shares its tracks with the channel's nets.

Two placements were tried at global route on this run's netlist before a change was
made (each from 6_scan.odb, 4 threads):

.. list-table::
   :header-rows: 1

   * - Placement
     - Result
   * - ``-routability_driven`` added
     - the placer stopped with GPL-0305 (diverged) after its routability rounds
       could not reach their target inside the fences
   * - padding of 2 sites each side instead of 1
     - the densest bins unchanged (882 pins at 130, 200); overflow 0, setup -4.7 ps
       at global route, 96.0% of the trunk on M6 and M7

The change to placement
-----------------------

The ROM's cells are the combinational fan-in of a lane's word and operand-select
registers. Found that way on the placed database, each lane's cone holds about 560
cells, and 80% of them lay within 4 to 6 µm by 7 to 10 µm (lane 1: 130.2 to 136.0,
197.6 to 204.7 µm).

The first change (commit 94be8a0) widened the lane fences to 65.3 µm by narrowing the
combiner's output fence to 20 µm, set the target density to 50%, and padded the
1,697 cells of the three cones by two sites on each side before the first
legalization. Without the padding, the wider fences left the cones as packed (864
pins in the densest bin). The test command then failed its floorplan check: with the
lanes reaching further east, the clock sinks' middle moved to x = 162.23 µm, so the
pair channel nearest it was no longer the one that the clock ports enter through.
Commit faa0728 restores the fences and the density of 805c8d0 and keeps the padding.
Both placements, from this run's scan database, 4 threads to the tree stage and 8
or 12 from there:

.. list-table::
   :header-rows: 1

   * - Stage
     - runs/14 placement (a9e4411)
     - Wider fences, density 50%, ROMs padded (94be8a0)
     - ROMs padded (faa0728)
   * - lane fence fill at global placement
     - 56.0%, 56.0%, 55.6%
     - 46.5%, 46.3%, 46.0%
     - as runs/14
   * - densest 5 µm bin, placed (``make pin-density``)
     - 868 signal pins (lane 0's ROM); lanes 1 and 2's ROMs 851 and 795
     - 734 (rsqrt); the ROMs 640 to 647
     - 741 (rsqrt); the ROMs 627, under 611, 649
   * - floorplan check
     - pass (sinks' middle at 150.26 µm)
     - fail: both clock ports outside the nearest channel
     - pass
   * - placed timing, ideal clocks, SS
     - +29.3 ps
     - +36.2 ps
     - +29.3 ps
   * - hold buffers at the tree stage
     - 2,141
     - 2,094
     - 2,141
   * - global route, before and after its repair
     - -34.8 ps on 24 endpoints, then +2.8 ps
     - -56.9 ps on 99 endpoints, then -3.6 ps
     - -39.1 ps on 17 endpoints, then +1.9 ps
   * - hold at global route
     - -5.2 ps
     - +1.5 ps
     - -3.1 ps
   * - overflow, trunk nets that lost the spacing rule
     - 0, 11 of 367
     - 0, 17 of 428
     - 0, 10 of 367
   * - trunk nets on M6 and M7 at global route
     - 99.6% of 13,094.6 µm
     - 96.5% of 16,667.4 µm
     - 99.6% of 13,108.9 µm

The wider lanes had also spread each gate's registers: 61 more tree nets that drive
buffers or gates, 27% more of their length, and 22 ps more setup to repair at global
route. A detailed route of that placement was started and stopped before its first
round ended, once the floorplan check had failed.

Route of the padded placement, begun
------------------------------------

The placement of faa0728 (ROMs padded) went through the tree stage and global route
on 12 threads: the tree stage's repair, hold buffers and clock nets as in runs/14, and
at global route setup -39.1 ps on 17 endpoints before the repair and +1.9 ps after
it, hold -3.1 ps, overflow 0, 10 trunk nets without the spacing rule, and 99.6% of
13,108.9 µm on M6 and M7. Its detailed route was begun for the time left before this
record was made, and stopped with it:

.. list-table::
   :header-rows: 1

   * - Round
     - runs/14 placement
     - ROMs padded
   * - 0
     - 50,547
     - 49,518
   * - 1
     - 14,076
     - 13,037
   * - 2
     - 12,351
     - 11,514

The first three rounds took 11.4, 13.7 and 10.6 minutes on 12 threads, the first
beside the test command. These rounds are spread over the whole die and say little
about the ROM windows, where runs/14's late rounds were spent; the route was stopped
after round 2 for the end of the session, so whether the padding lets it converge is
not known.

Not run
-------

The detailed route to its end, the ECO, the final views, GDS, sign-off and the own
checks on any layout of the present RTL. The clock report, the hold-buffer count and
the pin density above are of the tree stage and of placement, with placement
parasitics where timed.
