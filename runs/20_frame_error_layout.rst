New layout for the skid-ring fix, and a closing ECO stage
=========================================================

Release 1.0's RTL dropped every beat in the channel port's skid ring on a frame
error, so an error beat taken in the cycle after a good frame's last beat, or while
that beat waited behind a lane read of its parity, dropped that beat: the good frame
was solved with a wrong tone 351 or not at all, and the frame after it could be lost.
Commit e2c865d tags each ring entry with its frame's solve entry
(mmse_sequencer's beat_entry) and drops only the errored frame's entries
(mmse_channel_store's queue_drop). This run lays the new RTL out from synthesis with
the flow, and adds the closing ECO stage that its first sign-off called for.

Bench
-----

``+test=frame_flush`` now ends with test_frame_ends (commit f25d3c9): after a good
frame's last beat, while that beat waits behind a lane read of its parity, come in
turn a ch_first on beat 1 of the next frame, a ch_last on beat 1, a ch_first with
ch_last inside a frame, and a ch_first with ch_last after a stray beat; then a
ch_first with ch_last in the cycle right after the last beat. Good frames follow, six
in all, and their weights are read back and compared with the model. On release
1.0's RTL the run fails; on e2c865d it passes, also at LANES = 4 and 5 in scratch
copies of the bench. The run takes about 2 s (157,355 cycles). The sequencer's unit test, the
reset X check and ``make proofs`` passed on the new RTL, and sign-off's bench,
coverage and mutants checks passed on it in this run (below).

Synthesis to the tree
---------------------

``make signoff THREADS=4 BACKEND_THREADS=12`` on the flow of commit 3c3a022, from
the build folder of the earlier layout with the RTL's content changed, so every stage
ran again:

* synthesis: 85,191 instances with the 24 SRAM macros (release 1.0's RTL: 84,791);
* tree: 251 gates (19 of them copies) and 826 leaf buffers, 1,796 hold buffers;
  setup +11.2 ps and hold +2.3 ps at SS at the tree stage.

Global route
------------

The first route stopped in global routing. With 3 congestion iterations before each
drop of the trunk's spacing rule, 139 overflows stayed on M6 and M7 after 15 trunk
nets had lost the rule, and the incremental route of the repair that follows failed
with GRT-0116. On the same tree database, global routing alone with 10 iterations left
no overflow and dropped the rule from one net, and with 30 left no overflow and
dropped none (scratch runs beside the flow). The route stage now runs 30 iterations
(commit 3c3a022). With it: no overflow, no net dropped the rule, setup -36 ps before
the repair and -6.0 ps after it (191 slew violations, 379 buffers), and the trunk
nets hold 100% of 14,909.5 µm on M6 and M7 in the global route.

Detailed route
--------------

17 rounds in 2 h 03 min (12 threads), ending with no marker. Violations after each
round: 46,810, 11,864, 10,220, 1,467, 473, 260, 181, 158, 90, 87, 59, 52, 52, 9, 2,
2, 0.

Where the layout is crowded
---------------------------

At the tree stage the cell density in the 10 µm square at 180 to 190 x 200 to
210 µm read 89.7%. There, 355 of the lanes' w_data flops (in 170 to 190 x 195 to
210 µm) and the weight store's AO222 write muxes meet at the corners of the lane 1
and lane 2 fences and in the 4 µm channel below weight_store macro[9]. It routed
clean; it is a candidate for a floorplan change, which this run did not make.

ECO (stage 11)
--------------

* Vt session at SS: setup -22.9 to +1.6 ps with 105 swaps, hold +18.1 ps; 28 pins
  over the slew limit, 27 of them on lane[1].solver/net32284 (driven by a BUFx10
  SLVT, 77 loads) and one output buffer's input.
* Buffer session: 2 buffers, one of them a BUFx12f taking all 77 loads of
  net32284; no pin over the limit at SS on placement estimates.
* Hold sessions: TT +15.2 ps, no change; FF +2.7 ps before, 5 hold buffers, +6.1 ps
  after.
* The Vt recovery ran in the background from the Vt session. It was stopped by hand
  at 16,000 of the 32,437 cells of its first sweep, so that the run would end inside
  the working session; an empty list of swaps and a status of 0 were written for the
  stage to read, so its apply session applied none. The layout of this stage is
  therefore the one that ECO_POWER=0 gives, which is how the flow now runs this stage
  (the recovery moved to stage 12, below).
* ECO route: the first session passed rounds 0 and 1 (1,232 and 789 violations) and
  stopped in round 2 on DRT-1231 at the SE pin of
  channel_store/queue_data[2][124]; the second, with the 36 nets within 1 µm of that
  pin unrouted, ended with no violation after 9 rounds (1,326, 790, 775, ..., 6, 0)
  in 58 minutes.
* Slew session at SS: the ECO route's wires put 17 pins of the new BUFx12f's net
  over the limit at SS; the buffer went from LVT to SLVT and SS read no pin over.
  Setup +0.5 ps, hold +16.2 ps at SS.

First sign-off: FAIL on 10 pins at FF
-------------------------------------

``signoff run ... --record`` on that layout gave SIGNOFF FAIL, 27 checks passed,
failed electrical:

.. code-block:: text

   fail slew/func/FF: 10 pins over; worst lane[1].solver/_36289_/A 0.1543 ns (at most 0.15), lane[1].solver/_37983_/A1 0.1543 ns (at most 0.15)
   fail slew/shift/FF: (the same)

SS and TT passed (worst 149.9 ps and 147.7 ps). Read in a scratch FF session on
the stage's database and extraction, the BUFx12f's output slews 25.6 ps and its far
pins 154.3 ps; with the buffer put back to LVT the far pins read 155.8 ps. The
wire, not the driver, sets the far pins' transition: 77 loads over an 11 x 13 µm
patch of lane 1 on 15 fF of wire and 38 to 51 fF of pins, and FF's pins load it
most. The ECO repairs slew at SS only, so it could not see this. The project's own
lane of that run: the clock report failed at SS (insertion 356.7 ps, skew 67.3 ps;
TT and FF passed), the idle ratio at SS failed (18.4%, since no Vt recovery was
applied), and the views' read-back failed on one figure (ch_valid hold at SS, model
168.4 ps against the block's 170.1 ps, over the 1.0 ps tolerance); the trunk share
(90.7%), SLVT share (14.3%), aged timing (+0.5 ps) and every other own check passed.

Closing ECO stage (stage 12)
----------------------------

The flow now ends with flow/eco_close.tcl on the ECO's routed layout (commit
62fd3a3): the pins over the slew limit at FF, TT and SS, a session a corner; an SS
session that cuts each such net's loads into groups of at most 20, halving along the
longer side, with a copy of the driving buffer for each group but the one nearest
it (flow/split_loads.tcl); an ECO route of the changed nets; the Vt recovery, judged
on the ECO's layout in the background and applied after the route; and Vt-swap
sessions for slew and setup at SS, TT and FF. A trial of the split on this layout
(scratch folder) cut the 77 loads into 4 groups, kept 19 on the buffer, added 3
copies and changed 5 nets, with SS setup unchanged at +0.5 ps.

The stage ran in the same build folder (``make signoff THREADS=4
BACKEND_THREADS=12``, commit 62fd3a3), on the ECO's 11_eco.odb above, in 2 h 05 min:

.. code-block:: text

   pins_ff          3.3 min   10 pins over the slew limit at FF
   pins_tt          3.2 min   0 pins over at TT
   pins_ss          3.4 min   0 pins over at SS
   split            3.6 min   77 loads: 4 groups of at most 20, 3 copies of the
                              BUFx12f, 19 loads kept on it; 5 nets changed
   route_1         42.1 min   9 rounds: 508, 433, 429, 12, 5, 4, 4, 16, 0
   power          103.2 min   (in the background, 4 threads)
   apply            0.2 min   27,195 cells to their recovered Vt
   extract          1.1 min
   slew_ss          4.0 min   setup -0.1 ps (1 endpoint) before, 7 cells to a
                              faster Vt, +1.4 ps after; no slew pin over
   slew_tt          3.8 min   no slew pin over, no swap
   slew_ff          4.3 min   no slew pin over, no swap
   close_ss/tt/ff  11.4 min   corner reports

The route's session needed no restart. The Vt recovery (margin 10 ps) moved 5,742
cells from SLVT to LVT, 16,264 from LVT to RVT and 5,189 from SLVT to RVT, gave back
737 after reading the parasitics again, and took SLVT from 14.3% to 3.2% of 98,604
cells and the standard cells' SS leakage from 1.620 to 0.787 mW, with SS setup
+0.5 ps before and after and SS hold from +16.2 to +22.0 ps. It was the stage's
longest step: the route, apply and the rest waited 49 minutes for it.

The stage's corner reports on 12_close.odb, with its own extraction:

.. code-block:: text

   SS setup worst      1.4 ps, 0 endpoints below 0
   SS hold  worst     22.9 ps, 0 endpoints below 0
   SS slew  0 pins over
   TT setup worst    206.3 ps, 0 endpoints below 0
   TT hold  worst     16.2 ps, 0 endpoints below 0
   TT slew  0 pins over
   FF setup worst    293.6 ps, 0 endpoints below 0
   FF hold  worst      6.4 ps, 0 endpoints below 0
   FF slew  0 pins over

Sign-off of the closed layout
-----------------------------

The first sign-off of the closed layout read a stale GDS: the final views' DEF has no
recipe of its own, so make kept the GDS streamed from the earlier DEF, and LVS, DRC
and the views' GDS read-back (24 cells more in the GDS than in the database) failed
on it. That run was stopped; the GDS now names the final database too (commit
63313df), and ``make signoff THREADS=4 BACKEND_THREADS=12 SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=10`` streamed it again and ran the three lanes in 1 h 15 min:

.. code-block:: text

   SIGNOFF PASS mmse_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.001439 ns, lane[1].solver/cmac.product_init to lane[1].solver/accumulator_real[38]
   slack hold/func/SS 0.022904 ns, hold/func/TT 0.016201 ns, hold/func/FF 0.006392 ns
   electrical 13 of 13 items passed
   ir drop/VDD 0.44529 % (3.12 mV), drop/VSS 0.41857 %
   power total 149.2 mW on the run test=workload, mode func, corner TT

The own checks and the views:

.. code-block:: text

   SCAN SHIFT PASS 16 chains, 10648 flops, every chain shifted at its length
   RESET XCHECK PASS 11 control outputs known in all 256 core cycles after release
   GATE RESET CHECK PASS (synthesized and final netlists)
   CLOCK REPORT func SS FAIL: insertion 357.3 ps, skew 67.9 ps, transition 66.3 ps (48.5 ps at a register or macro); insertion delay 357.3 ps over 350
   CLOCK REPORT func TT PASS: insertion 270.6 ps, skew 50.9 ps, transition 65.0 ps (43.9 ps at a register or macro)
   CLOCK REPORT func FF PASS: insertion 234.7 ps, skew 45.7 ps, transition 67.9 ps (42.8 ps at a register or macro)
   (the shift mode reads the same)
   TRUNK SHARE PASS: M6 and M7 hold 90.8% of 13832.9 um on 363 trunk nets, limit 90.0%
   VT SHARE PASS: SLVT 3.2% of 98607 standard cells, limit 28.0%
   TT: idle 3.187 mW over full load 31.044 mW of standard-cell power, 10.3%
   SS: idle 3.758 mW over full load 25.866 mW of standard-cell power, 14.5%
   IDLE POWER PASS: limit 15.0% at TT and SS
   aged setup at SS: worst slack 1.4 ps, total negative slack 0.0 ps
   VIEWS CHECK PASS: parts read: gds lef liberty netlist parasitics

The failing inputs of the own checks and of the views' read-back failed as they must.
The ch_valid hold figure that the views' read-back missed on the unclosed layout is
within its tolerance here; why it moved by 1.7 ps there was not looked into.

The clock report's 18 sinks after 350 ps at SS hang on two leaves of
lane[1].solver/_38051_, an ICGx8DC in LVT with 96.2 µm of output wire to 6 leaves
and 39.1 ps of cell delay, whose leaf buffers are BUFx16f in LVT (34.7 and 37.4 ps),
below a trunk of SLVT buffers; 10 ps bins of sink arrival from 280 ps: 1, 220, 728,
4,008, 3,402, 1,767, 530, 18. A Vt swap of that gate and its leaves keeps every wire;
it was not tried in this run.

The hand-off views of the closed layout (``make views`` in the same run, written from
the final database whose md5 the views record), and their read-back:

.. code-block:: text

   clock tree path arcs, rising, earliest and latest (mmse_solver_<corner>.lib)
     core_clk  SS 219.8 332.5 ps   TT 176.4 255.5 ps   FF 153.8 224.2 ps
     axi_clk   SS 218.7 296.6 ps   TT 177.2 230.7 ps   FF 156.0 203.5 ps
   area 45983.371
   block timing at sampled ports (build/views/work/ports_<corner>.txt), SS / TT / FF
     ch_valid         setup 254.6 / 152.3 / 102.7 ps, hold 155.6 / 126.0 / 120.9 ps
     ch_data[0]       setup -74.2 / -90.7 / -93.6 ps, hold 182.5 / 150.0 / 145.9 ps
     s_axi_wdata[31]  setup -66.0 / -89.0 / -94.9 ps, hold 171.9 / 148.1 / 147.2 ps
     comb_data[0]     latest 626.0 / 434.8 / 349.5 ps, earliest 507.0 / 374.4 / 299.9 ps
     s_axi_rdata[0]   latest 529.1 / 376.3 / 306.4 ps, earliest 428.9 / 323.9 / 265.2 ps
   LEF PASS: 297.0 x 297.0 um, 1328 pins matched
   GDS PASS: top mmse_solver, 297.0 x 297.0 um, 1383915 cells and macros
   LIBERTY SS/TT/FF compared: 44 figures judged each; setup and hold +-0.0 ps,
     latest clock-to-output within 0.3 / 0.6 / 0.7 ps; earliest listed, 81.8 to
     246.2 ps before the model's arc at SS
   NETLIST mmse_solver: reads in Yosys, 98631 instances as in the database
   NETLIST mmse_solver_physical: reads in Yosys, 1383915 instances as in the database
   PARASITICS func SS: setup 1.4/1.4, hold 22.9/22.9 (block/views); func FF hold 6.4/6.4
   PARASITICS: 6 drivers without parasitics at every mode and corner
   VIEWS CHECK PASS: parts read: gds lef liberty netlist parasitics

The SPEF view differs from build/flow/results/6_final.spef in 4 bytes, all in its date
line (cmp). A separate sta session on the netlist and SPEF views at SS listed the 6
drivers without parasitics: s_axi_araddr[1:0], s_axi_awaddr[1:0] and two outputs in
rsqrt (report_parasitic_annotation -report_unannotated). The clock report's path
to its latest sink reaches the root buffer's input at 16.2 ps at SS, from the driving
cell that the constraints put on core_clk; the views' models have no driving cell.

The layout picture (runs/20_layout.png) is drawn by ``make layout-picture`` from
the run's final database.

What was run and what was not
-----------------------------

* Run: the stages above in one build folder, each with the scripts that it has at
  commit 63313df; the ECO stage with its Vt recovery stopped by hand (above); the
  sign-off, own checks, their failing inputs and the views with their read-back and
  failing inputs, on the closed layout.
* Not run: ``make signoff`` from an empty build folder at this commit; ``signoff run
  --release``; a sign-off with another ``--seed`` for the DRC windows.
* The stages' times add up to about 9 hours, more than one working session: the
  Vt recovery (103 min at 4 threads) and the two detailed routes are the longest
  steps.
