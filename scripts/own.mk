# PROJECT CHECKS
# Each target judges one target of the specification that sign-off does not measure, on the final database unless
# OWN_DATABASE names another. Logs go to build/own/logs.
OWN_DATABASE ?= build/flow/results/6_final.odb
OWN_CHAINS ?= build/flow/reports/scan_chains.txt
OWN_PLACED ?= build/flow/8_placed.odb
OWN_LOGS := build/own/logs
OWN_OPENROAD := openroad -no_init -threads 4 -exit

OWN_SPEF ?= build/flow/results/6_final.spef

.PHONY: own-checks own-faults scan-shift reset-xcheck gate-reset clock-report trunk-share vt-share idle-power \
	aged-final gate-enables gate-enables-faults reset-idle-faults

own-checks:
	status=0; \
	for check in scan-shift reset-xcheck gate-reset clock-report trunk-share vt-share idle-power aged-final; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; DATABASE=$(OWN_DATABASE) CHAINS=$(OWN_CHAINS) scripts/scan_shift 2>&1 | tee $(OWN_LOGS)/scan_shift.log

reset-xcheck:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; scripts/reset_xcheck rtl 2>&1 | tee $(OWN_LOGS)/reset_xcheck_rtl.log
	set -o pipefail; DATABASE=$(OWN_DATABASE) scripts/reset_xcheck netlist 2>&1 | tee $(OWN_LOGS)/reset_xcheck_netlist.log

# Every gated flop that a domain reset forces must sit behind gates that the reset opens. The synthesized netlist is
# read as it is, and the final netlist is written from a copy of the database. rsqrt.accept_operand has no reset: its
# D is constant in reset only because no grant is given then, and its enable, any grant, is held low as in the RTL.
OWN_GATE_RESET := build/own/gate_reset
GATE_RESET_CHECK := scripts/gate_reset_check --held rsqrt.accept_operand

gate-reset:
	mkdir -p $(OWN_LOGS) $(OWN_GATE_RESET)
	rm -f $(OWN_GATE_RESET)/final.v
	status=0; \
	cp $(OWN_DATABASE) $(OWN_GATE_RESET)/design.odb && \
		DATABASE=$(OWN_GATE_RESET)/design.odb NETLIST=$(OWN_GATE_RESET)/final.v $(OWN_OPENROAD) \
		scripts/write_netlist.tcl > $(OWN_GATE_RESET)/netlist.log 2>&1 || status=1; \
	for netlist in build/flow/1_synth.v $(OWN_GATE_RESET)/final.v; do \
		log=$(OWN_LOGS)/gate_reset_$$(basename $$netlist .v).log; \
		$(GATE_RESET_CHECK) $$netlist > $$log 2>&1 || status=1; \
		grep -E "^(MISS|UNDECIDED|held register|flops|GATE RESET)" $$log || \
			{ echo "GATE RESET CHECK FAIL: no verdict on $$netlist"; status=1; }; \
	done; \
	exit $$status

# One corner is loaded in each session.
clock-report:
	mkdir -p $(OWN_LOGS)
	status=0; \
	for corner in SS TT FF; do \
		for mode in func shift; do \
			DATABASE=$(OWN_DATABASE) CORNER=$$corner MODE=$$mode $(OWN_OPENROAD) scripts/clock_report.tcl \
				> $(OWN_LOGS)/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -E "^CLOCK REPORT" $(OWN_LOGS)/clock_report_$${mode}_$$corner.log || \
				{ echo "CLOCK REPORT $$mode $$corner FAIL: no verdict"; status=1; }; \
		done; \
	done; \
	exit $$status

trunk-share:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; DATABASE=$(OWN_DATABASE) $(OWN_OPENROAD) scripts/trunk_share.tcl 2>&1 | tee $(OWN_LOGS)/trunk_share.log

vt-share:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; DATABASE=$(OWN_DATABASE) scripts/vt_share 2>&1 | tee $(OWN_LOGS)/vt_share.log

idle-power:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; DATABASE=$(OWN_DATABASE) scripts/idle_power 2>&1 | tee $(OWN_LOGS)/idle_power.log

# Setup at SS with the grade's derate set last, on the extracted final layout.
aged-final:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; DATABASE=$(OWN_DATABASE) SPEF=$(OWN_SPEF) $(OWN_OPENROAD) scripts/aged_timing.tcl 2>&1 | \
		tee $(OWN_LOGS)/aged_final.log | grep -E "^(aged setup|AGED TIMING)"

# FAILING CASES
# Each check must fail on its bad input. The stock-routed database is built from the placed one, about a quarter of
# an hour. The idle power case judges the last idle-power run again against a limit below its figure, and the SLVT
# case judges the final layout against a limit of 1%, below what the closing stage's Vt recovery leaves (3.2% on runs/20).
OWN_STOCK := build/own/faults/clock_stock_route.odb

$(OWN_STOCK): $(call content,$(OWN_PLACED) tests/cases/clock_stock_route.tcl)
	mkdir -p $(dir $@)
	DATABASE=$(OWN_PLACED) OUTPUT=$@ $(OWN_OPENROAD) tests/cases/clock_stock_route.tcl > $(basename $@).log 2>&1

own-faults: $(OWN_STOCK)
	mkdir -p $(OWN_LOGS)
	! PATCH=tests/cases/scan_skip_flop.tcl DATABASE=$(OWN_DATABASE) CHAINS=$(OWN_CHAINS) scripts/scan_shift \
		> $(OWN_LOGS)/fault_scan_shift.log 2>&1
	grep -q "^chain 3: MISS" $(OWN_LOGS)/fault_scan_shift.log
	! PATCH=tests/cases/scan_swap_inputs.tcl DATABASE=$(OWN_DATABASE) CHAINS=$(OWN_CHAINS) scripts/scan_shift \
		> $(OWN_LOGS)/fault_scan_swap.log 2>&1
	grep -q "^chain 5: MISS" $(OWN_LOGS)/fault_scan_swap.log
	! PATCH=tests/cases/reset_xcheck_bvalid.patch scripts/reset_xcheck rtl > $(OWN_LOGS)/fault_reset_xcheck.log 2>&1
	grep -q "^MISS s_axi_bvalid" $(OWN_LOGS)/fault_reset_xcheck.log
	mkdir -p build/own/faults
	rm -f build/own/faults/gate_reset.v
	cp $(OWN_DATABASE) build/own/faults/gate_reset.odb
	PATCH=tests/cases/gate_reset_closed_gate.tcl DATABASE=build/own/faults/gate_reset.odb \
		NETLIST=build/own/faults/gate_reset.v $(OWN_OPENROAD) scripts/write_netlist.tcl \
		> build/own/faults/gate_reset_netlist.log 2>&1
	! $(GATE_RESET_CHECK) build/own/faults/gate_reset.v > $(OWN_LOGS)/fault_gate_reset.log 2>&1
	grep -q '^MISS lane\[0\]\.solver/rsq_req.* gate fault_gate reset core_reset, enable held 0' \
		$(OWN_LOGS)/fault_gate_reset.log
	! DATABASE=$(OWN_STOCK) CORNER=SS MODE=func $(OWN_OPENROAD) scripts/clock_report.tcl \
		> $(OWN_LOGS)/fault_clock_report.log 2>&1
	grep -q "^CLOCK REPORT func SS FAIL: insertion" $(OWN_LOGS)/fault_clock_report.log
	! DATABASE=$(OWN_STOCK) $(OWN_OPENROAD) scripts/trunk_share.tcl > $(OWN_LOGS)/fault_trunk_share.log 2>&1
	grep -q "^TRUNK SHARE FAIL: M6 and M7 hold" $(OWN_LOGS)/fault_trunk_share.log
	! DATABASE=$(OWN_DATABASE) LIMIT=1 scripts/vt_share > $(OWN_LOGS)/fault_vt_share.log 2>&1
	grep -q "^VT SHARE FAIL: SLVT" $(OWN_LOGS)/fault_vt_share.log
	! REUSE=1 LIMIT=0.1 scripts/idle_power > $(OWN_LOGS)/fault_idle_power.log 2>&1
	grep -q "^IDLE POWER FAIL: limit 0.1%" $(OWN_LOGS)/fault_idle_power.log
	! DATABASE=$(OWN_PLACED) PATCH=tests/cases/aged_uncertainty.tcl $(OWN_OPENROAD) scripts/aged_timing.tcl \
		> $(OWN_LOGS)/fault_aged_timing.log 2>&1
	grep -q "^AGED TIMING FAIL" $(OWN_LOGS)/fault_aged_timing.log
	echo "every check failed on its bad input"

# BENCH ON THE RTL
# Every bench run with the RTL-only checks of the unit gates' activity terms and of the weight store's copies of
# read_run, then RTL copies with one term held high, each named with the term that the check must report, and with
# one copy changed, named with the copy and the value that it takes against read_run.
GATE_FAULTS := gate_enable_lane0_held:lane_run[0] gate_enable_sequencer_count_pending_held:sequencer_run \
	gate_enable_axi_active_held:axi_run
COPY_FAULTS := gate_enable_capture3_held:capture[3]:1 gate_enable_capture6_reset_left_out:capture[6]:0

gate-enables:
	mkdir -p $(OWN_LOGS)
	set -o pipefail; PROBES=1 scripts/bench_rtl 2>&1 | tee $(OWN_LOGS)/gate_enables.log

gate-enables-faults:
	mkdir -p $(OWN_LOGS)
	for entry in $(GATE_FAULTS); do \
		fault=$${entry%%:*}; term=$${entry#*:}; log=$(OWN_LOGS)/fault_$$fault.log; \
		! PROBES=1 PATCH=tests/cases/$$fault.patch scripts/bench_rtl > $$log 2>&1 || \
			{ echo "the gate-enable check passed $$fault"; exit 1; }; \
		grep -F "$$term high" $$log | grep -q "cycles after the last port event of an idle block" || \
			{ echo "the gate-enable check did not report $$term on $$fault"; tail -n 5 $$log; exit 1; }; \
		grep -c "^FAIL" $$log | xargs echo "$$fault: failed runs"; \
	done
	for entry in $(COPY_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; copy=$${rest%%:*}; value=$${rest#*:}; log=$(OWN_LOGS)/fault_$$fault.log; \
		! PROBES=1 PATCH=tests/cases/$$fault.patch scripts/bench_rtl > $$log 2>&1 || \
			{ echo "the gate-enable check passed $$fault"; exit 1; }; \
		grep -qF "weight_store.$$copy load is $$value while read_run is" $$log || \
			{ echo "the gate-enable check did not report $$copy on $$fault"; tail -n 5 $$log; exit 1; }; \
		grep -c "^FAIL" $$log | xargs echo "$$fault: failed runs"; \
	done
	echo "the gate-enable check failed on every held term and changed copy"

# A sequencer gate without the reset in its enable stays closed through a reset taken while the sequencer is idle,
# so its counters keep their values. Only the idle resets of reset_core and reset_both can see it.
reset-idle-faults:
	mkdir -p $(OWN_LOGS)
	! PATCH=tests/cases/reset_idle_sequencer_gate_closed.patch scripts/bench_rtl \
		> $(OWN_LOGS)/fault_reset_idle.log 2>&1
	grep -q "SOLVES after an idle core reset reads" build/own/bench_rtl_reset_idle_sequencer_gate_closed/run_*.log
	grep -q "SOLVES after idle resets of both domains reads" build/own/bench_rtl_reset_idle_sequencer_gate_closed/run_*.log
	grep "^FAIL" $(OWN_LOGS)/fault_reset_idle.log
