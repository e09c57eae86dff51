mmse_solver integration notes
=============================

mmse_solver is one flat hard block on ASAP7 that solves the MMSE combiner weights of
the 352 tones of a frame and serves them to the combiner. It holds 24 single-port
SRAM macros and three solver lanes, and runs at 850 MHz at SS with the long-life
grade. The first floorplan gives a die of 297.0 x 297.0 µm. The outline is fixed at
RTL freeze. The port behaviour and registers are specified in the interface note
(mmse_solver interface), and the design in the specification (mmse_solver
specification).

Ports by edge
-------------

Budgets count from the mean clock arrival at the block's registers, with a
BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. In shift mode every
port has 5 ns each way.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget in func
     - Pins
   * - west
     - ch_valid, ch_ready, ch_first, ch_last, ch_data[127:0]
     - core_clk
     - 530 ps in, 530 ps out (ch_ready)
     - M4, at the middle of the edge
   * - west
     - sigma2[15:0]
     - core_clk
     - 640 ps in
     - M4, beside the channel pins
   * - east
     - comb_rd, comb_addr[7:0]
     - core_clk
     - 470 ps in
     - M4, at the middle of the edge
   * - east
     - comb_data[1023:0], comb_valid
     - core_clk
     - 470 ps out
     - spread over the whole edge, M4 in the logic band and M6 beside the macro
       rows (even tones north, odd tones south)
   * - north
     - core_clk, axi_clk
     - -
     - -
     - M5, in the channel of the north row's first weight pair
   * - north
     - core_rst_n, sym_strobe
     - core_clk
     - 470 ps in
     - M5, over the gap between the stores, among the AXI pins
   * - north
     - axi_rst_n
     - axi_clk
     - 470 ps in
     - M5, over the gap between the stores, among the AXI pins
   * - north
     - s_axi_* (AXI4-Lite slave)
     - axi_clk
     - 1,180 ps each way
     - M5, over the gap between the stores
   * - south
     - scan_en, scan_in[15:0], scan_out[15:0]
     - -
     - 470 ps each way on core_clk, 5 ns in shift
     - M5, under the gap between the stores

M8 and M9 carry supply only, and the block's supply pins are on M9. Signals end at
M7.

Clocks
------

core_clk (1,176 ps) and axi_clk (2,352 ps) must come from one source and in phase,
so that every axi_clk rising edge falls on a core_clk rising edge. The block times
them as related clocks, and paths between them are single-cycle paths at the core
period. Both clocks enter at the north edge, through the channel of the north row's
first weight pair.

The block's insertion delay is at most 350 ps and its skew at most 80 ps over both
trees together. The combiner should match its own clock tree to this insertion
delay, since the combiner port budgets count from the mean clock arrival at the
block's registers. The final layout of the present RTL misses the insertion limit at
SS (signoff/pending): the clock report reads 357.3 ps of insertion and 67.9 ps of
skew at SS, 270.6 and 50.9 ps at TT and 234.7 and 45.7 ps at FF, with extracted
parasitics (runs/20). The report counts from the driving cell that the constraints
put on the clock port. The timing models give the insertion delay from the port
itself at each corner (Timing models, below).

A read presented on comb_rd and comb_addr in cycle k returns comb_data and
comb_valid in cycle k + 4, within the combiner's limit of 5 cycles.

Resets
------

Both resets are active low and synchronous, so both clocks must run while a reset is
asserted. core_rst_n must be low for at least 8 core cycles and axi_rst_n for at
least 4 AXI cycles. They can be asserted and released alone, together or in either
order.

core_rst_n is sampled by an axi_clk register first, so the core domain enters and
leaves reset on an AXI edge. ch_ready rises two core cycles after the first AXI edge
that samples core_rst_n high. The AXI ready outputs are low while either domain is
in reset. After a core reset the block drops channel beats until the first beat
with ch_first, and comb_valid stays low until the first swap of a completed solve.

Operation
---------

* The channel estimator sends each frame as 1,408 beats with ch_first on beat 0 and
  ch_last on beat 1,407, and holds a beat while ch_ready is low. Frames may follow
  back to back.
* sym_strobe must come at most STROBE_WAIT core cycles apart (1,024 after reset)
  for every completed solve to reach the combiner. With fewer strobes, a newer
  solve overwrites a half that has waited STROBE_WAIT cycles, and SUPERSEDED counts
  it.
* With STROBE_WAIT at most 1,024 the last weight of a frame is written within
  20,400 core cycles (24 µs) of its last channel beat. A larger STROBE_WAIT with
  late strobes can exceed this.
* Software can read the solve time of the last frame in SOLVE_CYCLES, and frame
  errors, superseded halves and swaps in their counters.

Power
-----

The power grid and the static IR-drop limit of 2% per rail assume 2.5 mW for each
SRAM macro accessed every cycle, 60 mW for the 24 macros. On the final layout of the
present RTL the standard cells draw 31.044 mW at TT under the workload and 3.187 mW
idle, a ratio of 10.3%, and 25.866 and 3.758 mW at SS, 14.5%, within the target of
at most 15% at both corners (runs/20, ``make idle-power``). That layout is the
closing stage's, whose Vt recovery moves combinational cells one Vt up where the aged
setup slack allows (mmse_solver specification, Clock tree). On this layout it took
the standard cells' SS leakage from 1.620 to 0.787 mW; the layout read 18.4% at SS
before it. The macros, the reset flops and 210 flops in groups of fewer than 8 run
on ungated clocks, so an idle block clocks the trunk, the gates' clock pins and little
else.

Scan
----

The block has full scan in 16 chains, from scan_in[i] to scan_out[i], balanced to
within one flop (about 653 flops each at three lanes). Shift runs at 100 MHz on both
clock ports with scan_en high, and scan_en is also the test enable of every clock
gate. A chain that passes from axi_clk flops to core_clk flops has a lockup latch
there. scan_en must be 0 in functional mode.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database
(build/flow/results/6_final.odb) into build/views, and ``make views-check`` reads each
of them back with the tool that integration uses. ``make signoff`` runs both after
the sign-off run. VIEWS_DATABASE and VIEWS_GDS name the final views of another run.
No view is committed. The final database that ``make views`` reads is the final
layout of the present RTL, that of runs/20, and the figures below are of its views.
Sign-off passes on it, but the block is not signed off, since its insertion delay at
SS is over its limit (Clocks, above). Release 1.0's RTL predates commit e2c865d, so
on release 1.0 a frame error can drop the last beats of the good frame before it.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/views
     - Content
     - Read with
   * - GDS
     - mmse_solver.gds
     - the flow's stream of the final layout (build/flow/results/6_final.gds), in
       which the 24 SRAM cells are empty, since the kit's fakeram_256x128 has no
       layout
     - KLayout, or the top's stream merge
   * - abstract
     - mmse_solver.lef
     - CLASS BLOCK of 297 x 297 µm, each port as a pin with its shapes on M4, M5
       or M6, VDD and VSS on M9, and one obstruction over the whole block on each
       layer that the block uses (M1 to M9 and the Vt layers)
     - read_lef after the kit's technology LEF
   * - timing models
     - mmse_solver_SS.lib, mmse_solver_TT.lib, mmse_solver_FF.lib
     - the libraries mmse_solver_SS, mmse_solver_TT and mmse_solver_FF, each with
       the cell mmse_solver
     - read_liberty, one corner in a session
   * - netlist
     - mmse_solver.v
     - the final netlist with scan and the clock tree, without taps and fill
     - read_verilog, or Icarus with models from scripts/cell_models.py and
       tb/fakeram_256x128.sv
   * - netlist with physical cells
     - mmse_solver_physical.v, mmse_solver_physical_cells.v
     - the same netlist with every tap and filler, and empty modules for them (the
       kit's empty modules cover only the RVT ones)
     - as the netlist, with mmse_solver_physical_cells.v added
   * - parasitics
     - mmse_solver.spef
     - one extraction with the kit's rules, for every corner
     - read_spef after the netlist
   * - constraints
     - mmse_solver_func_SS.sdc and the five others of func and shift at SS, TT and
       FF
     - the constraints of one mode at one corner, resolved
     - read_sdc after the netlist and the SPEF

Timing models
~~~~~~~~~~~~~

flow/views_model.tcl writes each model with write_timing_model in an sta session that
has one corner's Liberty loaded and reads the netlist and SPEF views. With several
corners loaded, a model gets the slow corner's clock-to-output, which would hide hold
at the top. The constraints are a copy of constraints/func.sdc without
set_driving_cell and without the input loads, which the tool would count into every
arc and into the pins' capacitance. flow/views.mk makes the copy when the views are
written. scan_en is left free, so the model also has the arcs of the scan ports, and
one model serves both modes.

write_timing_model leaves set_timing_derate out of its arcs. The session therefore
writes its delays as an SDF, scales them by the derates that the constraints set
(flow/derate_sdf.py) and annotates them back, with the derates then removed. The
clock-to-output tables take their steps between loads from the output buffer's
Liberty, and flow/derate_model.py scales these steps by the same late derate. The
models carry these derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, late
     - Cells, early
     - SRAMs, late and early
     - Nets, late and early
   * - SS
     - 1.113 (5% on-chip variation with the grade's 6%)
     - 0.95
     - 1.166 and 0.90
     - 1.05 and 0.95
   * - TT, FF
     - 1.05
     - 0.95
     - 1.10 and 0.90
     - 1.05 and 0.95

Setup and hold arcs are scalars, taken at the port's ideal transition. Clock
uncertainty is not in the arcs, since the top applies its own. Each clock pin carries
the insertion delay of its tree as clock tree path arcs. At a rising edge, from the
views of runs/20:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest and latest
     - TT
     - FF
   * - core_clk
     - 219.8 and 332.5 ps
     - 176.4 and 255.5 ps
     - 153.8 and 224.2 ps
   * - axi_clk
     - 218.7 and 296.6 ps
     - 177.2 and 230.7 ps
     - 156.0 and 203.5 ps

The arcs start at the port with an ideal transition, since the models' constraints
have no driving cell, whereas the clock report counts from the driving cell's input
and reaches the root buffer's input at 16.2 ps at SS. The latest core_clk arc at SS,
332.5 ps, lies 24.8 ps below the report's 357.3 ps (Clocks, above): 16.2 ps of it
come before the root buffer, and the rest was not traced.

A top that uses the models should follow these rules.

* Read one corner's model in a session.
* Time it with propagated clocks. With an ideal clock, OpenSTA takes the insertion
  delay off every clock-to-output arc.
* Exempt the model from the top's own derates with set_timing_derate -cell_delay
  -early 1.0 and -late 1.0 on its library cell (for example get_lib_cells
  mmse_solver_SS/mmse_solver), since the arcs already carry the block's.
* Do not judge hold at the block's outputs by the model. It has one clock-to-output
  arc, the latest, and the earliest comes 82 to 246 ps sooner at SS at the sampled
  outputs. The netlist and SPEF views give hold there, and
  build/views/work/ports_SS.txt (and its TT and FF files) lists the block's earliest
  clock-to-output at the sampled ports.

The area in the models (45,983 µm²) is that of the cells and macros, not the
outline, which the abstract gives. The block's own timing at a few ports, against the
clock at its port (views of runs/20, 5 fF on outputs):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - SS
     - TT
     - FF
   * - ch_valid
     - setup, hold
     - 254.6, 155.6 ps
     - 152.3, 126.0 ps
     - 102.7, 120.9 ps
   * - ch_data[0]
     - setup, hold
     - -74.2, 182.5 ps
     - -90.7, 150.0 ps
     - -93.6, 145.9 ps
   * - s_axi_wdata[31]
     - setup, hold
     - -66.0, 171.9 ps
     - -89.0, 148.1 ps
     - -94.9, 147.2 ps
   * - comb_data[0]
     - clock-to-output, latest and earliest
     - 626.0, 507.0 ps
     - 434.8, 374.4 ps
     - 349.5, 299.9 ps
   * - s_axi_rdata[0]
     - clock-to-output, latest and earliest
     - 529.1, 428.9 ps
     - 376.3, 323.9 ps
     - 306.4, 265.2 ps

A negative setup time means that the data may come after the clock edge at the port,
since the clock reaches the registers a few hundred picoseconds later.

Constraints
~~~~~~~~~~~

flow/views_sdc.tcl reads constraints/func.sdc or constraints/shift.sdc in an OpenROAD
session for each mode and corner as sign-off does, with SIGNOFF_MODE, SIGNOFF_CORNER
and SIGNOFF_ROLE set, the SPEF read first and the clocks propagated. It writes them
back with write_sdc, after a set_units line. A file holds the clocks and their
uncertainty, the case value of scan_en, the BUFx4_ASAP7_75t_R driving cell and the 5
fF loads, the port budgets, the on-chip variation with the grade, and the transition
limits. Each port budget names as its reference pin the register clock pin nearest
the mean clock arrival at that corner, and the grade's aging stands only at SS, so
each corner has a file of its own. The files need no other file, whereas
constraints/ sources the grade and /opt/signoff/sdc.tcl. That script leaves the SRAMs
out of the mean clock arrival only in OpenROAD, so constraints/ read in sta can pick
other reference registers. With the timing models' constraints at SS, sta's worst
setup slack came out 0.4 ps above OpenROAD's. The resolved files gave the same timing
in both tools (Read-back, below).

In the shift files scan_en is held at 1. OpenSTA then passes no rising edge through
the clock gates and leaves the registers behind them untimed, so shift timing from
these files covers only the ungated registers. scripts/clock_report.tcl moves the
case value to the flops' SE pins for its own figures.

Parasitics
~~~~~~~~~~

ASAP7 has one set of extraction rules, and sign-off reads one extraction at SS, TT
and FF. The view is that extraction, written from the final database by
flow/views_layout.tcl, and on the final layout of runs/20 it equals
build/flow/results/6_final.spef but for its date. 6 drivers have no parasitics,
since their nets have no wires: the four unread address bits (s_axi_araddr[1:0] and
s_axi_awaddr[1:0]) and two unloaded outputs in rsqrt.

Read-back
~~~~~~~~~

``make views-check`` (scripts/check_views) reads every view once and fails on a
missing view, on views written from another database, on a read error and on a
difference over the stated tolerance. On the views of runs/20:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Compared with
     - Result
   * - abstract
     - OpenROAD, beside the database
     - the size, each port's direction, use, layer and shapes, and an obstruction on
       each layer that has wires
     - pass, 1,328 pins
   * - GDS
     - KLayout
     - one top cell, the outline, and the cells and macros against the database's
       instances
     - pass, 1,383,915 instances
   * - timing models
     - sta, alone and in a wrapper of one instance
     - the pins against the ports, and setup and hold (within 1.0 ps) and the
       latest clock-to-output at 5 fF (within 2.0 ps) at 25 sampled ports against
       the block's figures from the netlist and SPEF
     - pass, 44 figures at each corner, setup and hold equal to the 0.1 ps that the
       read-back prints, the latest clock-to-output within 0.3, 0.6 and 0.7 ps at
       SS, TT and FF. The earliest clock-to-output is listed and not judged.
   * - netlists
     - Icarus and Yosys
     - compiling, reading, and the instance count against the database
     - pass, 98,631 and 1,383,915 instances
   * - SPEF and constraints
     - sta with the netlist, each mode at each corner
     - worst and total negative slack of setup and hold, and the drivers without
       parasitics, against the OpenROAD session that resolved the constraints
       (within 0.5 ps)
     - pass, equal at all six, for example setup +1.4 ps and hold +22.9 ps in
       func at SS, and +6.4 ps of hold in func at FF

The read-back's figures sit in build/views_check. ``make views-faults`` damages a copy
of the views in three ways (tests/cases/views_*.sh), a cut SS model, a setup arc
moved by 10 ps and a missing SPEF, and the read-back must fail on each.

Long-life grade
---------------

grade/long_life.tcl tightens the kit for a long service life. constraints/common.sdc
sources it right after the on-chip variation (5% on cells and nets, 10% on the SRAMs,
which have only a typical view). It does two things.

* At SS it sets the late cell derate to the on-chip variation times a 6% aging
  derate, 1.05 x 1.06 = 1.113 on the cells and 1.10 x 1.06 = 1.166 on the SRAMs. In
  OpenSTA a second derate on one scope replaces the first, so both go in as one
  product, and the grade must set the last late cell derate of a session. TT and FF
  keep the on-chip variation alone, and early and net derates are not changed.
* At every corner it limits transitions to 150 ps on data and to 70 ps on clock
  paths, with set_max_transition on the design and on both clocks.

It takes the corner as SS where sign-off sets SIGNOFF_ROLE to slow, and otherwise
where SS cell libraries are loaded. The SS timing model and the SS constraint files
already carry it.

Integration applies it over the installed kit as the block's constraints do. In each
session it reads the kit's Liberty of one corner, sets its own on-chip variation with
set_timing_derate, sets ocv_cell and ocv_sram to the same fractions and then sources
grade/long_life.tcl. The grade never loosens the kit. It raises the late derate from
the session's own figures and adds transition limits. The data limit stands beside
the Liberty limits, and the timer takes the smaller at each pin. A limit of the top's
own on the design or on the clocks that is tighter than the grade's would be replaced
by it, so such a limit is set after the grade.

OpenSTA's report_check_types held the clock pins to the data limit in the runs of
runs/04's final layout, not to the clock-path limit. The project measures the clock
transitions itself, with scripts/clock_report.tcl and scripts/transition_report.tcl
(``make reports``).
