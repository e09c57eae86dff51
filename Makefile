SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
BUILD := build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

OPENROAD := openroad -no_init -threads $(THREADS) -exit
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/mmse_solver/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# CONTENT STAMPS
# A stage is made again when the content of a script, constraint or RTL file that it reads changes, not its date: a
# fresh checkout gives every file a new date, and a build folder kept from an earlier checkout of the same files then
# resumes where it stopped. Each source file has a stamp under build/stamps that holds its checksum and is rewritten
# only when the checksum changes; rules name the stamps (content) in place of the files. Build files pass unchanged.
# A file removed from a list does not remake the stage.
STAMPS := build/stamps
content = $(foreach file,$(1),$(if $(filter build/%,$(file)),$(file),$(STAMPS)/$(file)))
.PHONY: FORCE
$(STAMPS)/%: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "content of $< is new"; fi

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc grade/long_life.tcl
READ := flow/libraries.tcl
TIMED := $(READ) flow/read_constraints.tcl flow/check_constraints.tcl $(CONSTRAINTS)

.PHONY: synth netlist floorplan macros pins grid scan global-place place placed-timing aged-timing pin-density check-floorplan \
	check-floorplan-faults ci clean

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(call content,$(RTL) flow/config.mk flow/synth.tcl)
	rm -rf $(BUILD)/orfs
	mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(BUILD)/orfs/logs/asap7/mmse_solver/base/1_2_yosys.log $(LOGS)/1_yosys.log
	cp $(BUILD)/orfs/reports/asap7/mmse_solver/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OPENROAD STAGES
define stage
$(1): $(BUILD)/$(2).odb
$(BUILD)/$(2).odb: $(call content,$(3) flow/$(4).tcl)
	mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/$(4).tcl 2>&1 | tee $(LOGS)/$(2).log
endef

$(eval $(call stage,netlist,1_synth,$(BUILD)/1_synth.v $(TIMED),netlist))
$(eval $(call stage,floorplan,2_floorplan,$(BUILD)/1_synth.odb $(READ),floorplan))
$(eval $(call stage,macros,3_macros,$(BUILD)/2_floorplan.odb $(READ),macros))
$(eval $(call stage,pins,4_pins,$(BUILD)/3_macros.odb $(READ),pins))
$(eval $(call stage,grid,5_grid,$(BUILD)/4_pins.odb $(READ) flow/check_supplies.tcl,grid))
$(eval $(call stage,scan,6_scan,$(BUILD)/5_grid.odb $(READ) flow/check_supplies.tcl,scan))
$(eval $(call stage,global-place,7_global,$(BUILD)/6_scan.odb $(TIMED) flow/stitch.tcl flow/scan_enable.tcl flow/clock_root.tcl flow/check_supplies.tcl,global_place))
$(eval $(call stage,place,8_placed,$(BUILD)/7_global.odb $(TIMED) flow/check_supplies.tcl,detail_place))

# CHECKS AND REPORTS
placed-timing: $(BUILD)/8_placed.odb $(TIMED) flow/placed_timing.tcl
	$(OPENROAD) flow/placed_timing.tcl 2>&1 | tee $(LOGS)/placed_timing.log

aged-timing: $(BUILD)/8_placed.odb $(TIMED) scripts/aged_timing.tcl
	DATABASE=$(BUILD)/8_placed.odb $(OPENROAD) scripts/aged_timing.tcl 2>&1 | tee $(LOGS)/aged_timing.log

# Signal pins of standard cells in bins of 5 um, the densest listed with their units; PIN_DATABASE names another
# database than the placed one.
PIN_DATABASE ?= $(BUILD)/8_placed.odb
pin-density:
	mkdir -p $(REPORTS)
	DATABASE=$(PIN_DATABASE) $(OPENROAD) scripts/pin_density.tcl 2>&1 | tee $(REPORTS)/pin_density.txt

check-floorplan: $(BUILD)/8_placed.odb scripts/check_floorplan.tcl flow/clock_root.tcl
	DATABASE=$(BUILD)/8_placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The floorplan check must fail on each of these databases.
FAULTS := moved_macro signal_layers clock_in_gap clock_far_channel
check-floorplan-faults: $(BUILD)/8_placed.odb scripts/check_floorplan.tcl scripts/check_floorplan.faults.tcl flow/clock_root.tcl
	mkdir -p $(BUILD)/tests
	for fault in $(FAULTS); do \
		FAULT=$$fault $(OPENROAD) scripts/check_floorplan.faults.tcl > $(BUILD)/tests/$$fault.make.log 2>&1; \
		if DATABASE=$(BUILD)/tests/$$fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/$$fault.log 2>&1; then \
			echo "floorplan check passed the fault $$fault"; exit 1; \
		fi; \
		grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/tests/$$fault.log || { echo "floorplan check did not run on $$fault"; exit 1; }; \
		grep MISS $(BUILD)/tests/$$fault.log; \
	done

ci: check-floorplan placed-timing

clean:
	rm -rf $(BUILD)

# PROJECT TEST COMMAND
.PHONY: check
check:
	scripts/run_checks.sh

# CLOCK TREE, ROUTING, FINAL VIEWS AND GDS
include flow/backend.mk

# HAND-OFF VIEWS AND THEIR READ-BACK
include flow/views.mk

# PROJECT CHECKS OF THE FINAL LAYOUT
include scripts/own.mk

# REPORTS OF THE FINAL LAYOUT
include scripts/reports.mk

# FORMAL PROOFS OF THE RTL
include formal/formal.mk

# SIGN-OFF
# The whole sign-off run (both modes; SS, TT and FF) on the final views, beside two other lanes: the project's own
# checks of what the command does not measure with their failing inputs, and the hand-off views with their read-back
# and its failing inputs. The three lanes read the final views and write folders of their own, and run side by side
# (8, 4 and 2 threads); each runs to the end, and make fails if any fails.
SIGNOFF_OUT := build/signoff/mmse_solver
SIGNOFF_THREADS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, --release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-only signoff-run own-lane views-lane
signoff: backend
	$(MAKE) --no-print-directory signoff-only

signoff-only:
	mkdir -p $(LOGS)
	$(MAKE) --no-print-directory -k -j3 signoff-run own-lane views-lane

signoff-run:
	mkdir -p $(LOGS)
	signoff run signoff/mmse_solver.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | \
		tee $(LOGS)/signoff.log

own-lane:
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-faults || status=1; \
	exit $$status

views-lane:
	status=0; \
	$(MAKE) --no-print-directory -j2 views || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-faults || status=1; \
	exit $$status
