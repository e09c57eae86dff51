# mmse_solver

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 complex
channel for the 352 tones of a 60 GHz 802.11ay frame and serves them to the combiner
two tones per cycle. The channel estimator writes H over a 128-bit valid/ready port,
three lanes solve one tone each with a complex MAC and a shared reciprocal square
root, and the weights fill the shadow half of a double-buffered store of 16 SRAMs that
swaps at the symbol strobe. It is one flat block on ASAP7, 850 MHz core clock and
425 MHz AXI4-Lite clock, closed at SS (0.63 V, 100 C) with 5% OCV and a 6% aging
derate.

![Final layout, M3 and M4](doc/layout.png)

The block is **not signed off**. It has been taken to GDS and through a whole sign-off
run in both modes at SS, TT and FF (runs/03_first_full_pass.rst), and an ECO on the
routed layout took hold from -95.4 to -13.9 ps at SS and data transition from 126
pins to 4 (runs/04_eco.rst). Five setup endpoints, hold at SS and FF, and the clock
tree's insertion, skew and transition are still missed. Every miss stands in
signoff/pending with its figure.

## RTL freeze

The RTL is frozen at commit c2162b8 with LANES = 3: 85,133 cells after synthesis
(105,135 placed with taps, the clock tree and repair), a 297 x 297 µm die, and 52.1%
utilization of cells, taps and macros at the floorplan. The routed runs call for no
RTL change: the last setup misses are a few complex-MAC endpoints within 21 ps,
behind a register whose fan-out the layout can split. After the freeze, an RTL change needs a reason from a report, a
review row or a failing test.

## Targets and results

Figures name the run that made them; runs/ holds the records and the run table.
Figures through an SRAM rest on its typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS with OCV and aging | 0 ps | -21.0 ps, 5 endpoints (sign-off, extracted; -16.1 ps before the ECO) | runs/04, runs/03 |
| hold at SS, TT, FF | 0 ps | -13.9 ps, met, -2.7 ps (sign-off; -95.4, -48.6, -43.8 ps before the ECO) | runs/04, runs/03 |
| aged timing, one late cell derate of 1.113 set last | no violation | -21.0 ps on the final layout, +2.1 ps placed | runs/04 (`make aged-final`), runs/02 |
| solve time, last beat to last weight | 20,400 cycles | 19,347 (workload), 20,115 with a full strobe wait | `+test=workload`, `+test=strobe_withheld` |
| combiner read latency | 5 cycles | 4 | testbench, every run |
| accuracy of W against double precision | not given | −57.9 dB at the 99th percentile, σ² from 2⁻⁸ to 1 | `python3 model/accuracy.py` |
| instances | about 50,000 | 85,133 after synthesis at LANES = 3 (109,549 at 4) | runs/03, runs/01 |
| utilization, cells, taps and macros | 52% | 52.1% at the floorplan, 54.8% final | runs/02, runs/03 |
| outline | near square | 297 x 297 µm die | runs/02 |
| SLVT share | 28% | 14.9% of final cells | runs/03 (`make vt-share`) |
| data transition | 150 ps | 4 pins over at SS, worst 197 ps (126 before the ECO) | runs/04, runs/03 |
| insertion delay, skew | 350 ps, 80 ps | 576.8 ps, 115.6 ps at SS | runs/03 (`make clock-report`) |
| clock transition | 70 ps | 165.4 ps at SS, 59 tree pins over | runs/03 |
| clock nets on M6 and M7 | 90% of length | 39.9% of 27,819 µm | runs/03 (`make trunk-share`) |
| idle to full-load power | 15% | 7.1% (2.33 of 33.07 mW, standard cells at TT) | runs/03 (`make idle-power`) |
| static IR drop | 2% per rail | 0.47% with ideal supplies at the M9 pins | runs/03 |
| scan shift through every chain | 16 chains | pass on the final netlist, 10,446 flops | runs/03 (`make scan-shift`) |
| control outputs known after reset | four-state | pass on the RTL and the final netlist | runs/03 (`make reset-xcheck`) |
| DRC, LVS, antennas | clean | 0, traced clean, no antenna rules in the kit | runs/03 |

## What is closed and what is open

Closed: the specification and reference model, the full RTL at three lanes (frozen),
the testbench (twelve runs, all passing, with mutants and coverage in CI), the
constraints by mode with the long-life grade, and a flow that builds the GDS from a
clean checkout with `make signoff`. Sign-off passes on size, function, coverage,
gate-level simulation, equivalence and the RTL match, crossings, placement, macros,
grid, routing, IR drop, power, DRC, LVS, corners, parasitics and the constraints.

Open:

- five setup endpoints in lane 2's complex MAC, hold at SS (scan inputs) and FF
  (scan hops), and four leaf-buffer inputs over 150 ps after the ECO stage
  (flow/eco.tcl, runs/04_eco.rst); the stage times three corners in one session,
  which picks other port reference registers than sign-off does;
- the clock tree misses insertion, skew and transition; a tree built by our own
  grouping (flow/cts_tree.tcl) roughly halves the skew and transition at the tree
  stage but is not routed yet (runs/05_tree_study.rst);
- clock nets that drive registers as well as buffers route below M6;
- runs/signoff.csv has no recorded run yet, and the ECO's layout was judged by partial
  sign-off runs only (no DRC or routing check on it);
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
| tb/ | top-level testbench and the simulation models of the SRAM and clock gate |
| tests/ | unit tests of the lane and rsqrt unit, test vectors and the checks' bad inputs in tests/cases/ |
| constraints/, grade/ | SDC by mode, the long-life grade |
| flow/ | synthesis settings and the Tcl stages of the flow, synthesis to GDS |
| scripts/ | floorplan check, aged timing, the project's own checks, the test command |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | run table and records |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off and is required.
Only `SIGNOFF PASS` from `signoff run signoff/mmse_solver.toml` counts as signed off.

## Building and signing off

```
make signoff
```

builds from synthesis to GDS in build/flow, runs `signoff run
signoff/mmse_solver.toml` on the final views, then the project's own checks of what
the command does not measure (`make own-checks`: scan shift, four-state reset, clock
report at SS and FF in both modes, trunk-layer share, SLVT share, idle power ratio,
aged timing) and their failing inputs (`make own-faults`). It takes about three hours
on 8 threads. Each stage saves a database, and `make cts`, `make route`, `make eco`,
`make final` and `make gds` restart from the stage before.

## Test command

```
make check
```

It runs the model's schedule and accuracy checks, regenerates the test vectors and
compares them, the lane and rsqrt unit tests, the four-state reset run on the RTL,
`signoff run --only lock,design,bench,coverage,mutants`, the flow from synthesis
through detailed placement with placed and aged timing, the floorplan check and its
failing inputs, `signoff run --early` on the placed database, and scan shift and SLVT
share on the placed netlist. It ends with a line `checks: N passed, M failed` and
takes about 30 minutes on 15 cores. Results go to build/, which starts empty.
