Bounded leaves, a Vt-only ECO and a release run that fails sign-off
===================================================================

runs/18's tree, routed, read 348.8 ps and 61.6 ps at SS, but 7 register clock pins
over 60 ps of transition at TT, and its ECO route did not end. This run bounds the
leaves, replaces the ECO's second detailed route by a Vt-only ECO, and starts one
``make signoff`` from a clean checkout and an empty build folder for release 1.1.
The clock report passes on its layout at every corner, but the layout is not signed
off and is not release 1.1.

Cause of the two remaining clock misses
---------------------------------------

On runs/18's routed database (10_route.odb with its extraction, TT), the worst
register clock pins hang on leaf lane_2_solver__37714__leaf_0: 32 registers in
10.8 x 13.2 µm. The buffer's output reads 17.3 ps and its last sink 63.5 ps. The
net's 49.7 µm of wire lie on M2 (9.5 µm), M3 (24.2 µm), M4 (15.1 µm) and M5
(0.9 µm), 3.8 kΩ in 111 resistors, with 10.3 fF of wire against about 19 fF of
clock pins. Leaf nets route as signals, and on M2 and M3 the wire's resistance, not
the buffer, sets the far sinks' transition. The same leaf holds the worst FF hold
path (+0.1 ps): a scan hop from a register beside the buffer to one 16.4 ps further
along the wire. runs/18's latest SS sink, a leaf of 18 registers with 80.3 µm of
wire, is the same effect on delay.

Leaf limits, judged at the tree stage and at global route
---------------------------------------------------------

Three trees were built from the placed database of runs/18's tree and globally
routed, each with the flow's stage scripts (7 threads; the baseline's tree stage is runs/18's). The global
route's figures come from its own parasitics at the slow corner; the largest
register clock transition is read there too (a probe, not part of the flow).

.. list-table::
   :header-rows: 1

   * - Leaf limits (sinks, span µm, load fF)
     - Gates (copies), leaf buffers
     - Latest sink at global route (ps)
     - Largest register clock transition (ps)
     - Setup at global route (ps)
     - Trunk share at global route
   * - 40, 40, 48 (runs/18)
     - 243 (11), 632
     - 361.1
     - 68.5 (32 pins over 55)
     - -4.0
     - 98.8%
   * - 20, 40, 40
     - 251 (19), 844
     - 358.2
     - 41.2 (none over 50)
     - -9.5
     - 99.5%
   * - 24, 32, 40
     - 256 (24), 924
     - 364.9
     - 41.9 (none over 50)
     - -1.0
     - 98.5%

The flow takes 20, 40 and 40: the latest sink comes 2.9 ps earlier, the largest
transition falls by 27 ps, and 14 trunk nets lose the double-spacing rule at global
route (runs/18: 12; the third: 21). At the tree stage, with placement estimates and
clock wires at M5's resistance, it reads 379.0 ps and 56.5 ps at SS (runs/18's tree:
377.5 and 55.8), with setup +12.1 ps; those estimates do not see the leaf wires'
layers, which is why global route judges the leaves.

Vt-only ECO
-----------

The ECO of runs/16 to runs/18 repaired with buffers and resizing and then ran a
detailed route over the whole die: on runs/18's layout its pin access took 6 minutes
and its round 0 10.4 minutes (the first route's round 0 took 10.6 here) and left
1,554 violations, it moved the trunk nets' wires, and it stopped on pins without access points (DRT-1231) in
several sessions. The ECO stage now changes only the Vt of cells, which keeps every
cell's footprint, place and wire (ECO_MODE=swap, the default; the buffer ECO stays
as ECO_MODE=route).

Tried on runs/18's routed database with its extraction, before the flow took it
(flow/eco_vt.tcl, SS with the grade):

.. code-block:: text

   vt: 22 drivers swapped for slew, 9 pins over the slew limit left
   vt: setup round 1: 16 paths within 5 ps, 68 cells to a faster Vt, worst now 4.7 ps
   SS setup worst      4.7 ps, 0 endpoints below 0
   SS hold  worst      4.8 ps, 0 endpoints below 0
   SS slew  9 pins over

Setup went from -25.2 to +4.7 ps. The 9 slew pins left (up to 168.1 ps at SS: inputs
of output-port buffers, the test enable of an AXI gate and its copy, one
weight-store scan hop) and 14 at FF (up to 155.6 ps, one lane 2 net) need buffers,
which a swap cannot give. The resizer's own Vt move could not be used: it stops with
EST-0104 unless the incremental global route is open, and that route takes the wires
of every swapped cell's nets. So the global route's repair now mends slew to 20%
under the limit: on the new tree it found 59 slew misses at 120 ps and put 91 buffers
on 47 nets, and setup at global route read -5.9 ps.

The release run
---------------

``make signoff THREADS=4 BACKEND_THREADS=12 SIGNOFF_FLAGS=--record`` was started at
commit 1eb37f8 on a clean checkout with an empty build folder. A CI run at low
priority and the two-thread trials above ran beside its detailed route, and the ECO
trials below beside its ECO stage and sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 13 min
     -
   * - clock tree
     - 5 min
     - 251 gates (19 copies), 844 leaf buffers, 1,861 hold buffers
   * - global route and its repair
     - 6 min
     - overflow 0, 14 clock nets lost the spacing rule, slew repair on 47 nets
       (91 buffers), setup -5.9 ps, trunk share 99.5% of 14,447.2 µm
   * - detailed route (12 threads)
     - 1 h 48 min
     - 31 rounds, the limit, 2 markers left (below)

The router's rounds went 48,979, 12,973, 12,116, 2,336, 1,259, 971, 675, 531, 402,
334, 215, 128, 57, 33, 32, 32, 9, 9, 9, 7, 7, 5, 4, 4, 4, 4, 4, 3, 2, 2, 2. At
round 10, 141 of its 215 markers lay in 180 to 190 by 190 to 210 µm, beside
weight_store/macro[9] and lane 2's weight output registers, and 59 in lane 1's strip
(140 to 150 by 170 to 180 µm). The two it left are an M3 spacing to the blockage
under weight_store/macro[9], the kind that runs/16 and runs/17 also left and that
sign-off passed there (its routing check counts it on this layout, below), and an
M2 short between lane[2].solver/_00805_ and
net7431 at (185.8, 206.5) µm.

The Vt ECO on this route (SS with the grade):

.. code-block:: text

   vt: 8 drivers swapped for slew, 3 pins over the slew limit left
   vt: setup round 1: 9 paths within 5 ps, 36 cells to a faster Vt, worst now -8.5 ps
   vt: setup round 2: 1 paths within 5 ps, 12 cells to a faster Vt, worst now 6.6 ps
   SS setup worst      6.6 ps, 0 endpoints below 0
   SS hold  worst     10.6 ps, 0 endpoints below 0
   SS slew  3 pins over

Setup went from -13.4 ps on 9 endpoints to +6.6 ps with 48 swaps. The 3 pins left
are the input of output port buffer output34830 (173.5 ps, 20% under the limit at
global route), its driver's own pin, and one scan enable tree buffer's input
(150.9 ps).

The Vt recovery then moved 27,335 cells to a higher Vt (SLVT to LVT 5,660, LVT to
RVT 15,538, SLVT to RVT 6,137; 10,379 trials refused at its 15 ps margin), took SS
leakage of the standard cells from 1.689 to 0.811 mW, changed no net and kept every
wire. It took 77.7 minutes of the stage's 89 (the Vt session 2.8, the extraction
0.7, each corner report about 2.5), beside the trials below and a CI run. The
stage's corner reports on the swapped layout, with the route's extraction:

.. code-block:: text

   SS setup worst      6.6 ps, 0 endpoints below 0
   SS hold  worst     10.6 ps, 0 endpoints below 0
   SS slew  3 pins over
   TT setup worst    216.1 ps, 0 endpoints below 0
   TT hold  worst      6.3 ps, 0 endpoints below 0
   TT slew  1 pins over
   FF setup worst    301.1 ps, 0 endpoints below 0
   FF hold  worst     -6.7 ps, 1 endpoints below 0
   FF slew  0 pins over

The FF hold miss is a scan hop from the lockup latch scan_lockup_12 (axi_clk, open
low) through hold buffer hold36895 into lane[0].solver/x_real[8][9]/SI. At global
route, in its two-corner session, the same path read -10.9 ps, and the tree stage's
hold repair, also in a two-corner session, had left it: there the divided axi_clk
takes the slow corner's latency up to its divider at the fast corner too, which
puts the launch late. The Vt ECO cannot add a buffer. So this layout has three kinds
of miss that need buffers or wires: the M2 short, 3 slew pins at SS (1 at TT), and
one hold endpoint at FF.

The ECO stage with buffers and an ECO route, tried on this run's database
------------------------------------------------------------------------

Commits 3eb62b1 and 1c08117 extend the Vt ECO: after the swaps, an SS session puts a
buffer on every net with a pin over the slew limit (flow/eco_buffer.tcl), TT and FF
sessions add hold buffers (flow/eco_hold.tcl), and where any of them changed a net,
or the route left markers, the changed and marked nets are routed again
(flow/eco_route.tcl, from the last changed database). Their sessions were run by
hand on this run's Vt-swapped database (11_vt.odb; the Vt recovery was not in it),
in a build folder of their own, beside the run:

* SS buffers: 2 (net34813 to output34830, and scan_en_tree_2_5_y), 4 nets changed,
  0 slew pins left at SS with placement estimates on the new nets, 2.6 min.
* FF hold (on that database): 13 hold buffers on 12 endpoints, 26 nets changed, FF
  hold from -6.7 to +5.2 ps with placement estimates, setup +308.5 ps.
* ECO route of the SS buffers' and markers' nets (3 marker nets and 73 nets in the
  macro edge blockages unrouted), 6 threads: pin access took 6.8 minutes, and the
  session stopped in round 0 on DRT-1231 at lane[1].solver/w_data[212]$_DFF_P_/SE,
  a pin of the scan enable tree, 10 µm from the short. A second session with that
  pin's net unrouted stopped on the same pin in round 0. A third, with the 110
  nets that have wires within 1 µm of the pin unrouted as well, passed round 0 and
  round 1 (973 violations) and stopped in round 2 on another scan-flop pin,
  weight_store/macro[0].sram.wdata[40]$_DFF_P_/SI. A fourth, with both pins so
  treated (229 nets near them unrouted), passed round 0 (2,558 violations) and was
  stopped in round 1 to give the cores to the last checks.

The flow now unroutes the wires within 1 µm of each such pin and ends the stage if a
pin is met again, rather than starting up to six sessions that stop the same way.
The cause of DRT-1231 is still not known: every pin it has named is a D, SI or SE pin
of an SDFHx1 on a net that the ECO did not change, and pin access reports no pin
without access points at the start of each session.

The final layout's own checks
-----------------------------

The run's final views were written from the swapped layout (11_eco.odb, with the
short and the misses above), and the three lanes of ``make signoff-only`` started
on them. ``make own-checks`` (4 threads, beside the sign-off run and the views):

.. code-block:: text

   CLOCK REPORT func SS PASS: insertion 343.9 ps, skew 56.8 ps, transition 61.8 ps (49.1 ps at a register or macro)
   CLOCK REPORT func TT PASS: insertion 259.7 ps, skew 44.1 ps, transition 60.6 ps (46.2 ps at a register or macro)
   CLOCK REPORT func FF PASS: insertion 225.4 ps, skew 41.1 ps, transition 63.3 ps (45.7 ps at a register or macro)
   CLOCK REPORT shift SS PASS: insertion 343.9 ps, skew 56.8 ps, transition 61.8 ps (49.1 ps at a register or macro)
   CLOCK REPORT shift TT PASS: insertion 259.7 ps, skew 44.1 ps, transition 60.6 ps (46.2 ps at a register or macro)
   CLOCK REPORT shift FF PASS: insertion 225.4 ps, skew 41.1 ps, transition 63.3 ps (45.7 ps at a register or macro)
   TRUNK SHARE PASS: M6 and M7 hold 91.5% of 13519.1 um on 370 trunk nets, limit 90.0%
   VT SHARE PASS: SLVT 3.8% of 97971 standard cells, limit 28.0%
   SCAN SHIFT PASS 16 chains, 10645 flops, every chain shifted at its length
   RESET XCHECK PASS 11 control outputs known in all 256 core cycles after release
   GATE RESET CHECK PASS
   IDLE POWER FAIL: limit 15.0%, SS: idle 3.891 mW over full load 25.892 mW of standard-cell power, 15.0%
   AGED TIMING PASS

At SS every sink arrives between 287.1 and 343.9 ps (10 ps bins from 280: 13, 561,
1,559, 3,512, 2,916, 1,843, 267), one window of 56.8 ps that ends 6.1 ps under the
cap; 23 leaf groups have a sink after 340 ps, the latest a weight_store macro[10]
write-data leaf of 8 sinks. The register clock pins read at most 46.2 ps at TT
(runs/18's route: 63.5). The trunk share is the routed one, since no ECO route ran
(runs/18's route: 91.1%). The idle ratio at SS misses its limit by a hair (15.03%;
release 1.0: 14.5%), with 2.773 mW of it in the clock; at TT it reads 10.6%
(3.277 of 30.998 mW). The bounded leaves' effect on it was not measured apart from
the rest of the change. These figures rest on a layout that still has the misses
above, and adding buffers and routing their nets again will move them slightly.

``make own-faults`` stopped on its second input: the patch that swaps two scan
inputs of chain 5 walked from a flop's output into a repair buffer on its functional
fan-out and found no scan input. The walk now searches every buffer breadth first
(tests/cases/scan_walk.tcl, commit d77fe54); on this run's final layout both scan
inputs then fail scan shift as they must (chain 3: MISS 665 of 666 flops, chain 5:
MISS 664 of 665). ``make own-faults`` then ran again to its end on the layout, with
the checkout's fault inputs so changed: "every check failed on its bad input".

The layout picture (runs/19_layout.png) is drawn by ``make layout-picture`` from the
run's final database.

Sign-off
--------

``signoff run signoff/mmse_solver.toml -j 8 --out build/signoff/mmse_solver --record``
(from make signoff, beside the own checks and the views) had given these verdicts
when this record was written:

.. code-block:: text

   PASS  lock, design, coverage, bench, size, structure, placement, equiv, gatesim,
         rtl, mutants, grid, crossings, macros, power, parasitics, corners
   FAIL  electrical   9 of 13 items passed, 1638 s
           fail slew/func/SS: 3 pins over; worst output34830/A 0.2341 ns (at most 0.15), place13125/Y 0.2213 ns (at most 0.15)
           fail slew/func/TT: 1 pins over; worst output34830/A 0.1597 ns (at most 0.15)
           (the same in the shift mode)
   FAIL  slack        35 of 36 items passed, 1639 s
           fail hold/func/FF: -0.006735 ns (at least 0), scan_lockup_12/Q to lane[0].solver/x_real[8][9]$_DFF_P_/SI; 1 of 24825 endpoints miss, by 0.006735 ns in all

Later verdicts of the same run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2588 s
   FAIL  lvs          6 of 7 items passed, 2732 s
           fail shorts: 1 shorts: lane[2].solver/_00805_ to net7431
   FAIL  drc          3 of 4 items passed, 2734 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (122.53, 175.67) in mmse_solver; stock blocks have none
           note: the deck ran on 180 of the die's 900 windows; --seed draws others

Setup passes at every corner and mode. The short is the router's marker. The V1
marker is a rule that the router does not check; the ECO route can take it through
ECO_DRC_MARKERS, which unroutes the nets at such a marker. The hold miss is the one that the stage's FF
report gave, to the picosecond. The worst slew pin reads 234.1 ps at SS in sign-off
against 173.5 ps in the stage's SS session, which reads the stage's own extraction of
the routed wires; why the two differ by 60 ps on that net was not looked into, and
the buffer session's fix has to leave margin for it. The remaining checks were still
running.

What is left
------------

* Sign-off ended: SIGNOFF FAIL, 23 checks passed, failed routing (the short and
  the M3 spacing to macro[9]'s blockage, which sign-off's routing check now counts),
  drc, lvs, slack and electrical. Its clocks check passed (16 of 16). The views were
  written and read back (VIEWS CHECK PASS), and their failing inputs ran.
  ``make own-faults`` stopped on its scan-chain input (above).
* Release 1.1 needs the ECO stage of commit 1c08117 (buffers for the slew and hold
  misses, then the ECO route) to run as a stage, which it has not, and its ECO route
  to end; it stopped on DRT-1231 in each session tried so far.
* make signoff ran to its end in one working session, in 4 h 48 min (the final
  views at 3 h 49 min), but on a layout that fails sign-off. The ECO's buffer
  sessions and second route, with any DRT-1231 restarts, come on top of that, and the
  Vt recovery alone took 78 minutes.
