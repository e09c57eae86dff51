# FINAL LAYOUT REPORTS
# A report that shows a miss is written in full and its verdict lands in build/reports/summary.txt, and own-checks
# judges the misses. make fails only where a report could not be made.
REPORTS_DATABASE ?= $(OWN_DATABASE)
REPORTS_SPEF ?= $(OWN_SPEF)
FINAL_REPORTS := build/reports
REPORTS_THREADS ?= 2
REPORTS_OPENROAD := openroad -no_init -threads $(REPORTS_THREADS) -exit
REPORTS_TRANSITIONS := $(foreach mode,func shift,$(addprefix report-transitions-$(mode)-,SS TT FF))

.PHONY: reports report-aged report-trunk report-idle-power $(REPORTS_TRANSITIONS)

reports: report-aged report-trunk report-idle-power $(REPORTS_TRANSITIONS)
	cat $(FINAL_REPORTS)/*.verdict > $(FINAL_REPORTS)/summary.txt
	cat $(FINAL_REPORTS)/summary.txt

# Each recipe keeps the script's verdict and summary lines, and fails only when there are none.
define keep_verdict
grep -E "$(2)" $(FINAL_REPORTS)/$(1).rpt > $(FINAL_REPORTS)/$(1).verdict || \
	{ echo "$(1): no verdict in $(FINAL_REPORTS)/$(1).rpt"; tail -20 $(FINAL_REPORTS)/$(1).rpt; exit 1; }
endef

report-aged:
	mkdir -p $(FINAL_REPORTS)
	DATABASE=$(REPORTS_DATABASE) SPEF=$(REPORTS_SPEF) $(REPORTS_OPENROAD) scripts/aged_timing.tcl \
		> $(FINAL_REPORTS)/aged_timing.rpt 2>&1 || true
	$(call keep_verdict,aged_timing,^(aged setup at SS|AGED TIMING (PASS|FAIL)))

report-trunk:
	mkdir -p $(FINAL_REPORTS)
	DATABASE=$(REPORTS_DATABASE) $(REPORTS_OPENROAD) scripts/trunk_share.tcl > $(FINAL_REPORTS)/trunk_share.rpt 2>&1 \
		|| true
	$(call keep_verdict,trunk_share,^TRUNK SHARE (PASS|FAIL))

$(REPORTS_TRANSITIONS): report-transitions-%:
	mkdir -p $(FINAL_REPORTS)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) DATABASE=$(REPORTS_DATABASE) SPEF=$(REPORTS_SPEF) \
		$(REPORTS_OPENROAD) scripts/transition_report.tcl > $(FINAL_REPORTS)/transitions_$*.rpt 2>&1 || true
	$(call keep_verdict,transitions_$*,^TRANSITION REPORT [a-z]+ [A-Z]+: )

# The power script runs the workload and idle benches on the final netlist, then times power at TT and SS. Its
# activity lines, which say how many pins each figure rests on, are copied in after the ratio.
report-idle-power:
	mkdir -p $(FINAL_REPORTS)
	DATABASE=$(REPORTS_DATABASE) scripts/idle_power > $(FINAL_REPORTS)/idle_power.rpt 2>&1 || true
	for corner in TT SS; do \
		{ echo "activity annotation at $$corner (build/own/idle_power/power_$$corner.log):"; \
			sed -n '/^activity of the/,/^Group/p' build/own/idle_power/power_$$corner.log | grep -v "^Group"; } \
			>> $(FINAL_REPORTS)/idle_power.rpt || true; \
	done
	$(call keep_verdict,idle_power,^IDLE POWER (PASS|FAIL))
