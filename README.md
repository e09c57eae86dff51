# mmse_solver

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 complex
channel for the 352 tones of a 60 GHz 802.11ay frame and serves them to the combiner
two tones per cycle. The channel estimator writes H over a 128-bit valid/ready port,
three lanes solve one tone each with a complex MAC and a shared reciprocal square
root, and the weights fill the shadow half of a double-buffered store of 16 SRAMs that
swaps at the symbol strobe. It is one flat block on ASAP7, 850 MHz core clock and
425 MHz AXI4-Lite clock, closed at SS (0.63 V, 100 C) with 5% OCV and a 6% aging
derate.

**The present layout is not signed off.** It is the layout of runs/20: the RTL
with the skid-ring fix (commit e2c865d, below), laid out by `make signoff` in one
build folder in which every stage ran again from synthesis, each with the scripts
that it has at this commit (the stages' checksums under build/stamps matched them). `signoff run
signoff/mmse_solver.toml --record` gives **SIGNOFF PASS** on it (28 checks passed),
and every one of the project's own checks passes but one miss:

- clock report at SS: insertion delay 357.3 ps against 350 ps in both modes, with
  skew 67.9 ps (limit 80 ps) met; TT and FF meet. The 18 sinks after 350 ps hang
  on two leaves of one lane 1 clock gate whose gate and leaf buffers are LVT below
  an SLVT trunk (runs/20). It stands in signoff/pending.

The ECO stage of that run had its Vt recovery started beside the ECO route and
stopped by hand, with no swap applied, so its database is the one that the ECO stage
makes with `ECO_POWER=0`, as the flow now runs it; the closing stage then recovered
Vt on the routed layout. `make signoff` at this commit makes every stage the same
way, but has not been run here from an empty build folder; the stages' times in
runs/20 add up to about 9 hours (below).

**Release 1.0** (commit d89755e, runs/17) was made by one `make signoff` from an
empty build folder, and sign-off gives SIGNOFF PASS on it (28 checks with
`--record`, 29 with `--release`), with every own check passing but the clock report
at SS (396.3 ps of insertion and 108.7 ps of skew). Its RTL has the skid-ring fault
that commit e2c865d mends: a frame error next to a good frame's last beat loses that
beat (below). `make signoff` here does not rebuild release 1.0; its commit does.

![Final layout: standard cells coloured by unit, SRAMs outlined, the clock trunk in black](runs/20_layout.png)

The picture is drawn by `make layout-picture` from the final database of runs/20.

On it setup at SS reads +1.4 ps, hold +22.9 / +16.2 / +6.4 ps at SS / TT / FF, no
pin is over the transition limit at any corner, and DRC, LVS, routing, clocks, IR
drop (0.45%) and power pass (runs/signoff.csv, sign-off of runs/20).

The frozen RTL's whole run (runs/03, commit 1eb4525) and its ECO (runs/04) came
before; rows of the table below that name them have not been measured again on the
new RTL.

## RTL freeze and the changes after it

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

A third change came after release 1.0 (commit e2c865d). Each entry of the channel
port's skid ring now carries its frame's solve entry, and a frame error drops only
the entries of the errored frame. In release 1.0's RTL an error beat taken in the
cycle after a good frame's last beat, or while that beat waited behind a lane read,
dropped the beat, so the good frame was solved with a wrong tone 351 or not at all,
and the frame after it could be lost. `+test=frame_flush` covers both cases. The
solve times are unchanged.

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
runs/20 is the layout of the RTL with the skid-ring fix, every stage made with the
scripts of this commit (the ECO stage as with `ECO_POWER=0`, above).
Figures through an SRAM rest on its typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS with OCV and aging | 0 ps | +1.4 ps (sign-off, final layout after the closing stage); TT and FF met (+206.3, +293.6 ps); release 1.0: +1.5 ps | runs/20, runs/17 |
| hold at SS, TT, FF | 0 ps | +22.9 ps, +16.2 ps, +6.4 ps (sign-off, final layout); release 1.0: +22.0, +14.2, +5.1 ps; the frozen RTL read -95.4, -48.6, -43.8 ps routed | runs/20, runs/17, runs/03 |
| aged timing, one late cell derate of 1.113 set last | no violation | +1.4 ps, TNS 0, on the final layout; release 1.0: +1.5 ps | runs/20, runs/17 (`make aged-final`) |
| solve time, last beat to last weight | 20,400 cycles | 19,348 (workload), 20,117 with a full strobe wait | `+test=workload`, `+test=strobe_withheld` |
| combiner read latency | 5 cycles | 4 | testbench, every run |
| accuracy of W against double precision | not given | −57.9 dB at the 99th percentile, σ² from 2⁻⁸ to 1 | `python3 model/accuracy.py` |
| instances | about 85,000 at three lanes (ceiling 100,000) | 85,191 after synthesis with the skid-ring fix, the 24 SRAM macros among them (sign-off counts the 85,167 others); 84,791 with the W staging register, 84,721 before it, 85,133 frozen | runs/20, runs/14, runs/07, runs/03 |
| utilization, cells, taps and macros | 52% | 52.1% at the floorplan, 54% routed | runs/02, runs/15 |
| outline | 88,209 µm² | 297 x 297 µm die, fixed | runs/02 |
| SLVT share | 28% | 3.2% of 98,607 cells on the final layout after the closing stage's Vt recovery; 14.3% of 98,604 before it (runs/20's first sign-off); release 1.0: 2.9% | runs/20, runs/17 (`make vt-share`) |
| data transition | 150 ps | no pin over at any corner (sign-off, final layout after the closing stage); 10 pins at FF, up to 154.3 ps, on one BUFx12f's 77 loads before it; release 1.0: none over | runs/20, runs/17 |
| insertion delay, skew at SS | 350 ps, 80 ps | 357.3 ps, 67.9 ps on the final layout (270.6 and 50.9 ps at TT, 234.7 and 45.7 ps at FF); 343.9 and 56.8 ps on runs/19's layout, not signed off; 396.3 ps, 108.7 ps on release 1.0's; 576.8 ps, 115.6 ps on the frozen RTL | runs/20, runs/19, runs/17, runs/03 (`make clock-report`) |
| clock transition | 70 ps (60 ps at register pins at TT) | 66.3 ps at SS, 67.9 ps at FF, 43.9 ps at a register pin at TT on the final layout; release 1.0: 63.9, 64.5, 59.5 ps (165.4 ps at SS on the frozen RTL) | runs/20, runs/17, runs/03 |
| clock nets on M6 and M7 | 90% of length | 90.8% of 13,832.9 µm on 363 nets on the final layout; release 1.0: 90.1% of 12,328.6 µm on 367 nets; 39.9% on the frozen RTL | runs/20, runs/17, runs/03 (`make trunk-share`) |
| idle to full-load power, TT and SS | 15% | 10.3% at TT (3.187 of 31.044 mW), 14.5% at SS (3.758 of 25.866 mW) on the final layout after the closing stage's Vt recovery; 18.4% at SS before it; release 1.0: 10.3% and 14.5%; 7.1% at TT on the frozen RTL | runs/20, runs/17, runs/03 (`make idle-power`) |
| static IR drop | 2% per rail | 0.45% (3.1 mV) on VDD, 0.42% on VSS, with ideal supplies at the M9 pins (an estimate: SRAM power is an allowance); release 1.0: 0.43% | runs/20, runs/17 |
| scan shift through every chain | 16 chains | pass on the final netlist, 10,648 flops | runs/20 (`make scan-shift`) |
| control outputs known after reset | four-state | pass on the RTL and the final netlist | runs/20 (`make reset-xcheck`) |
| no gated flop with its reset outside the gate | none | pass on the synthesized and final netlists | runs/20 (`make gate-reset`) |
| DRC, LVS, antennas | clean | DRC clean on the 180 of the die's 900 windows that sign-off's deck drew, LVS traced clean, no routing marker, the kit has no antenna rules (sign-off, final layout) | runs/20, runs/17 |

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
read-back and the reports. The layout of runs/20, made by `make signoff` with every
stage run again on the RTL with the skid-ring fix, passes every sign-off check
(SIGNOFF PASS) and every own check but the clock report at SS; release 1.0
(runs/17) did the same on its RTL.

Open:

- the clock tree's insertion delay at SS: 357.3 ps against 350 on runs/20's
  layout, with skew met (67.9 ps). Its 18 sinks after 350 ps hang on two leaves of
  lane[1].solver/_38051_, an LVT clock gate with 96.2 µm of output wire to 6 leaves,
  whose leaf buffers are LVT too, below an SLVT trunk; a Vt swap of those cells on
  the routed layout has not been tried. runs/19's layout read 343.9 ps and 56.8 ps;
  release 1.0's, 396.3 ps and 108.7 ps, and three trees before missed too
  (signoff/pending);
- `make signoff` at this commit has not been run from an empty build folder. In
  runs/20 the stages took about 9 hours in all: synthesis to the tree 36 min, the
  route 2 h 20 min (its first try stopped in global routing before the 30 congestion
  iterations), the ECO 2 h 20 min with one DRT-1231 restart, the closing stage 2 h 05
  min, of which the Vt recovery took 103 min at 4 threads while the rest waited 49
  min for it, and sign-off with the own checks and views 1 h 15 min. That is more
  than one working session;
- the ECO route stops on pins without access points (DRT-1231) on nets that it did
  not touch: twice in runs/16, once in runs/17, three times in runs/18, three times
  in runs/19's trial and once in runs/20's ECO stage (the SE pin of a channel-store
  skid-ring flop), each time on a D, SI or SE pin of a scan flop. Unrouting every
  wire within 1 µm of the pin got past it in runs/20; runs/20's closing-stage route
  did not meet it. The cause is not known;
- the ECO's buffer session puts one buffer on all of a net's loads: on runs/20's
  layout a BUFx12f on 77 loads left 10 pins over the transition limit at FF, which
  the closing stage's load split then mended. The buffer session itself does not
  split loads;
- the cell density at 180 to 190 x 200 to 210 µm read 89.7% at the tree stage in
  runs/20, where the lanes' w_data flops and the weight store's write muxes meet
  below weight_store macro[9]. It routed clean; no floorplan change was tried;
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
cts`, `make route`, `make eco`, `make close`, `make final` and `make gds` restart
from the stage before. The ECO stage (`make eco`, 11_eco.odb) changes only the Vt of
cells on the routed layout, so every wire stays: slew and setup by swaps to a faster
Vt at SS. Sessions at SS, TT and FF then add buffers where slew or hold misses are
left, and only then, or where the route left markers, are those nets routed again;
that route can stop on pins without access points (DRT-1231), and `ECO_ROUTE_PINS`
and build/flow/11_route_pins.txt then name the pins whose nets the next session
unroutes first. The closing stage (`make close`, 12_close.odb) follows on the routed
layout: the pins over the slew limit at FF, TT and SS, each corner in a session of
its own; the nets of those pins get their loads split among drivers of their own
and are routed again; the Vt recovery for leakage, judged in the background from the
stage's start, goes on (`ECO_POWER=0` leaves it out); and sessions at SS, TT and FF
repair slew and setup by Vt swaps. `make hold-buffers` counts the hold buffers of a
database by class, and `make pin-density` lists the densest 5 µm bins of signal pins
of the placed database. Run times are in the run records (runs/).

The present layout needs none of the following, which stay in the tree outside the
default build and outside CI. `ECO_MODE=route` selects the earlier ECO, a repair
with buffers and resizing (`make eco-repair`, 11_repaired.odb, with
flow/eco_slow.tcl and flow/eco_recheck.tcl) and a second detailed route (`make
eco`); it made release 1.0's layout, and runs as it did then at commit d89755e. The
ECO stage's own Vt recovery (flow/eco.tcl without `ECO_POWER=0`) ran after the Vt
session in runs/19 (commit 1eb37f8), and beside the ECO route, with its swaps put on
the routed layout by flow/eco_apply_swaps.tcl, at commit eafc57a, where runs/20
started it and stopped it by hand; the flow now gives the ECO stage `ECO_POWER=0`
and recovers Vt in the closing stage, which uses flow/eco_apply_swaps.tcl too.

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
