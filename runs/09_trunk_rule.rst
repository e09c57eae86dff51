Trunk rule at global route and the choice of tree
=================================================

The tree stage's non-default rule was never applied. ``create_ndr -spacing
{M2:0.036 ...}`` reads ``M2:0.036`` as a layer range, so every layer got the warning
``[WARNING ODB-1009] Invalid input in create_ndr cmd`` and kept single spacing. The
stock-based tree of runs/07 therefore routed without the rule, and the geometric
trunk's own copy of the command, which named layer and value apart, was the only one
that doubled the spacing. That explains why runs/07 saw overflow with the geometric
trunk and none with the other tree. flow/cts.tcl now writes the rule as
flow/cts_tree.tcl does.

With the rule in place the global router overflowed beside the clock pins on M6 and
M7, which route.tcl had reduced by a quarter like the other layers. It then drops the
rule from a few nets at a time and starts its extra iterations again. M6 and M7 are
almost empty (10% and 5% used), so they now keep their whole capacity, and the router
gets 3 extra iterations before each drop. The stage prints how many nets lost the
rule.

All trials below ran on the new RTL's placed database of runs/07 (RTL of abbcb8d), 4
threads, ``make global-route`` (``ROUTE_GLOBAL_ONLY=1``). Setup is after the stage's
repair, at SS with the grade, scan_en held low.

.. list-table:: Stock-based tree of runs/07 with the rule applied
   :header-rows: 1

   * - Route settings
     - Result
   * - M2 to M5 at 0.75, M6 and M7 at 1.0, 50 extra iterations
     - stopped after 45 minutes, still iterating after 70 rules dropped
   * - M2 to M5 at 0.75, M6 and M7 at 1.0, 3 extra iterations
     - 1 minute, overflow 0, 217 of 3,085 nets lost the rule, setup -36.0 ps

Both trees were then built by a whole tree stage, which now includes the scan reorder
(commit 11b1de5 for flow/cts.tcl, flow/cts_tree.tcl as in main), and taken to global
route with these settings. Clock figures are from ``make clock-report`` on each
9_cts.odb with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow/cts.tcl (tree builder, balancing chains)
     - flow/cts_tree.tcl (geometric trunk)
     - Target
   * - insertion at SS / TT / FF
     - 594.4 / 429.0 / 351.5 ps
     - 464.2 / 350.0 / 300.7 ps
     - 350 ps at SS
   * - skew at SS / TT / FF
     - 83.3 / 60.5 / 56.2 ps
     - 145.5 / 107.6 / 90.8 ps
     - 80 ps
   * - worst clock transition at SS
     - 175.5 ps, 73 tree pins over 70 ps
     - 93.4 ps, 2 SRAM clock pins over 70 ps
     - 70 ps
   * - setup / hold at the tree stage
     - -40.3 / -7.8 ps
     - +1.4 / +0.5 ps
     - 0
   * - hold buffers at the tree stage
     - 3,004
     - 2,482
     -
   * - nets on the rule / lost at global route
     - 3,085 / 158
     - 369 / 10
     -
   * - overflow, setup at global route
     - 0, -41.3 ps
     - 0, -3.9 ps
     - 0, 0
   * - clock nets that drive buffers or gates on M6 and M7, global route
     - not read
     - 90.3% of 13,301.5 µm (369 nets)
     - 90%

The stock-based tree's worst path at global route shows its cause. The launching
register, lane[2].solver/_37705_, hangs ungated behind a nine-stage balancing chain
and sees its clock at 596 ps, while the capturing operand_sum register sits behind
its lane's gate at 431 ps, so 165 ps of skew lies against a path of 993 ps from clock
pin to data pin. The chains bring each branch's median latency to that of the latest
unit, not each register to its neighbours.

The geometric trunk met setup at the tree stage and came within 3.9 ps at global
route, and its trunk share read 90.3% there. Its latest sinks are the write-data
registers of weight_store/macro[11] (464 ps) on an ungated tap, and the earliest are
lane 0's at 318.6 ps, so insertion and skew are still missed. It is now the flow's
tree (``CTS_SCRIPT`` defaults to flow/cts_tree.tcl), and the scan reorder, repair and
reports after either tree live in flow/cts_repair.tcl.

Not run: the clock report at global route (it times with placement parasitics on the
tree stage's database), the trunk share of the stock-based tree at global route, and
detailed routing of either trial. The SRAM clock figures rest on its typical-only
view and are estimates.

SRAM clock pins
---------------

The two tree pins over 70 ps were SRAM clock pins, weight_store/macro[0] and
macro[8] (93.4 and 85.2 ps at SS), on one BUFx16f leaf with ten lane 1 registers 30
µm away. Each SRAM clock pin now takes a leaf buffer of its own beside the pin. The
same trial (placed database of runs/07, flow/cts_tree.tcl, ``make clock-report``)
then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAM pins grouped with registers
     - A leaf for each SRAM pin
   * - worst clock transition at SS / TT / FF
     - 93.4 / 85.1 / 81.2 ps
     - 66.5 / 65.5 / 68.6 ps
   * - worst at a register or macro pin at TT (60 ps bar)
     - 85.1 ps
     - 28.9 ps
   * - skew at SS
     - 145.5 ps
     - 142.0 ps
   * - setup / hold at the tree stage, hold buffers
     - +1.4 / +0.5 ps, 2,482
     - +4.2 / +1.2 ps, 2,130

Insertion stays at 464.2 ps. Its latest sinks, the write-data registers of
weight_store/macro[11], sit below the gate weight_store/_10889_ (128 registers) and
three levels of fanout buffers, about 95 ps below the gate, because the gate's
registers spread further than the fanout buffers' span limit.
