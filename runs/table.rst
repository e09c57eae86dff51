Run table
=========

Every run that decided something, in order. WNS and TNS are setup at SS with OCV,
uncertainty and the 6% aging derate, in the functional view (scan_en held low).
Hold is at the same corner unless noted. Area is standard-cell area without macros.
Figures through the SRAM rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - LANES
     - Instances
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
   * - :doc:`01_first_synthesis`
     - synthesis
     - 4
     - 109,549
     - -
     - -
     - -
     - -
     - -
     - 13,321
   * - :doc:`02_placement`
     - detailed placement
     - 3
     - 85,153
     - +2.1
     - 0
     - +2.8 (ideal clocks)
     - -
     - -
     - 10,500
   * - :doc:`03_first_full_pass`
     - GDS, whole sign-off
     - 3
     - 105,135
     - -16.1
     - -34.6
     - -95.4 (SS), -43.8 (FF)
     - 0
     - 0
     - 13,530
   * - :doc:`04_eco`
     - ECO, partial sign-off
     - 3
     - -
     - -21.0
     - -40.3
     - -13.9 (SS), -2.7 (FF)
     - 0
     - 0 (router)
     - -
   * - :doc:`05_tree_study`
     - global route (flow/cts_tree.tcl)
     - 3
     - -
     - -17.5
     - -111.6
     - -25.1 (SS), -16.2 (FF)
     - 0
     - -
     - -
   * - :doc:`06_views`
     - hand-off views and reports of runs/04
     - 3
     - -
     - -21.0
     - -40.3
     - -13.9 (SS), -2.7 (FF)
     - -
     - -
     - -
   * - :doc:`07_one_gate_level`
     - global route (new RTL, flow/cts.tcl)
     - 3
     - 84,721 (synthesis)
     - -36.7
     - -330
     - -
     - 0
     - -
     - -
   * - :doc:`08_eco_by_corner`
     - ECO repair, not routed (runs/03's layout)
     - 3
     - -
     - +8.6 (resizer)
     - 0
     - +5.3 (SS), +5.0 (FF)
     - -
     - -
     - -
   * - :doc:`09_trunk_rule`
     - global route (new RTL, both trees with the trunk rule)
     - 3
     - -
     - -3.9 (geometric trunk), -41.3 (stock-based)
     - -
     - +0.5 at the tree stage (geometric trunk)
     - 0
     - -
     - -
   * - :doc:`10_vt_recovery`
     - ECO Vt recovery session, stopped on its final check (runs/04's layout)
     - 3
     - -
     - +8.8 (session)
     - -
     - -7.4 (SS, session)
     - -
     - -
     - -
   * - :doc:`11_whole_run`
     - GDS and sign-off of the routed layout, ECO not run
     - 3
     - 84,721 (synthesis)
     - -28.4
     - -406.7
     - +23.7 (SS), -2.4 (FF)
     - 0
     - 1
     - 12,803
   * - :doc:`12_eco_new_rtl`
     - ECO of runs/11's layout, routed; the stage's own extracted reports, not signed off
     - 3
     - -
     - -18.9
     - -
     - +24.3 (SS), +3.9 (FF)
     - -
     - 1 (router)
     - -
   * - :doc:`13_trunk_lock`
     - global route (trunk cells locked in its repair), stopped in detailed route
     - 3
     - -
     - -2.4
     - -8.0
     - -
     - 0
     - -
     - -
   * - :doc:`14_whole_run`
     - global route; detailed route stopped unconverged in round 18
     - 3
     - 84,791 (synthesis)
     - +2.8
     - 0
     - -5.2 (global route parasitics, before the ECO)
     - 0
     - 920 (router, round 17)
     - -
   * - :doc:`15_routed_layout`
     - GDS and sign-off of the routed layout, ECO repaired but not routed
     - 3
     - 84,791 (synthesis)
     - -6.4
     - -7.1
     - +21.5 (SS), +4.1 (FF)
     - 0
     - 1
     - 12,802
   * - :doc:`16_eco_route`
     - ECO route of runs/15's repaired layout, Vt swap for slew, sign-off: SIGNOFF PASS
     - 3
     - 84,791 (synthesis)
     - +1.5
     - 0
     - +22.0 (SS), +5.1 (FF)
     - 0
     - 0
     - 12,804
   * - :doc:`17_release`
     - release run from an empty build folder, synthesis to sign-off: SIGNOFF PASS, also with ``--release``
     - 3
     - 84,791 (synthesis)
     - +1.5
     - 0
     - +22.0 (SS), +5.1 (FF)
     - 0
     - 0
     - 12,804
   * - :doc:`18_clock_tail`
     - detailed route of a tree with copied gates and spread tree cells, from runs/17's placement, before the ECO
     - 3
     - 84,791 (synthesis)
     - -25.2
     - not read
     - +15.8 (SS), +0.1 (FF)
     - 0
     - 0
     - 13,138 (global route)
   * - :doc:`19_release`
     - release run from an empty build folder with bounded leaves and the Vt ECO, synthesis to sign-off: SIGNOFF FAIL (an M2 short, an M3 spacing, one V1 spacing, 3 slew pins, one FF hold endpoint)
     - 3
     - 84,791 (synthesis)
     - +6.6
     - 0
     - +10.6 (SS), -6.7 (FF)
     - 0
     - 2 router markers
     - 12,877
   * - :doc:`20_frame_error_layout`
     - layout of the RTL with the skid-ring fix, synthesis to sign-off, with the closing stage: SIGNOFF PASS (own checks: clock report at SS missed, 357.3 ps)
     - 3
     - 85,191 (synthesis)
     - +1.4
     - 0
     - +22.9 (SS), +6.4 (FF)
     - 0
     - 0
     - 12,949
