# HAND-OFF VIEWS
# VIEWS_DATABASE and VIEWS_GDS may name the final views of another run. Each timing session loads one corner and
# takes about 2.5 GB, and make -j2 runs two at a time.
VIEWS_DATABASE ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS := build/views
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_THREADS ?= 2
VIEWS_OPENROAD := openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_STA := sta -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS := SS TT FF
VIEWS_LIBERTY := $(addprefix views-liberty-,$(VIEWS_CORNERS))
VIEWS_SDC := $(foreach mode,func shift,$(addprefix views-sdc-$(mode)-,$(VIEWS_CORNERS)))
VIEWS_ENV := VIEWS=$(VIEWS) DATABASE=$(VIEWS_DATABASE)

.PHONY: views views-write views-layout views-gds $(VIEWS_LIBERTY) $(VIEWS_SDC) views-check views-faults

# The folder is emptied first, so that no view of an earlier database stays behind.
views:
	rm -rf $(VIEWS)
	$(MAKE) --no-print-directory views-write
	@echo "views written to $(VIEWS) from $(VIEWS_DATABASE)"

views-write: views-gds $(VIEWS_LIBERTY) $(VIEWS_SDC)

# ABSTRACT, NETLISTS AND PARASITICS
# The SPEF is written last, so it stands for the whole step. The database's checksum lets the read-back find views
# that are older than the database.
VIEWS_LAYOUT := $(VIEWS)/mmse_solver.spef
views-layout: $(VIEWS_LAYOUT)
$(VIEWS_LAYOUT):
	mkdir -p $(VIEWS_LOGS) $(VIEWS)/work
	md5sum $(VIEWS_DATABASE) | cut -d' ' -f1 > $(VIEWS)/work/database.md5
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_LOGS)/layout.log 2>&1 || \
		{ tail -20 $(VIEWS_LOGS)/layout.log; exit 1; }
	grep "^physical cells" $(VIEWS_LOGS)/layout.log

views-gds:
	mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $(VIEWS)/mmse_solver.gds

# TIMING MODEL CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, and an input's load into the pin's capacitance.
# The models are written from a copy of the constraints without both, and the grade comes along.
MODEL_CONSTRAINTS := $(VIEWS)/work/model_constraints
$(MODEL_CONSTRAINTS)/constraints/func.sdc: $(call content,$(wildcard constraints/*.sdc) grade/long_life.tcl)
	rm -rf $(MODEL_CONSTRAINTS)
	mkdir -p $(MODEL_CONSTRAINTS)/constraints $(MODEL_CONSTRAINTS)/grade
	for file in constraints/*.sdc; do \
		sed -E '/^\s*set_driving_cell\s/d; /^\s*set_load\s.*\[all_inputs\]/d' $$file > $(MODEL_CONSTRAINTS)/$$file; \
	done
	cp grade/long_life.tcl $(MODEL_CONSTRAINTS)/grade/
	! grep -nE "set_driving_cell|set_load.*all_inputs" -r $(MODEL_CONSTRAINTS)

$(VIEWS_LIBERTY): views-liberty-%: $(VIEWS_LAYOUT) $(MODEL_CONSTRAINTS)/constraints/func.sdc
	CORNER=$* $(VIEWS_ENV) $(VIEWS_STA) flow/views_model.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }
	grep -E "^(worst setup|derate_model)" $(VIEWS_LOGS)/liberty_$*.log | sed 's/^/$*: /'

# RESOLVED SDC
$(VIEWS_SDC): views-sdc-%: $(VIEWS_LAYOUT)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_sdc.tcl \
		> $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }
	echo "$*: $$(tr '\n' ' ' < $(VIEWS)/work/slack_$(subst -,_,$*).txt)"

# READ-BACK
# Each view is read once by the tool that integration uses and compared with the database and the block's timing.
VIEWS_CHECK := build/views_check
views-check:
	set -o pipefail; VIEWS=$(VIEWS) DATABASE=$(VIEWS_DATABASE) WORK=$(VIEWS_CHECK) THREADS=$(VIEWS_THREADS) \
		scripts/check_views 2>&1 | tee $(VIEWS_CHECK).log

# FAILING CASES
# Each case damages a copy of the views (links to the real files, the damaged one replaced), and the read-back must
# fail on it with the expected line. ONLY limits the read-back to the part that the case concerns.
VIEWS_FAULTS := build/views_faults
views-faults:
	rm -rf $(VIEWS_FAULTS)
	status=0; \
	for fault in truncated_liberty:liberty:"^LIBERTY SS FAIL: read_liberty stopped" \
			shifted_setup:liberty:"^MISS liberty SS: ch_valid setup core_clk" \
			missing_spef:parasitics:"^MISS inventory: .*mmse_solver.spef is missing"; do \
		IFS=: read -r name part expected <<< "$$fault"; \
		copy=$(VIEWS_FAULTS)/$$name; \
		mkdir -p $$copy; \
		cp -as $(abspath $(VIEWS))/. $$copy/views; \
		tests/cases/views_$$name.sh $$copy/views; \
		if VIEWS=$$copy/views DATABASE=$(VIEWS_DATABASE) WORK=$$copy/check ONLY=$$part THREADS=$(VIEWS_THREADS) \
				scripts/check_views > $$copy/check.log 2>&1; then \
			echo "views check passed the fault $$name"; status=1; \
		elif ! grep -qE "$$expected" $$copy/check.log; then \
			echo "views check failed on $$name without the line '$$expected'"; status=1; \
		else \
			grep -E "$$expected" $$copy/check.log | head -1; \
		fi; \
	done; \
	exit $$status
