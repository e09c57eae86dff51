# mmse_solver

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 complex
channel for the 352 tones of a 60 GHz 802.11ay frame and serves them to the combiner
two tones per cycle. The channel estimator writes H over a 128-bit valid/ready port,
three lanes solve one tone each with a complex MAC and a shared reciprocal square
root, and the weights fill the shadow half of a double-buffered store of 16 SRAMs that
swaps at the symbol strobe. It is one flat block on ASAP7, 850 MHz core clock and
425 MHz AXI4-Lite clock, closed at SS (0.63 V, 100 C) with 5% OCV and a 6% aging
derate.

**Release 1.0 is not signed off.** It is the layout that one `make signoff` made
from a clean checkout with an empty build folder at commit d89755e (runs/17).
`signoff run signoff/mmse_solver.toml` gives **SIGNOFF PASS** on it, with `--record`
(28 checks passed) and with `--release` (29 checks passed), and every one of the
project's own checks passes but one miss:

- clock report at SS: insertion delay 396.3 ps against 350 ps and skew 108.7 ps
  against 80 ps, in both modes (TT and FF meet). Three clock trees have missed it,
  each recorded in runs/, and it stands in signoff/pending.

The flow at this commit builds a clock tree with copied gates and leaves of at most
20 sinks, and closes the routed layout with a Vt-only ECO, adding buffers and routing
again only where the swaps leave misses (runs/18, runs/19). Its release run, one
`make signoff` from an empty build folder (runs/19, commit 1eb37f8, before the
buffers were added), ran to its end in 4 h 48 min, and its layout meets the clock
report at every corner: 343.9 ps of insertion and 56.8 ps of skew at SS. It is not
release 1.1: sign-off gives SIGNOFF FAIL (23 checks passed) on an M2 short and an M3
spacing that the route left (routing, LVS), one V1 corner spacing (DRC), 3 pins over
the transition limit at SS and one hold endpoint at -6.7 ps at FF, which need the
ECO's buffers and a second route; that route stopped on pins without access points
(DRT-1231) when it was tried. So `make signoff` here does not rebuild release 1.0;
its commit, d89755e, does.

![Final layout: standard cells coloured by unit, SRAMs outlined, the clock trunk in black](runs/16_layout.png)

The picture is drawn by `make layout-picture` from the final database of runs/16,
which the release run made again byte for byte.

On the release layout setup at SS reads +1.5 ps, hold +22.0 / +14.2 / +5.1 ps at SS /
TT / FF, no pin is over the transition limit, and DRC, LVS, routing, clocks, IR drop
(0.43%) and power pass (runs/signoff.csv). The RTL is the present one (the lanes' W
staging register, commit a9e4411), with each lane's schedule ROM padded in placement
(faa0728). Its stages were first made across runs/14 to runs/16, where two of the
ECO's steps were run by hand before the ECO stage made them itself; the release run
made every stage with the flow alone.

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
runs/13 with the route stage of 500640d, runs/14 at a9e4411 through global route
(its detailed route stopped), runs/15 with the placement of faa0728 and the route,
final-view and sign-off scripts of 53b07bc, which equal faa0728's, and runs/16 with
the ECO's route of acd0eb2 and its Vt swap for slew, now part of the ECO stage
(e8ddf07), on runs/15's repaired database. runs/17 is the release run, made with
the flow of d89755e from an empty build folder; its final database equals runs/16's
byte for byte, and every figure that it measured equals runs/16's, so rows name both.
Figures through an SRAM rest on its typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS with OCV and aging | 0 ps | +1.5 ps (sign-off, extracted final layout after the ECO); TT and FF met (+217.1, +300.7 ps in the ECO's reports); -6.4 ps on runs/15's routed layout before the ECO | runs/17, runs/16, runs/15 |
| hold at SS, TT, FF | 0 ps | +22.0 ps, +14.2 ps, +5.1 ps (final layout after the ECO; the frozen RTL read -95.4, -48.6, -43.8 ps routed) | runs/17, runs/16, runs/03 |
| aged timing, one late cell derate of 1.113 set last | no violation | +1.5 ps, TNS 0, on the final layout after the ECO | runs/17, runs/16 (`make aged-final`) |
| solve time, last beat to last weight | 20,400 cycles | 19,348 (workload), 20,117 with a full strobe wait | `+test=workload`, `+test=strobe_withheld` |
| combiner read latency | 5 cycles | 4 | testbench, every run |
| accuracy of W against double precision | not given | −57.9 dB at the 99th percentile, σ² from 2⁻⁸ to 1 | `python3 model/accuracy.py` |
| instances | about 85,000 at three lanes (ceiling 100,000) | 84,791 after synthesis with the W staging register, the 24 SRAM macros among them (sign-off counts the 84,767 others); 84,721 before it, 85,133 frozen | runs/14, runs/07, runs/03 |
| utilization, cells, taps and macros | 52% | 52.1% at the floorplan, 54% routed | runs/02, runs/15 |
| outline | 88,209 µm² | 297 x 297 µm die, fixed | runs/02 |
| SLVT share | 28% | 2.9% of 97,942 cells on the final layout after the ECO's Vt recovery; 15.8% of 97,916 on the routed layout before it | runs/17, runs/16, runs/15 (`make vt-share`) |
| data transition | 150 ps | no pin over at any corner (sign-off, final layout after the ECO; the ECO's route left 3 pins at SS, up to 154.1 ps, and its Vt swap took them under); 46 pins at SS on runs/15's routed layout before the ECO | runs/17, runs/16, runs/15 |
| insertion delay, skew at SS | 350 ps, 80 ps | 396.3 ps, 108.7 ps on the final layout (296.5 and 79.9 ps at TT, 254.1 and 68.8 ps at FF); 427.3 ps and 142.9 ps on runs/11's routed layout; 576.8 ps, 115.6 ps on the frozen RTL | runs/17, runs/16, runs/11, runs/03 (`make clock-report`) |
| clock transition | 70 ps (60 ps at register pins at TT) | 63.9 ps at SS, 64.5 ps at FF, 59.5 ps at a register pin at TT on the final layout (165.4 ps at SS on the frozen RTL) | runs/17, runs/16, runs/03 |
| clock nets on M6 and M7 | 90% of length | 90.1% of 12,328.6 µm on 367 nets on the final layout; 92.0% on runs/15's routed layout before the ECO; 85.2% on runs/11's, before the trunk cells were locked through the repair at global route (runs/13); 39.9% on the frozen RTL | runs/17, runs/16, runs/15, runs/11, runs/03 (`make trunk-share`) |
| idle to full-load power, TT and SS | 15% | 10.3% at TT (3.074 of 29.868 mW), 14.5% at SS (3.614 of 24.855 mW) on the final layout after the ECO's Vt recovery; 19.0% at SS on runs/15's routed layout before it; 7.1% at TT on the frozen RTL | runs/17, runs/16, runs/15, runs/03 (`make idle-power`) |
| static IR drop | 2% per rail | 0.43% (3.0 mV) with ideal supplies at the M9 pins (an estimate: SRAM power is an allowance) | runs/17, runs/16 |
| scan shift through every chain | 16 chains | pass on the final netlist, 10,645 flops | runs/17, runs/16 (`make scan-shift`) |
| control outputs known after reset | four-state | pass on the RTL and the final netlist | runs/17, runs/16 (`make reset-xcheck`) |
| no gated flop with its reset outside the gate | none | pass on the synthesized and final netlists | runs/17, runs/16 (`make gate-reset`) |
| DRC, LVS, antennas | clean | DRC clean on the 180 of the die's 900 windows that sign-off's deck drew, LVS traced clean, no routing marker, the kit has no antenna rules (sign-off, final layout after the ECO); 1 routing marker on runs/15's layout before it | runs/17, runs/16, runs/15 |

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
long-life grade, the flow from synthesis to GDS, the hand-off views with their
read-back and the reports. The release run (runs/17) made the final layout with one
`make signoff` from a clean checkout, and on it sign-off passes every check
(SIGNOFF PASS, also with `--release`) and the own checks pass but the clock report at
SS.

Open:

- the clock tree's insertion and skew at SS: three trees, each recorded in runs/,
  missed 350 and 80 ps; the geometric trunk reads 396.3 ps and 108.7 ps at SS on the
  release 1.0 layout, whose late sinks hang one or two fanout buffers below four
  gates (runs/18). The flow now copies such gates and bounds each leaf to 20 sinks,
  since leaf wires on M2 and M3 set the far sinks' transition (runs/19). Its release
  run's layout reads 343.9 ps and 56.8 ps at SS, but that layout is not signed off
  (below), so release 1.0's figures stand in signoff/pending. On it the idle power
  ratio at SS misses its 15% limit by a hair (15.03%; release 1.0: 14.5%);
- the release run of runs/19 fails sign-off: its detailed route (1 h 48 min, 31 rounds)
  left an M2 short beside weight_store/macro[9], sign-off's deck found one V1
  corner spacing, its Vt ECO left 3 pins over the transition limit at SS and one FF
  hold endpoint at -6.7 ps (a scan hop from a lockup latch), and its Vt recovery took
  78 minutes. The flow now adds buffers for those misses and routes their nets
  again; that is not yet run as a stage;
- the ECO route stops on pins without access points (DRT-1231) on nets that it did
  not touch: twice in runs/16, once in runs/17, three times in runs/18 and three
  times in runs/19's trial (a fourth passed round 0 and was stopped), each time on a
  D, SI or SE pin of a scan flop. Unrouting the pin's own net did not get past it in
  runs/19; unrouting every wire within 1 µm of the pin did, and the next session
  stopped on another pin. The cause is not known;
- run time: make signoff from an empty build folder ran to its end in one working
  session in runs/19, 4 h 48 min (the final views at 3 h 49 min; runs/17: about ten
  hours across several sessions), with the detailed route (1 h 48 min) and the Vt
  recovery (78 min) the longest steps. With the ECO's buffers and second route it
  will take longer;
- trunk share: the ECO route of runs/16 took the trunk nets' share on M6 and M7 from
  92.0% to 90.1%. The Vt ECO keeps every wire; the share of runs/19's layout is in
  runs/19;
- sign-off's mutants leave six survivors on the new RTL (doc/design_review.rst);
  four of them, activity terms or their copies held on or changed, are caught by
  `make gate-enables`, and two (a lane's accumulator enable held on, one bit of the
  rsqrt unit's hold path) by no run. `make proofs` proves with SBY, on the RTL with
  the stores and AXI registers cut free, the property on which each rests; that the
  mutant then changes no output is reasoned from the RTL, and sign-off still counts
  both as survivors;
- review row L1 (a newer solve waiting for an older one still writing) cannot be
  reached from the block's ports with the project's lanes. The sequencer's unit test
  reaches it at the sequencer's ports with lane models of longer latency
  (doc/design_review.rst).

The block is one level, so there is no flat timing across a hierarchy to check.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog of the block, one module per file |
| model/ | bit-accurate model, schedule and its checker, accuracy, vector generator |
| tb/ | top-level testbench, the ports and instance that every bench includes, and the simulation models of the SRAM and clock gate |
| tests/ | unit tests of the lane, rsqrt unit and sequencer, test vectors and the checks' bad inputs in tests/cases/ |
| formal/ | SBY proofs on the RTL, their property modules and their make targets |
| constraints/, grade/ | SDC by mode, the long-life grade |
| flow/ | synthesis settings and the Tcl stages of the flow, synthesis to GDS and the hand-off views |
| scripts/ | floorplan check, aged timing, the project's own checks, the views' read-back, the reports, the test command |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | run table and records |

## Tools

The flow needs OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts (`FLOW_HOME`) with
the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the `signoff` command, which is the project's sign-off and is required.
The proofs need SymbiYosys (`sby`) with Yices and Yosys's ABC.
Only `SIGNOFF PASS` from `signoff run signoff/mmse_solver.toml` counts as signed off.

## Building and signing off

```
make signoff
```

builds from synthesis to GDS in build/flow, then runs three lanes side by side:
`signoff run signoff/mmse_solver.toml` on the final views (8 threads,
`SIGNOFF_THREADS`); the project's own checks of what the command does not measure
(`make own-checks`: scan shift, four-state reset, gates that open on reset in the
synthesized and final netlists, clock report at SS, TT and FF in both modes,
trunk-layer share, SLVT share, idle power ratio at TT and SS, aged timing) and their
failing inputs (`make own-faults`); and the hand-off views (`make views`: GDS,
abstract, timing models at SS, TT and FF, netlists, SPEF and SDC resolved by mode and
corner) written into build/views and each read back (`make views-check`, with its
failing inputs in `make views-faults`). Each lane runs to its end and make fails if
any fails. doc/integration.rst says what each view holds and how to read it. `make
reports` writes the aged timing, the transitions at every corner and mode, the
trunk-layer share and the idle power ratio of the final layout into build/reports.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
runs/signoff.csv.

Each stage saves a database and is made again only when the content of a file that
it reads changes, not its date (checksums under build/stamps), so a build folder
kept from an earlier checkout of the same files resumes where it stopped. `make
cts`, `make route`, `make eco`, `make final` and `make gds` restart from the stage
before. The ECO stage (`make eco`, 11_eco.odb) first changes only the Vt of cells on
the routed layout, so every wire stays: slew and setup by swaps to a faster Vt, then
a Vt recovery for leakage (`ECO_POWER=0` leaves it out). Sessions at SS, TT and FF
then add buffers where slew or hold misses are left, and only then, or where the
route left markers, are those nets routed again. `ECO_MODE=route` selects the earlier
ECO instead, a repair with buffers and
resizing (`make eco-repair`, 11_repaired.odb) and a second detailed route (`make
eco`); that route can stop on pins without access points (DRT-1231), and
`ECO_ROUTE_PINS` and build/flow/11_route_pins.txt then name the pins whose nets the
next session unroutes first. `make hold-buffers` counts the hold buffers of a
database by class, and `make pin-density` lists the densest 5 µm bins of signal pins
of the placed database. Run times are in the run records (runs/).

## Test command

```
make check
```

It runs the model's schedule and accuracy checks, regenerates the test vectors and
compares them, the lane and rsqrt unit tests, the four-state reset run on the RTL,
every testbench run with the RTL-only checks of the units' activity terms and of the
weight store's copies of read_run, and the RTL copies with a term held high or a copy
changed that they must fail (`make gate-enables gate-enables-faults`), an RTL copy whose idle sequencer misses a reset, which
reset_core and reset_both must fail (`make reset-idle-faults`), `signoff run --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement with placed and aged timing, the floorplan check and its failing inputs,
`signoff run --early` on the placed database, and scan shift and SLVT share on the
placed netlist. It ends with a line `checks: N passed, M failed` and takes about 30
minutes on 15 cores. Results go to build/, which starts empty.

`make proofs` runs the SBY proofs of formal/ in about ten seconds, and `make
proofs-faults` runs each on an RTL copy patched from tests/cases/, where it must fail
with a counterexample (under a minute). `make check` runs both.
