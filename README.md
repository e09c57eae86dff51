# mmse_solver

mmse_solver computes the MMSE combiner weights W = (HᴴH + σ²I)⁻¹Hᴴ of a 4x4 complex
channel for the 352 tones of a 60 GHz 802.11ay frame and serves them to the combiner
two tones per cycle. The channel estimator writes H over a 128-bit valid/ready port,
three lanes solve one tone each with a complex MAC and a shared reciprocal square
root, and the weights fill the shadow half of a double-buffered store of 16 SRAMs that
swaps at the symbol strobe. It is one flat block on ASAP7, 850 MHz core clock and
425 MHz AXI4-Lite clock, closed at SS (0.63 V, 100 C) with 5% OCV and a 6% aging
derate.

![Placed layout](doc/layout.png)

The block is **not signed off**. It has been taken through detailed placement; the
clock tree, routing, GDS and a whole sign-off run are the next work.

## Targets and results

Figures come from a clean checkout of commit 799e23a (`make check`, 4 flow threads),
from the runs named in
the last column, which are recorded in runs/. Figures through an SRAM rest on its
typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| core clock at SS with OCV and aging | 1,176 ps | +2.1 ps worst setup slack after placement, ideal clocks | runs/02_placement.rst |
| aged timing, one late cell derate of 1.113 set last | no violation | +2.1 ps, pass | runs/02_placement.rst (`make aged-timing`) |
| solve time, last beat to last weight | 20,400 cycles | 19,347 (workload), 20,115 with a full strobe wait | `+test=workload`, `+test=strobe_withheld` |
| combiner read latency | 5 cycles | 4 | testbench, every run |
| accuracy of W against double precision | not given | −57.9 dB at the 99th percentile, σ² from 2⁻⁸ to 1 | `python3 model/accuracy.py` |
| instances | about 50,000 | 85,153 at LANES = 3 (109,549 at 4) | runs/01_first_synthesis.rst |
| utilization, cells, taps and macros | 52% | 52.1% at the floorplan, 53.2% placed | runs/02_placement.rst |
| outline | near square | 297 x 297 µm die | runs/02_placement.rst |
| SLVT share | 28% | 15.5% of placed cells | runs/02_placement.rst |
| signal layers | M1 to M7 | held by the floorplan check | `make check-floorplan` |
| data transition | 150 ps | no violation after placement | runs/02_placement.rst |
| scan shift through every chain | 16 chains | 16 chains, 10,446 flops, pass on the placed netlist | `scripts/scan_shift` in `make check` |
| control outputs known after reset | four-state | pass on the RTL (Icarus) | `scripts/reset_xcheck rtl` in `make check` |
| clock transition | 70 ps | not measured, no clock tree yet | |
| skew, insertion delay | 80 ps, 350 ps | not measured, no clock tree yet | |
| clock nets on M6 and M7 | 90% of length | not measured, not routed yet | |
| idle to full-load power | 15% | not measured | |
| static IR drop | 2% per rail | not measured | |
| hold at FF | no violation | not measured | |

## What is closed and what is open

Closed: the specification and reference model, the full RTL at three lanes, the
testbench (eleven runs, all passing, with mutants and coverage in CI), the
constraints by mode with the long-life grade, and the flow through detailed
placement with the floorplan and scan targets held by a check.

Open:

- clock tree, hold repair, routing, GDS and a whole `signoff run` in both modes;
- the project's own clock, trunk-layer, power-ratio, scan-shift and four-state reports
  on the final layout (the scripts exist, `make own-checks`);
- the lane writeback path, which has 2.1 ps of margin after placement and should be
  pipelined before RTL freeze;
- review row L1 (a newer solve waiting for an older one still writing) cannot be
  reached from the ports with the project's lanes, so no run covers it
  (doc/design_review.rst);
- every miss of a whole sign-off run stands in signoff/pending with its figure;
- the outline is not frozen yet.

The block is one level, so there is no flat timing across a hierarchy to check.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog of the block, one module per file |
| model/ | bit-accurate model, schedule and its checker, accuracy, vector generator |
| tb/ | top-level testbench and the simulation models of the SRAM and clock gate |
| tests/ | unit tests of the lane and rsqrt unit, test vectors in tests/cases/ |
| constraints/, grade/ | SDC by mode, the long-life grade |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | floorplan check, aged timing, layout picture, the test command |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and records |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off and is required.
Only `SIGNOFF PASS` from `signoff run signoff/mmse_solver.toml` counts as signed off.

## Test command

```
make check
```

It runs the model's schedule and accuracy checks, regenerates the test vectors and
compares them, the lane and rsqrt unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement with placed and aged timing, the floorplan check and its failing inputs, and
`signoff run --early` on the placed database. It ends with a line `checks: N passed,
M failed` and takes about 30 minutes on 15 cores. Results go to build/, which starts
empty.
