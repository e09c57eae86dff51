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
