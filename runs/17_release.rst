Release run from an empty build folder
======================================

This is the release run of the block. ``make signoff THREADS=4 BACKEND_THREADS=12
SIGNOFF_FLAGS=--record`` was started on a clean checkout with an empty build folder
and made every stage from synthesis to GDS and the sign-off run. The stages ran in
several working sessions, each from a fresh checkout of the commit of that time. Each
stage is made again only when the content of a file that it reads changes (the
checksums under build/stamps), and no stage was made twice: the files that each
stage reads are the same in content from the commit at which it ran to commit
d89755e, the checkout of the last stages and of sign-off.

The final database is byte for byte the one of runs/16 (6_final.odb and 6_final.v
have the same checksums, and the SPEF differs only in its date line), so every figure
of runs/16 stands as this run's, and sign-off's figures equal runs/signoff.csv.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time
     - Result
   * - synthesis, floorplan, macros, pins, grid, scan, placement, clock tree
     - eac6842
     - 28 min
     - 2,141 hold buffers at the tree stage, as in runs/14
   * - detailed route (12 threads)
     - 4ef4388
     - 4 h 2 min
     - the same markers round by round as runs/15's, 1 left for the ECO
   * - extraction, timing a corner to a session, the ECO's repair
     - 48cf1ab
     - 52 min
     - 11_repaired.odb byte for byte runs/15's; SS setup +10.2 ps, hold +21.5 ps
       before the repair
   * - ECO route, three sessions stopped
     - 48cf1ab, d89755e
     - about 30 min each
     - at 48cf1ab, DRT-1231 in round 2 on lane[1].solver/x_real[1][11]/D, then
       a session stopped with its working session; at d89755e, DRT-1231 on two
       more pins (below)
   * - ECO route with the three pins' nets unrouted, second pass, fill
     - d89755e
     - 123.4 min
     - 2 markers, both M3 spacings to the blockage under weight_store/macro[9],
       as in runs/16
   * - extraction, Vt swap for slew, timing a corner to a session
     - d89755e
     - 16 min
     - 3 pins over the slew limit at SS before the swap, 0 after it; SS setup
       +1.5 ps, hold +22.0 / +14.2 / +5.1 ps at SS / TT / FF
   * - final views, GDS
     - d89755e
     - 6 min
     -
   * - sign-off with ``--record`` (8 threads)
     - d89755e
     - 84 min
     - SIGNOFF PASS, 28 checks passed
   * - sign-off with ``--release`` (6 threads), beside it
     - d89755e
     - 84 min
     - SIGNOFF PASS, 29 checks passed

The ECO route's sessions follow the stage's rule for pins without access points
(DRT-1231): a stopped session writes its pins to build/flow/11_route_pins.txt under
the repaired database's checksum, and the next session unroutes their nets first.
The first session knew one pin from a stopped session of the previous checkout and
stopped on the other two of runs/16:

.. code-block:: text

   1 pins without access points known from an earlier run on this database
   [INFO DRT-0199]   Number of violations = 1612.
   [INFO DRT-0199]   Number of violations = 767.
   [ERROR DRT-1231] Pin lane\[2\].solver/staged_coarse\[0\]$_SDFF_PN1_/SI does not have access point
   [ERROR DRT-1231] Pin weight_store/macro\[10\].sram.wdata\[34\]$_DFF_P_/SE does not have access point
   ECO route session 1 stopped on pins without access points; next session unroutes 3 pins' nets

The second session then ran the same rounds as runs/16's (1,613, 776, 760, 65, 40,
40, then 1; the second pass 6, 6, then 2). It took 123.4 minutes against runs/16's
92.2; nothing else ran on the machine during it. The Vt swap was the same
(``weight_store/captured[150]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL``).

The make run was stopped once the final views and GDS were written, when its
sign-off run had begun on 12 threads, and started again with the same command on 8
(the stamps kept every stage), so that the release run could go beside it on 6. It
was stopped again after sign-off, and its remaining steps (own checks, their failing
inputs, the views with their read-back and failing inputs) ran to the end as their
own make targets in the same build folder, side by side, with ``make reports``.

Sign-off
--------

``signoff run signoff/mmse_solver.toml -j 8 --out build/signoff/mmse_solver --record``
(from make signoff):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1982 s
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 2421 s
   PASS  power        4 of 4 items passed, 3130 s
   PASS  electrical   13 of 13 items passed, 3735 s
   PASS  slack        36 of 36 items passed, 3737 s
   PASS  ir           2 of 2 items passed, 4040 s
   PASS  clocks       16 of 16 items passed, 4944 s
   PASS  routing      6 of 6 items passed, 5016 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 13 figures it wrote equal those of runs/16 in runs/signoff.csv (setup +1.486
ps, hold +5.058 ps, 84,767 cells at synthesis as the command counts them, 12,804.3
µm² of cells, 148.0 mW with the SRAM allowance, an estimate), so the file is
unchanged.

``signoff run signoff/mmse_solver.toml -j 6 --out build/signoff/release --release``,
from a second clean checkout of d89755e on the same build folder, compared its
figures with the committed runs/signoff.csv:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5004 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mmse_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs list the same six mutant survivors as runs/16 (doc/design_review.rst).

Own checks
----------

``make own-checks`` (4 threads, 45 minutes) from make signoff, after its sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 chains, 10,645 flops, every chain shifted at its length: pass
   * - four-state reset, RTL and netlist
     - 11 control outputs known in all 256 core cycles after release: pass
   * - gated flops with the reset outside the gate
     - none on the synthesized and final netlists: pass
   * - clock report, SS / TT / FF, func and shift
     - insertion 396.3 / 296.5 / 254.1 ps, skew 108.7 / 79.9 / 68.8 ps, worst
       transition 63.9 / 62.2 / 64.5 ps (59.5 ps at a register or macro pin at
       TT): fail at SS on insertion and skew in both modes, pass at TT and FF
   * - trunk share
     - 90.1% of 12,328.6 µm on 367 nets on M6 and M7: pass
   * - SLVT share
     - 2.9% of 97,942 cells: pass
   * - idle power at TT and SS
     - 10.3% at TT (3.074 of 29.868 mW), 14.5% at SS (3.614 of 24.855 mW), with
       336,878 pins annotated from the workload and idle benches and 57 not:
       pass
   * - aged timing at SS
     - +1.5 ps, TNS 0: pass

.. code-block:: text

   CLOCK REPORT func SS FAIL: insertion 396.3 ps, skew 108.7 ps, transition 63.9 ps (63.0 ps at a register or macro); insertion delay 396.3 ps over 350, skew 108.7 ps over 80

The clock report's miss is the one row of signoff/pending, after the three trees of
runs/03, runs/05 and runs/07 to runs/16. Every figure equals runs/16's.

``make own-faults`` then stopped at its SLVT share case, after every earlier case had
failed as it must. That case's bad input was the final layout judged against a limit
of 5%. That limit
was set below the 15.8% of runs/15's routed layout, and the ECO's Vt recovery has
since taken the share to 2.9%, so the check passed its bad input:

.. code-block:: text

   VT SHARE PASS: SLVT 2.9% of 97942 standard cells, limit 5.0%
   make: *** [scripts/own.mk:111: own-faults] Error 1

The case now judges against 1% (commit 65b9722), and ``make own-faults`` ran again
in the same build folder: ``every check failed on its bad input`` (the SLVT case:
``VT SHARE FAIL: SLVT 2.9% of 97942 standard cells, limit 1.0%``).

Hand-off views
--------------

``make -j2 views``, ``make views-check`` and ``make views-faults`` on the final
views (2 threads, 11 minutes for the views):

.. code-block:: text

   LEF PASS: 297.0 x 297.0 um, 1328 pins matched (GROUND M9 14, POWER M9 14, SIGNAL M4 592, SIGNAL M5 144, SIGNAL M6 590 shapes), obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   GDS PASS: top mmse_solver, 297.0 x 297.0 um, 1388153 cells and macros, 224 cells in the library
   LIBERTY SS compared: 44 figures judged
   NETLIST mmse_solver: reads in Yosys, 97966 instances as in the database
   NETLIST mmse_solver_physical: reads in Yosys, 1388153 instances as in the database
   within parasitics func SS: setup 1.5/1.5, hold 22.0/22.0, setup_tns 0.0/0.0, hold_tns 0.0/0.0, unannotated 6.0/6.0  (block/views)
   within parasitics func FF: setup 300.7/300.7, hold 5.1/5.1, setup_tns 0.0/0.0, hold_tns 0.0/0.0, unannotated 6.0/6.0  (block/views)
   VIEWS CHECK PASS: parts read: gds lef liberty netlist parasitics

Both netlists also compile in Icarus, and the Liberty models read 44 figures a corner
at TT and FF too. The model sessions read the figures of runs/16 (worst setup and
hold -51.2 and +0.3 ps at SS, +179.9 and +5.6 ps at TT, +274.4 and -3.4 ps at FF;
runs/16 gives the cause of the SS setup and FF hold figures). Each of the three
damaged copies of ``make views-faults`` failed with its expected line (a truncated
Liberty file, a setup arc shifted by 10 ps, a missing SPEF).

Reports of the final layout
---------------------------

``make reports`` (2 threads), its aged-timing, trunk and transition parts beside the
own checks and its power part after them, since both write the power benches'
folder:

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
corner.

What failed or went unchecked
-----------------------------

- make signoff fails, as it must, on the clock report at SS (insertion and skew),
  the miss that stands in signoff/pending.
- ``make own-faults`` failed once, on the SLVT share case (above); the own checks'
  failing inputs had last run on runs/15's layout.
- The make run was stopped twice (above), and its steps after sign-off ran as their
  own make targets side by side. The power part of ``make reports`` ran with
  ``REUSE=1``, which judges the power sessions of the own check again on the same
  database, since a second set of benches would have written over the first while
  ``make own-faults`` read them.
- Sign-off's deck ran on 180 of the die's 900 windows. Timing and power through the
  SRAMs rest on their typical-only view and are estimates.
- Sign-off's mutants leave six survivors; 96 and 31 are caught by no run
  (doc/design_review.rst).
