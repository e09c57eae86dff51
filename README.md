# mmse_solver

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 complex
channel for the 352 tones of a 60 GHz 802.11ay frame and serves them to the combiner
two tones per cycle. The channel estimator writes H over a 128-bit valid/ready port,
three lanes solve one tone each with a complex MAC and a shared reciprocal square
root, and the weights fill the shadow half of a double-buffered store of 16 SRAMs that
swaps at the symbol strobe. It is one flat block on ASAP7, 850 MHz core clock and
425 MHz AXI4-Lite clock, closed at SS (0.63 V, 100 C) with 5% OCV and a 6% aging
derate.

![Routed layout of runs/11: standard cells coloured by unit, SRAMs outlined, the clock trunk in black](runs/11_layout.png)

The picture is the detailed-routed layout of runs/11, before the W staging register, drawn by `make
layout-picture` from its final database.

The block is **not signed off**. The RTL with one clock-gate level (below) was taken
from a clean checkout through synthesis, the geometric clock trunk, global and
detailed routing to GDS (runs/11, commit 682df98), and sign-off judged that routed
layout before the ECO stage: SIGNOFF FAIL on setup at SS (-28.4 ps), hold at FF
(-2.4 ps on one endpoint), data transition, and one routing and one DRC marker. The
ECO stage then ran on that layout (runs/12); after its route the stage's own reports
still read -18.9 ps of setup at SS, on lane 1's weight output registers, and one
routing marker. The lanes now stage each weight for a cycle before those registers
(commit a9e4411). A whole run of that RTL (runs/14) reached global route with setup
met (+2.8 ps) and 99.6% of the trunk on M6 and M7, but its detailed route did not
converge in 3 hours and was stopped. The placement change that it led to (each
lane's schedule ROM padded, commit faa0728) has been judged at placement, and a
route of it was only begun (runs/14). No layout of the present RTL has been
routed to the end, so runs/signoff.csv has no row yet.
Every miss stands in signoff/pending with its figure.

The frozen RTL's whole run (runs/03, commit 1eb4525) and its ECO (runs/04) came
before; rows of the table below that name them have not been measured again on the
new RTL.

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

A second change followed the ECO of runs/12, whose worst setup paths ran from lane
1's writeback shifter and rounding to its weight output registers, 60 to 90 µm away
beside the weight store's write mux. Each lane now registers the weight in a staging
register and loads the output register from it a cycle later, so w_req comes in
cycle 149 instead of 148 and the workload's solve time is 19,348 cycles instead of
19,347 (commit a9e4411; 84,791 cells after synthesis in runs/14).

## Targets and results

Figures name the run that made them; runs/ holds the records and the run table.
runs/03 was made at commit 1eb4525, the ECO of runs/04 with the scripts of 146130c on
that layout, runs/06 with the view and report scripts of 9210a4a on runs/04's views,
runs/07 with the RTL of abbcb8d and the floorplan and tree scripts of ed562a3, and
runs/11 at commit 682df98, the ECO repair of runs/12 at dfdd07e on runs/11's layout,
runs/13 with the route stage of 500640d, and runs/14 at a9e4411 through global route
(its detailed route stopped).
Figures through an SRAM rest on its typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS with OCV and aging | 0 ps | -28.4 ps, 49 of 24,575 endpoints (sign-off, extracted, routed layout before the ECO); TT and FF met. After the ECO's repair and route, -18.9 ps on 32 endpoints in the stage's own extracted report, not signed off. With the W staging register, +2.8 ps at global route (not routed) | runs/11, runs/12, runs/14 |
| hold at SS, TT, FF | 0 ps | +23.7 ps, +11.9 ps, -2.4 ps on 1 endpoint (sign-off, routed layout before the ECO; the frozen RTL read -95.4, -48.6, -43.8 ps routed); +24.3, +15.2, +3.9 ps after the ECO in the stage's own extracted reports | runs/11, runs/03, runs/12 |
| aged timing, one late cell derate of 1.113 set last | no violation | -28.4 ps (TNS -406.7 ps) on the routed layout before the ECO | runs/11 (`make aged-final`) |
| solve time, last beat to last weight | 20,400 cycles | 19,348 (workload), 20,117 with a full strobe wait | `+test=workload`, `+test=strobe_withheld` |
| combiner read latency | 5 cycles | 4 | testbench, every run |
| accuracy of W against double precision | not given | −57.9 dB at the 99th percentile, σ² from 2⁻⁸ to 1 | `python3 model/accuracy.py` |
| instances | about 85,000 at three lanes (ceiling 100,000) | 84,791 after synthesis with the W staging register; 84,721 before it, 85,133 frozen | runs/14, runs/07, runs/03 |
| utilization, cells, taps and macros | 52% | 52.1% at the floorplan, 54% routed | runs/02, runs/11 |
| outline | 88,209 µm² | 297 x 297 µm die, fixed | runs/02 |
| SLVT share | 28% | 13.9% of 98,299 cells on the routed layout; 4.7% of 98,359 after the ECO's Vt recovery (session count) | runs/11 (`make vt-share`), runs/12 |
| data transition | 150 ps | 98 pins over at SS, 23 at TT, 22 at FF, worst 201.9 ps (routed layout before the ECO); after the ECO 3 pins at SS and none at TT and FF in the stage's own extracted reports | runs/11, runs/12 |
| insertion delay, skew at SS | 350 ps, 80 ps | 427.3 ps, 142.9 ps on the routed layout of the new RTL (319.5 and 105.2 ps at TT, 273.7 and 90.2 ps at FF); 576.8 ps, 115.6 ps on the frozen RTL; 427.5 and 106.7 ps at the tree stage of runs/14 (placement parasitics) | runs/11, runs/03, runs/14 (`make clock-report`) |
| clock transition | 70 ps (60 ps at register pins at TT) | 55.2 ps at SS, 55.4 ps at FF, 52.0 ps at a register pin at TT on the routed layout (165.4 ps at SS on the frozen RTL) | runs/11, runs/03 |
| clock nets on M6 and M7 | 90% of length | 85.2% of 12,669.8 µm on 368 nets routed (91.4% at global route), 83.6% after the ECO; 98.5% at global route with the trunk cells locked (runs/13), 99.6% of 13,094.6 µm at global route of runs/14, neither detail-routed to the end; 39.9% on the frozen RTL | runs/11, runs/12, runs/13, runs/14, runs/03 (`make trunk-share`) |
| idle to full-load power, TT and SS | 15% | 10.3% at TT, 18.0% at SS on the routed layout of the new RTL; 10.0% and 14.8% on the ECO's routed layout with Vt recovery (not signed off); 7.1% at TT on the frozen RTL | runs/11, runs/12, runs/03 (`make idle-power`) |
| static IR drop | 2% per rail | 0.42% (2.9 mV) with ideal supplies at the M9 pins | runs/11 |
| scan shift through every chain | 16 chains | pass on the routed netlist, 10,531 flops | runs/11 (`make scan-shift`) |
| control outputs known after reset | four-state | pass on the RTL and the routed netlist | runs/11 (`make reset-xcheck`) |
| no gated flop with its reset outside the gate | none | pass on the synthesized and routed netlists of the new RTL | runs/11 (`make gate-reset`) |
| DRC, LVS, antennas | clean | 1 marker (V1.S.2), LVS traced clean, router's antenna check 0 (routed layout before the ECO) | runs/11 |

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
signoff`, the hand-off views with their read-back (runs/06) and the reports. On the
new RTL's routed layout (runs/11) sign-off passed for size, function, coverage,
mutants, gate-level simulation, equivalence and the RTL match, LVS, crossings,
parasitics, corners, placement, power, constraints, the grid, macros and static IR
drop. Its clocks check failed only on a stale pending row, which is now removed.

Open:

- the clock tree's insertion and skew: three trees, each recorded in runs/, missed
  350 and 80 ps; the geometric trunk, now the flow's only tree, reads 427.3 ps and
  142.9 ps at SS on the routed layout of the new RTL, with its clock transition and
  register pins within their limits (runs/11);
- the trunk share: 85.2% on runs/11's routed layout. The repair at global route had
  moved trunk cells and rerouted their nets on M4 and M5; with those cells locked the
  global route reads 98.5% (runs/13) and 99.6% in runs/14, but no layout of that
  route stage has been detail-routed to the end;
- the ECO on runs/11's layout (runs/12): its repair met setup (+8.8 ps at SS), hold
  and data transition at every corner in its own sessions, and its Vt recovery cut
  SS leakage from 1.570 to 0.861 mW. Its route cost 27.7 ps of setup (-18.9 ps on
  32 endpoints at SS in the stage's extracted report, lane 1's write-data registers
  far from their logic), left 3 pins over the transition limit at SS, and ended,
  after a second pass, with the M3 spacing at weight_store/macro[9] that runs/11 had
  left. There was no time left for the final views and sign-off, so the signed-off
  figures are still those of runs/11 before the ECO. The lanes' W staging register
  (commit a9e4411) removes those write-data paths from the critical set (+2.8 ps at
  global route in runs/14);
- the detailed route: runs/14's route of the present RTL did not converge (191
  violations after round 16, 920 after round 17, about 13 minutes a round on one or
  two threads) and was stopped after 3 hours. Its last markers sat on lane 1's
  schedule ROM, packed by the placer into about 5 x 8 µm, and on one select fan-out.
  With the ROMs padded (commit faa0728) the densest 5 µm bin falls from 868 to 741
  signal pins and the ROMs' bins to 649 or less; a route of that placement was only
  begun (runs/14). Wider lane fences were tried too and taken back, since they moved
  the clock sinks' middle away from the clock ports' channel;
- runs/signoff.csv has no recorded run;
- idle power at SS: 18.0% on runs/11's routed layout, 14.8% on the ECO's routed
  layout with its Vt recovery (runs/12), which has not yet reached sign-off;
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
also writes the sign-off figures to runs/signoff.csv. On 8 threads, synthesis to the routed
layout took about three hours in runs/11 (two and a half in the detailed route), the
ECO's repair about one hour and its route over one and a half in runs/12, and
sign-off about one hour on 14 threads. runs/14's detailed route ran 3 hours on 12
threads without converging, most of it in rounds that used one or two threads. Each stage saves a database, and `make cts`,
`make route`, `make eco`, `make final` and `make gds` restart from the stage before.
`make eco ECO_REPAIR_ONLY=1` stops the ECO before its routing, `ECO_ROUTE_ONLY=1`
routes from its repaired database, `ECO_POWER=0` leaves out its Vt recovery, and
`make hold-buffers` counts the hold buffers of a database by class, and `make
pin-density` lists the densest 5 µm bins of signal pins of the placed database.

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
