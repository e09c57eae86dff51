BACKEND_THREADS := 8
BACKEND_OPENROAD := openroad -no_init -threads $(BACKEND_THREADS) -exit
RESULTS := $(BUILD)/results
BACKEND_READ := flow/backend_corners.tcl $(TIMED) flow/check_supplies.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts global-route route eco-repair eco close hold-buffers final gds layout-picture clock-picture backend

# CLOCK TREE
# flow/cts_tree.tcl builds a geometric trunk to fixed taps, with one gate and leaf buffers below each tap, in place
# of clock_tree_synthesis, and ends in flow/cts_repair.tcl.
cts: $(BUILD)/9_cts.odb
$(BUILD)/9_cts.odb: $(call content,$(BUILD)/8_placed.odb flow/cts_tree.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(BACKEND_READ))
	mkdir -p $(LOGS) $(REPORTS)
	BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/cts_tree.tcl 2>&1 | tee $(LOGS)/9_cts.log

# GLOBAL ROUTE
# The routing stage stopped after global routing and its repair, for work that is judged there.
global-route:
	mkdir -p $(LOGS) $(REPORTS)
	ROUTE_GLOBAL_ONLY=1 BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/10_global.log

# ROUTING
route: $(BUILD)/10_route.odb
$(BUILD)/10_route.odb: $(call content,$(BUILD)/9_cts.odb flow/route.tcl flow/fill.tcl $(BACKEND_READ))
	mkdir -p $(LOGS) $(REPORTS)
	BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/10_route.log

# ECO
# ECO_MODE=swap (the default): slew and setup repair by Vt swaps on the extracted routed layout, and the Vt recovery,
# one SS session each (flow/eco_vt.tcl, flow/eco_power.tcl). No cell changes its footprint and no net its pins, so
# 11_eco.odb keeps every wire of 10_route.odb. Sessions at SS, TT and FF then add buffers for slew and hold where the
# swaps leave misses; only where they did, or the routing stage left markers, are the changed and marked nets routed
# again (flow/eco_route.tcl). ECO_MODE=route: slew, setup and hold repair with
# buffers and resizing, one corner to a session, saved as 11_repaired.odb, then an incremental route of the changed
# nets, each a stage of its own so that a stopped route restarts from the repaired database. The stage runs with
# ECO_POWER=0, which leaves out its Vt recovery: the closing stage (below) recovers Vt on the routed layout.
ECO_MODE ?= swap
ECO_SWAP_SCRIPTS := flow/eco.tcl flow/eco_extract.tcl flow/eco_session.tcl flow/eco_vt.tcl flow/vt_swaps.tcl \
	flow/eco_power.tcl flow/eco_apply_swaps.tcl flow/eco_report.tcl flow/eco_buffer.tcl flow/slew_buffers.tcl flow/eco_hold.tcl flow/eco_route.tcl \
	flow/fill.tcl flow/macro_edges.tcl flow/eco_slew.tcl
ECO_REPAIR_SCRIPTS := flow/eco.tcl flow/eco_extract.tcl flow/eco_session.tcl flow/eco_slow.tcl flow/slew_buffers.tcl \
	flow/vt_swaps.tcl flow/eco_hold.tcl flow/eco_recheck.tcl flow/eco_power.tcl flow/eco_report.tcl
ECO_ROUTE_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/fill.tcl flow/macro_edges.tcl flow/eco_extract.tcl \
	flow/eco_session.tcl flow/eco_slew.tcl flow/vt_swaps.tcl flow/eco_report.tcl
eco: $(BUILD)/11_eco.odb
ifeq ($(ECO_MODE),route)
eco-repair: $(BUILD)/11_repaired.odb
$(BUILD)/11_repaired.odb: $(call content,$(BUILD)/10_route.odb $(ECO_REPAIR_SCRIPTS) $(TIMED))
	mkdir -p $(LOGS) $(REPORTS)
	ECO_POWER=0 ECO_MODE=route ECO_REPAIR_ONLY=1 BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/11_repair.log

$(BUILD)/11_eco.odb: $(call content,$(BUILD)/11_repaired.odb $(ECO_ROUTE_SCRIPTS) $(TIMED))
	mkdir -p $(LOGS) $(REPORTS)
	ECO_MODE=route ECO_ROUTE_ONLY=1 BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/11_eco.log
else ifeq ($(ECO_MODE),swap)
$(BUILD)/11_eco.odb: $(call content,$(BUILD)/10_route.odb $(ECO_SWAP_SCRIPTS) $(TIMED))
	mkdir -p $(LOGS) $(REPORTS)
	ECO_POWER=0 ECO_MODE=swap BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/11_eco.log
else
$(error ECO_MODE must be swap or route, not $(ECO_MODE))
endif

# CLOSING ECO
# On the ECO's routed layout: nets over the slew limit at any corner get their loads split among drivers of their own
# and are routed again, the Vt recovery's swaps go on, and SS, TT and FF sessions repair slew and setup by Vt swaps
# (flow/eco_close.tcl). ECO_POWER=0 leaves out the Vt recovery.
CLOSE_SCRIPTS := flow/eco_close.tcl flow/eco_slew_pins.tcl flow/eco_split.tcl flow/split_loads.tcl flow/eco_session.tcl \
	flow/vt_swaps.tcl flow/eco_route.tcl flow/fill.tcl flow/macro_edges.tcl flow/eco_power.tcl flow/eco_apply_swaps.tcl \
	flow/eco_extract.tcl flow/eco_vt.tcl flow/eco_slew.tcl flow/eco_report.tcl
close: $(BUILD)/12_close.odb
$(BUILD)/12_close.odb: $(call content,$(BUILD)/11_eco.odb $(CLOSE_SCRIPTS) $(TIMED))
	mkdir -p $(LOGS) $(REPORTS)
	BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/eco_close.tcl 2>&1 | tee $(LOGS)/12_close.log

# HOLD BUFFERS
# The hold repair's buffers in a database, counted with their area by what they delay: paths from input ports, scan
# hops and functional paths.
HOLD_DATABASE ?= $(BUILD)/12_close.odb
hold-buffers:
	mkdir -p $(REPORTS)
	DATABASE=$(HOLD_DATABASE) $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(REPORTS)/hold_buffers.txt

# FINAL VIEWS
final: $(RESULTS)/6_final.odb $(RESULTS)/1_synth.v
$(RESULTS)/6_final.odb: $(call content,$(BUILD)/12_close.odb flow/finish.tcl $(BACKEND_READ))
	mkdir -p $(LOGS) $(REPORTS) $(RESULTS)
	BUILD=$(BUILD) $(BACKEND_OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
# The DEF and netlist have no recipe of their own, so make does not see them change when the final views are made
# again: runs/20's sign-off read a GDS streamed from the DEF before. Whatever reads them names 6_final.odb too.
$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb

# Sign-off reads the synthesized netlist beside the final views.
$(RESULTS)/1_synth.v: $(BUILD)/1_synth.v
	mkdir -p $(RESULTS)
	cp $< $@

# GDS
# The layer map is the platform's. Its technology file names the LEFs relative to the DEF's folder, so a run-time copy
# is written for the results folder.
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $(RESULTS)

gds: $(RESULTS)/6_final.gds
# The SRAM is a black box with no layout.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mmse_solver -rd in_def=$(RESULTS)/6_final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# LAYOUT PICTURE
# OpenROAD lists the cells by unit, the macros and the routed clock trunk of the final database, and KLayout draws
# them. KLayout runs with a Qt application on the offscreen platform, since its text is written by Qt.
layout-picture: $(REPORTS)/layout.png
$(REPORTS)/layout.png: $(call content,$(RESULTS)/6_final.odb flow/backend_picture_shapes.py flow/backend_picture.py)
	mkdir -p $(LOGS) $(REPORTS)
	DATABASE=$< SHAPES=$(BUILD)/layout_shapes.txt openroad -python -no_init -threads 1 -exit \
		flow/backend_picture_shapes.py 2>&1 | tee $(LOGS)/layout_picture.log
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd shapes=$(BUILD)/layout_shapes.txt -rd database=$< -rd picture=$@ \
		-r flow/backend_picture.py 2>&1 | tee -a $(LOGS)/layout_picture.log

# CLOCK PICTURE
# The clock nets of one database (CLOCK_DATABASE): nets above every gate that drive buffers or gates red, nets below
# a gate that drive buffers blue, leaf nets grey. Nets named in a file TAIL_NETS (the clock report's late paths) are
# drawn green.
CLOCK_DATABASE ?= $(BUILD)/9_cts.odb
clock-picture:
	mkdir -p $(LOGS) $(REPORTS)
	DATABASE=$(CLOCK_DATABASE) LINES=$(REPORTS)/clock_lines.txt openroad -no_init -exit scripts/clock_lines.tcl \
		> $(LOGS)/clock_picture.log 2>&1
	LINES=$(REPORTS)/clock_lines.txt PICTURE=$(REPORTS)/clock_tree.png klayout -zz -r scripts/clock_picture.py \
		2>&1 | tee -a $(LOGS)/clock_picture.log

backend: gds layout-picture $(RESULTS)/1_synth.v
