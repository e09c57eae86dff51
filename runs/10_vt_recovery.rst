Vt recovery in the ECO stage
============================

Idle standard-cell power at SS was 18.5% of full load at the new RTL's tree stage
(runs/07), against a limit of 15%, and most of the idle combinational power is
leakage, which at SS and 100 C is about seven times that at TT. flow/eco_power.tcl
is a last SS session of the ECO repair, after the recheck, which ``make eco
ECO_POWER=1`` adds (it then writes 11_repaired.odb, and the recheck 11_recheck.odb).
It moves cells one Vt up, SLVT to LVT and LVT to RVT, where the SS setup slack with
the aging derate allows. Since it still stops on its own final check (below), the
default ECO stage leaves it out.

What it swaps
-------------

Flops, latches and clock gates keep their Vt, as do taps, fill and decap, and every
cell with a pin in the clock network or on a net of type CLOCK: a slower clock path
would move hold at every corner. On the database below that left 31,868 candidates,
and kept out 10,638 sequential cells, 2,064 clock cells and 12,309 taps.

The three flavours of each of the 212 masters in the kit's LEFs are the same but for
the FOREIGN name and the Vt implant layers (LVTN/LVTP, RVTN/RVTP, SLVTN/SLVTP), so a
swap keeps the placement and the wires. flow/eco_session.tcl therefore compares
masters without their Vt suffix, both in the net signatures that decide which nets
lose their wires and in the locking around the legalizer.

Method
------

Candidates are ordered by the leakage that the swap saves, from the mean of the
Liberty's leakage states, and taken in batches of 2,000. A cell is swapped if the
worst setup slack through it is above 15 ps. Each batch is then timed in full: where
an endpoint falls below 15 ps, or below its slack before the session if that was
lower, the batch's cells on its worst path go back, round after round until none is
left there; a batch's driver of a pin newly over its slew or capacitance limit goes
back too. SLVT cells that reached LVT try RVT in a second sweep. At the end the
parasitics are read again, the same undo runs over all swaps, and the session stops
with an error if an endpoint is still too low, a pin newly over its limit, a net
changed or a net without its wires.

The global router's incremental mode, which flow/eco_session.tcl opens for every
session that writes a database, reroutes each net of a cell whose master changes
while it is open, and takes away the net's wires: a pure Vt swap too. A first run of
the session wrote 51,140 nets with wires of 109,131 (its input had 106,879); read
afresh, it was at -72.6 ps at SS, where the session had seen +8.8 ps. The power
session now closes that mode before its swaps and changes no net, and it skips the
legalizer. A first version of the undo also stopped after ten rounds, which left
-28.6 ps in the second sweep.

Two other ways were tried on the same database and session setup:

- Swapping and timing each cell alone with OpenSTA's incremental timing took 0.24 s
  a trial (211 trials in 51 s), which is over two hours for the candidates.
- ``repair_timing -recover_power 100 -setup_margin 15`` resized 3,826 cells in 134 s
  (1,414 of them in Vt alone, the others in size as well) and stopped on RSZ-0142.
  Standard-cell leakage at SS fell from 1.748 to 1.698 mW (3%), and the worst setup
  slack went from +8.6 to -0.3 ps, below the margin, as the session saw it. It
  honours the session's dont_use list, which bars every ``*xp*`` master as a target.

The batch sweep was kept.

Results
-------

The session ran on a copy of the ECO's 11_repaired.odb and 11_route.spef of runs/04,
of the older RTL, on 4 threads (``ECO_STEP=power ECO_CORNER=SS
ECO_OUTPUT=11_power.odb openroad -exit flow/eco_power.tcl``, about 20 minutes). Its
figures, in the session at SS with default activity:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Swaps (SLVT to LVT, LVT to RVT, SLVT to RVT)
     - -
     - 6,597, 14,665, 6,942
   * - Standard-cell leakage, SS
     - 1.744 mW
     - 0.779 mW
   * - Worst setup, SS (aged)
     - +8.6 ps
     - +8.8 ps
   * - Worst hold, SS
     - -12.9 ps, 22
     - -7.4 ps
   * - SLVT share
     - 14.8%
     - 2.0%

10,102 trials were refused, and 401 cells went back once the parasitics were read
again. The session then stopped on its own check, with one endpoint still below its
floor whose worst path holds no swapped cell, while the worst setup slack was +8.8 ps
against +8.6 before. It wrote no database, so the figures above are the session's
only, and the TT and FF timing of the result, its hold at FF and its idle ratio were
not measured.

The first run, whose database had lost most of its wires, gave these from
flow/eco_report.tcl and scripts/idle_power; leakage does not depend on the wires,
the rest does and is not a measure of the swaps:

- standard-cell leakage at TT (report_power) 0.235 mW before, 0.080 mW after;
- FF hold -0.8 ps with 4 endpoints below 0 before, -0.8 ps with 3 after;
- scripts/idle_power on the database before: 7.1% at TT and 14.6% at SS (idle 4.165
  mW over full load 28.485 mW), pass. On the first run's database: 7.5% and 11.4%,
  with full load at SS down to 22.694 mW for want of the lost wires' extraction.

None of that run's 28,605 swapped cells had a pin in the clock network of its FF
session. The SS and FF hold misses were in the database before the swaps.

Not run: the rest of the ECO stage with the new session in it (make eco), the
incremental route, sign-off, DRC and the GDS; the new RTL's layout; timing in shift
mode. The swaps are judged at SS only, in the functional view.
