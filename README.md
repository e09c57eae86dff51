# mmse_solver

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 complex
channel for the 352 tones of a 60 GHz 802.11ay frame and serves them to the combiner
two tones per cycle. The channel estimator writes H over a 128-bit valid/ready port,
three lanes solve one tone each with a complex MAC and a shared reciprocal square
root, and the weights fill the shadow half of a double-buffered store of 16 SRAMs that
swaps at the symbol strobe. It is one flat block on ASAP7, 850 MHz core clock and
425 MHz AXI4-Lite clock, closed at SS (0.63 V, 100 C) with 5% OCV and a 6% aging
derate.

![Final layout of runs/04: standard cells coloured by unit, SRAMs outlined, the routed clock trunk in black](doc/layout.png)

The picture is the ECO's final layout of the frozen RTL (runs/04), drawn by `make
layout-picture` from the final database.

The block is **not signed off**. The frozen RTL was taken to GDS and through a whole
sign-off run in both modes at SS, TT and FF (runs/03, commit 1eb4525), and an ECO on
that routed layout took hold from -95.4 to -13.9 ps at SS (runs/04). Setup on five
endpoints, hold at SS and FF, data transition on four pins, and the clock tree's
insertion, skew, transition and trunk layers are still missed. Every miss stands in
signoff/pending with its figure.

Since then the RTL has changed for the clock structure (below), and the new RTL has
been taken through placement and a trial clock tree only (runs/07). No routed run or
sign-off run of it has been made, so the figures in the table are still those of the
frozen RTL unless the row says otherwise.

## RTL freeze and the change after it

The RTL was frozen at commit c2162b8 with LANES = 3: 85,133 cells after synthesis
(105,135 placed with taps, the clock tree and repair), a 297 x 297 µm die, and 52.1%
utilization of cells, taps and macros at the floorplan. The outline stays fixed at
that die.

The clock report of runs/03 called for one RTL change after freeze. The six unit
clock gates are gone, and each unit's activity term, with its domain's reset, is now
the outermost enable of every register of the unit, so that at most one clock gate
lies between the trunk and any register (review rows C1 and C4). The read pipeline
and the weight write register keep a registered copy of their term for each bank,
and each lane holds its operand-A select in three copies to split the fan-out of the
path that missed setup in runs/04. The new RTL synthesizes to 84,721 cells with 229
clock gates. A lockstep simulation of the frozen RTL beside the new one, both from a
zero start state, showed equal outputs in every cycle of the twelve testbench runs.

## Targets and results

Figures name the run that made them; runs/ holds the records and the run table.
runs/03 was made at commit 1eb4525, the ECO of runs/04 with the scripts of 146130c on
that layout, runs/06 with the view and report scripts of 9210a4a on runs/04's views,
and runs/07 with the RTL of abbcb8d and the floorplan and tree scripts of ed562a3.
Figures through an SRAM rest on its typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS with OCV and aging | 0 ps | -21.0 ps, 5 endpoints (sign-off, extracted; -16.1 ps before the ECO) | runs/04, runs/03 |
| hold at SS, TT, FF | 0 ps | -13.9 ps, met, -2.7 ps (sign-off; -95.4, -48.6, -43.8 ps before the ECO) | runs/04, runs/03 |
| aged timing, one late cell derate of 1.113 set last | no violation | -21.0 ps on the final layout; +6.1 ps placed with the new RTL | runs/04 (`make aged-final`), runs/07 |
| solve time, last beat to last weight | 20,400 cycles | 19,347 (workload), 20,115 with a full strobe wait | `+test=workload`, `+test=strobe_withheld` |
| combiner read latency | 5 cycles | 4 | testbench, every run |
| accuracy of W against double precision | not given | −57.9 dB at the 99th percentile, σ² from 2⁻⁸ to 1 | `python3 model/accuracy.py` |
| instances | about 85,000 at three lanes (ceiling 100,000) | 84,721 after synthesis of the new RTL (85,133 frozen) | runs/07, runs/03 |
| utilization, cells, taps and macros | 52% | 52.1% at the floorplan, 54.8% final | runs/02, runs/03 |
| outline | 88,209 µm² | 297 x 297 µm die, fixed | runs/02 |
| SLVT share | 28% | 14.9% of final cells | runs/03 (`make vt-share`) |
| data transition | 150 ps | 4 pins over at SS, worst 197 ps (126 before the ECO) | runs/04, runs/03 |
| insertion delay, skew at SS | 350 ps, 80 ps | 576.8 ps, 115.6 ps final; 464.2 ps, 145.5 ps at the tree stage of the new RTL | runs/03, runs/07 |
| clock transition | 70 ps (60 ps at register pins at TT) | 165.4 ps at SS, 149.2 ps at a register pin at TT | runs/03, runs/04 |
| clock nets on M6 and M7 | 90% of length | 39.9% of 27,819 µm | runs/03 (`make trunk-share`) |
| idle to full-load power, TT and SS | 15% | 7.1% at TT on the frozen RTL's final layout; 11.0% at TT and 18.5% at SS at the tree stage of the new RTL (placement estimates) | runs/03, runs/07 (`make idle-power`) |
| static IR drop | 2% per rail | 0.47% with ideal supplies at the M9 pins | runs/03 |
| scan shift through every chain | 16 chains | pass on the final netlist, 10,446 flops | runs/03 (`make scan-shift`) |
| control outputs known after reset | four-state | pass on the RTL and the final netlist | runs/03 (`make reset-xcheck`) |
| no gated flop with its reset outside the gate | none | pass on the frozen and new synthesized netlists and the ECO's final netlist | `make gate-reset` |
| DRC, LVS, antennas | clean | 0, traced clean, no antenna rules in the kit (runs/03; not run on the ECO's layout) | runs/03 |

## Aging

The requirements ask for a 6% late derate on every cell at SS for the long-life
grade. Sign-off's limits have no key for an aging derate (its derate_percent is
on-chip variation), so aging is held by the grade itself: grade/long_life.tcl sets
one late cell derate of 1.05 x 1.06 at SS on top of the constraints, sign-off reads
it with the SDC at SS, and `make aged-final` (scripts/aged_timing.tcl) times setup on
the final layout with that product set last.

## What is closed and what is open

Closed: the specification and reference model, the RTL at three lanes with one clock
gate level, the testbench (twelve runs, all passing, with mutants and coverage in
CI, and the RTL-only checks of the activity terms), the constraints by mode with the
long-life grade, a flow that builds the GDS from a clean checkout with `make
signoff`, the hand-off views with their read-back (runs/06) and the reports. Sign-off
passed on the frozen RTL's layout for size, function, coverage, gate-level
simulation, equivalence and the RTL match, crossings, placement, macros, grid,
routing, IR drop, power, DRC, LVS, corners, parasitics and the constraints.

Open:

- the clock tree: a geometric trunk from ports on the north edge, fenced lanes and
  one gate level reached 464.2 ps of insertion and 145.5 ps of skew at SS at the tree
  stage of the new RTL, against 350 and 80 (runs/07); it is not routed, and the
  stock-based tree stays the flow's tree;
- setup, hold and transition after routing, which the ECO stage now repairs one
  corner to a session (runs/04 and the repair-only trial in runs/07); the scan chains
  are not yet reordered after the tree, and scan hops take most hold buffers;
- runs/signoff.csv has no recorded run, and no layout of the new RTL has been
  routed or judged by sign-off;
- sign-off's mutants leave six survivors on the new RTL (doc/design_review.rst); two
  of them, activity terms held on, are caught by `make gate-enables`;
- review row L1 (a newer solve waiting for an older one still writing) cannot be
  reached from the ports with the project's lanes, so no run covers it
  (doc/design_review.rst).

The block is one level, so there is no flat timing across a hierarchy to check.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog of the block, one module per file |
| model/ | bit-accurate model, schedule and its checker, accuracy, vector generator |
| tb/ | top-level testbench, the ports and instance that every bench includes, and the simulation models of the SRAM and clock gate |
| tests/ | unit tests of the lane and rsqrt unit, test vectors and the checks' bad inputs in tests/cases/ |
| constraints/, grade/ | SDC by mode, the long-life grade |
| flow/ | synthesis settings and the Tcl stages of the flow, synthesis to GDS and the hand-off views |
| scripts/ | floorplan check, aged timing, the project's own checks, the views' read-back, the reports, the test command |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | run table and records |

## Tools

The flow needs OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts (`FLOW_HOME`) with
the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the `signoff` command, which is the project's sign-off and is required.
Only `SIGNOFF PASS` from `signoff run signoff/mmse_solver.toml` counts as signed off.

## Building and signing off

```
make signoff
```

builds from synthesis to GDS in build/flow, runs `signoff run
signoff/mmse_solver.toml` on the final views, then the project's own checks of what
the command does not measure (`make own-checks`: scan shift, four-state reset, gates
that open on reset in the synthesized and final netlists, clock report at SS, TT and
FF in both modes, trunk-layer share, SLVT share, idle power ratio at TT and SS, aged
timing) and their failing inputs (`make own-faults`). It then writes the hand-off
views (`make views`: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF and
SDC resolved by mode and corner) into build/views and reads each back (`make
views-check`, with its failing inputs in `make views-faults`). doc/integration.rst
says what each view holds and how to read it. `make reports` writes the aged timing,
the transitions at every corner and mode, the trunk-layer share and the idle power
ratio of the final layout into build/reports. `make signoff SIGNOFF_FLAGS=--record`
also writes the sign-off figures to runs/signoff.csv. The whole takes about three and a half
hours on 8 threads. Each stage saves a database, and `make cts`, `make route`, `make
eco`, `make final` and `make gds` restart from the stage before. `make eco
ECO_REPAIR_ONLY=1` stops the ECO before its routing, and `make hold-buffers` counts
the hold buffers of a database by class.

## Test command

```
make check
```

It runs the model's schedule and accuracy checks, regenerates the test vectors and
compares them, the lane and rsqrt unit tests, the four-state reset run on the RTL,
every testbench run with the RTL-only checks of the units' activity terms and the RTL
copies with a term held high that they must fail (`make gate-enables
gate-enables-faults`), an RTL copy whose idle sequencer misses a reset, which
reset_core and reset_both must fail (`make reset-idle-faults`), `signoff run --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement with placed and aged timing, the floorplan check and its failing inputs,
`signoff run --early` on the placed database, and scan shift and SLVT share on the
placed netlist. It ends with a line `checks: N passed, M failed` and takes about 30
minutes on 15 cores. Results go to build/, which starts empty.
