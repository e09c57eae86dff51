First full pass to GDS
======================

``make signoff`` ran from a clean checkout of commit 1eb4525, with an empty build
folder: synthesis, the placed flow, the clock tree, routing, the final views, the GDS
and ``signoff run signoff/mmse_solver.toml`` in both modes at SS, TT and FF, then the
project's own checks. The flow stages ran on 4 threads through placement and on 8
after it.

.. image:: 03_first_full_pass.png
   :width: 480

The picture shows M3 (orange) and M4 (blue) of the final GDS. The two macro rows
stand at the north and south edges, the logic band between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 22 min
     - 85,133 cells after synthesis
   * - clock tree and repair
     - 11 min
     - setup -6.6 ps, hold -7.9 ps (estimated parasitics, aging at both corners)
   * - global route and repair
     - 8 min
     - overflow 0, setup -20.8 ps
   * - detailed route and fill
     - 57 min
     - 27,478 violations after round 0, 0 after round 6
   * - final views, GDS
     - 5 min
     - 105,135 placed cells, 55% utilization
   * - sign-off
     - 74 min
     - SIGNOFF FAIL

Sign-off's last lines:

.. code-block:: text

   figures: bench_solve_cycles=19347 synth_cells=85133 die_area_um2=88209 core_area_um2=86931
     cell_area_um2=13530 wire_length_um=1.0006e+06 power_mw=151.24 period_ns=1.176
     setup_slack_ns=-0.016148 hold_slack_ns=-0.095368 timed_endpoints=50894 exceptions=2
   SIGNOFF FAIL mmse_solver (not signed off): 5 passed; failed: gatesim, size, equiv, rtl,
     crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
     parasitics, sdc, constrained, exceptions, goals; open: structure, slack, clocks,
     electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check in the "failed" list failed only because its signoff/pending row was
still there while nothing under it failed any more, so these twenty checks pass on
this layout. The run's real misses, by class:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Count
   * - slack
     - setup at SS -16.1 ps, lane[2] operand_sum registers of the complex MAC
     - 3 endpoints
   * - slack
     - hold at SS -95.4 ps, core_rst_n into core_reset_axi; the channel inputs into
       their port registers about -45 ps
     - 175 endpoints at SS, 149 at TT (-48.6 ps), 350 at FF (-43.8 ps), the same in shift
   * - electrical
     - data transition up to 215 ps against 150 ps (clone and placement buffers in the
       lanes and the channel store)
     - 126 pins at SS, 56 at TT, 59 at FF in each mode
   * - clocks
     - clock transition at TT 130.7 ps against 60 ps (weight store registers)
     - 17 of 10,447 clock pins
   * - clocks
     - port register skew 63.1 ps against 58.8 ps at SS (weight_store/captured)
     - 2 of 1,208 port registers
   * - structure
     - the lockup latch of chain 15, the low bits of the AXI responses and the two low
       address bits were not listed under [[allow]]
     - 1 latch, 2 outputs, 4 inputs
   * - record
     - runs/signoff.csv has no row yet
     - 1

Among the passing checks: the kit's DRC deck found nothing in the 180 sampled windows
(156,186 markers of the 17 rules that stock blocks break too are not judged), the
traced GDS connects every pin to its net, the router's checker found 0 markers, the
final netlist was proved equal to the synthesized one and matched to the RTL
(scan_en 0), the bench passed on the synthesized and the final netlists, static IR
drop was 0.47% (3.3 mV) with ideal supplies at the M9 pins, and the workload drew
151.2 mW, 118.1 of it in the SRAMs. Figures through an SRAM rest on its typical-only view and
are estimates.

The project's own checks ran on the final layout after sign-off; the whole ``make
signoff`` took 3 h 26 min. The aged timing of the final layout was run by hand with
the same script, since ``make aged-final`` came after this checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - PASS, 16 chains, 10,446 flops
   * - four-state reset, RTL and final netlist
     - PASS, 11 control outputs known in all 256 cycles after release
   * - clock report at SS, func and shift
     - FAIL, insertion 576.8 ps, skew 115.6 ps, transition 165.4 ps, 59 tree pins over 70 ps
   * - clock report at FF, func and shift
     - FAIL, insertion 349.8 ps, skew 85.0 ps, transition 157.6 ps, 35 tree pins over 70 ps
   * - trunk share
     - FAIL, 39.9% of 27,819 µm on M6 and M7 over 1,419 nets
   * - SLVT share
     - PASS, 14.9% of 105,135 cells
   * - idle power ratio
     - PASS, 7.1% (2.33 of 33.07 mW of standard-cell power at TT)
   * - aged timing at SS, extracted
     - FAIL, -16.1 ps, TNS -34.6 ps

Hold was repaired only after the tree, on estimated parasitics. The routed clock is
later than the estimate, so the misses concentrate where the capture clock is latest
against the port budgets' reference register: the AXI-side reset register behind a
balancing chain of 17 buffers (547 ps) and the channel port registers. The tree itself
is the largest open item: insertion of about 590 ps and skew of about 200 ps at SS,
against 350 and 80 ps.

What we would fix first:

* hold, slew and the last setup endpoints by an ECO on the routed layout with
  extracted parasitics (runs/04_eco.rst);
* the tree, whose delay buffers and per-gate subtrees set both insertion and skew
  (runs/05_tree_study.rst);
* the trunk layers: 549 of the 1,419 clock nets that drive buffers or gates also
  clock registers (leaf nets that feed an SRAM or balancing chain), so the router
  takes them as leaves below M6; the nets that clock no register hold 79.7% on M6
  and M7.
