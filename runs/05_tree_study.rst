Clock tree built by grouping
============================

The first full pass left insertion near 590 ps and skew near 200 ps at SS. We traced
the latest and earliest sinks of that tree level by level on the placed database of
runs/03 and found four causes:

* The tree builder's trunk branches are BUFx12 on long wires, so the lane 1 gate sees
  its clock at 234 ps with 82 ps of transition. The port net carried two roots, 39.6
  ps from the port to the root.
* Every bank gate got a subtree of its own, a BUFx24 root and one or two BUFx12
  levels. Below the lane gate a register saw BUFx24, BUFx12, BUFx12, the bank gate,
  its BUFx24 and a BUFx12, 338 ps from the lane gate.
* The read pipeline's tree had four or five levels, with leaf inputs at 150 to 173 ps.
* Balancing left delay buffers of the builder and chains of up to 15 stages, and the
  SRAM clock pins sat behind chains of 7 to 9.

flow/cts_tree.tcl builds the tree without clock_tree_synthesis. Loads are split at the
median of their longer spread under limits on count, span and estimated load. A bank
gate with at most 40 registers within 50 µm and 42 fF drives them directly, as ICGx8DC
or ICGx5 at their centre (100 of 182 gates); the others drive BUFx16f leaves. Each unit
gate gets BUFx24 fanout buffers, and upper levels only where it can't drive its loads.
The trunk is one BUFx24 root under the port, a repeater, a hub and branch buffers.
Chains at the unit gates balance the units, and a fine chain at the input of every
gate or buffer that drives registers balances inside a unit. The SRAMs go back in
pairs on a BUFx24 aimed at the registers' mean late latency. Repair follows as in
flow/cts.tcl.

Both stages ran with 4 threads on a placed database of the same flow, which equals
that of runs/03 but for the names of the scan enable nets (``make cts`` and ``make cts
CTS_SCRIPT=flow/cts_tree.tcl``). Clock figures are from
scripts/clock_report.tcl on each 9_cts.odb after repair, one corner a session, with
estimated parasitics. Figures at SRAM clock pins are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow/cts.tcl
     - flow/cts_tree.tcl
     - Target
   * - insertion at SS / FF
     - 649.4 / 398.5 ps
     - 532.6 / 333.1 ps
     - 350 ps at SS
   * - skew at SS / FF, registers and SRAMs
     - 140.7 / 102.5 ps
     - 88.2 / 66.6 ps
     - 80 ps
   * - worst clock transition at SS / FF
     - 172.6 / 163.8 ps
     - 89.1 / 73.6 ps
     - 70 ps
   * - clock pins over 70 ps at SS / FF
     - 108 / 62
     - 43 / 2
     -
   * - setup WNS / TNS at SS, scan_en 0
     - -6.6 / -47.5 ps
     - +12.5 / 0 ps
     -
   * - hold WNS at SS / FF, aging at both
     - -1.5 / -7.9 ps
     - -9.3 / -4.8 ps
     -
   * - hold buffers
     - 9,466
     - 7,742
     -
   * - clock buffers, area
     - 1,642, 602.5 µm²
     - 1,534, 423.8 µm²
     -

At global route the new tree passed the gate with overflow 0 and setup at -17.5 ps
after repair, on both placed databases (-20.8 ps with flow/cts.tcl in runs/03); insertion read 531.5 ps, skew
96.7 ps, and 175 clock pins were over 70 ps, the worst at 98 ps. Detailed routing of
this tree was started once and stopped for memory, so it has not been routed, and
flow/cts.tcl stays the default stage until it has.

What is left:

* The unit gates are reached at 216 to 225 ps, against 180 ps in the budget. They
  stand 200 to 300 µm from the root.
* The lanes spread over the whole band. Lane 1's w_data bank gate is at x = 247 µm,
  beside the weight store and 170 µm from the lane gate, and lane 1 is the latest unit
  at 530.9 ps before balancing. With this tree, 350 ps needs each lane's w_data
  registers placed near their lane, or their bank gates fed from a point near the
  weight store, about 90 ps at the trunk's 0.6 ps per µm. That was not measured.
* Moving the 1,346 read capture registers to the band end of their channels (a
  tree-only trial) made the read unit 31 ps earlier, 479 against 510 ps, and took skew
  to 61 ps, but left the block's insertion where lane 1 puts it.
* Direct bank gates with 36 to 40 registers reach 98 ps of clock transition once
  routed, and ICGx4 bank gates driving leaf buffers 89 ps at SS. Tighter limits met
  the skew (70.8 ps) in a tree-only trial, but added a lane level (+23 ps insertion)
  and left three SRAM buffer inputs at 180 to 208 ps.
