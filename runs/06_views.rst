Hand-off views and reports of the ECO layout
============================================

``make views``, ``make views-check``, ``make views-faults`` and ``make reports`` ran
on a copy of the final views of runs/04 (the ECO's layout of the frozen RTL), with 2
threads a session. The views went to build/views, the reports to build/reports.

Each view was read back into the tool that integration would use:

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - GDS
     - KLayout
     - one top cell mmse_solver, 297 x 297 µm, every cell and macro of the
       database; the SRAM cells are empty, as the kit ships them
   * - LEF abstract
     - OpenROAD, beside the database
     - all 1,328 pins equal in direction, use, layer and shape (signals on M4 to
       M6, supplies on M9); obstructions over M1 to M9
   * - Liberty at SS, TT, FF
     - OpenSTA
     - 1,326 pins. At 25 sampled ports, setup and hold within 0.01 ps of the
       block's own timing and the latest clock to output within 0.4, 0.8 and
       0.9 ps at SS, TT and FF
   * - netlists with and without physical cells
     - Icarus and Yosys
     - both compile and read as written, with 1,375,734 and 106,393 instances
   * - SPEF
     - OpenSTA
     - one extraction, read at every corner as sign-off reads it; equal to the
       final SPEF but for its date
   * - SDC by mode and corner
     - OpenSTA with the netlist and SPEF
     - equal to the OpenROAD session at all six: func SS setup -21.0 ps and hold
       -13.9 ps, func FF hold -2.7 ps

The read-back fails on a truncated SS Liberty, on a setup arc moved by 10 ps and on
a missing SPEF (tests/cases/views_*.sh, ``make views-faults``).

``write_timing_model`` ignores set_timing_derate and counted the output load twice
with a SPEF. The SS model is therefore written from an SDF scaled by the constraints'
derates (flow/derate_sdf.py, flow/derate_model.py), at zero output load. Each output
keeps one clock-to-output arc, the latest; the earliest lies 108 to 271 ps sooner at
SS and 41 to 117 ps at FF, so a top that checks hold against the model is optimistic
there. Those figures are listed as not judged. The model comparison covers 25 of
1,326 ports, and the GDS check does not compare shapes. Shift-mode SDC files leave
registers behind clock gates untimed in OpenSTA, so shift slacks read from them are
optimistic.

The reports' key lines (build/reports/summary.txt):

.. code-block:: text

   aged setup at SS: worst slack -21.0 ps, total negative slack -40.3 ps
   AGED TIMING FAIL
   TRUNK SHARE FAIL: M6 and M7 hold 39.9% of 27822.3 um on 1419 trunk nets, limit 90.0%
   IDLE POWER PASS: idle 2.334 mW over full load 33.105 mW of standard-cell power, 7.0%, limit 15.0%

.. list-table:: Transitions, func and shift alike
   :header-rows: 1

   * - Corner
     - Clock pins over 70 ps
     - Largest clock
     - Largest data
   * - SS
     - 57
     - 196.9 ps
     - 149.2 ps
   * - TT
     - 38
     - 196.1 ps
     - 135.4 ps
   * - FF
     - 35
     - 199.0 ps
     - 139.3 ps

The worst clock pins are the inputs of the read tree's leaf buffers. The idle power
figure is at TT only, so the SS reading that review row C5 asks for is still to be
made. ``make views`` took 11 minutes, the read-back 8 and the reports about 35, most
of it the idle power benches. No sign-off run was made on these views here.
