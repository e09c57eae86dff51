# SCAN ORDER
# The chains are cut again so that the flops of one clock net follow each other, which keeps scan hops off the skew
# between leaves and saves most of their hold buffers.
source flow/scan_reorder.tcl

# SETUP AT SS
# Setup repair runs with the shift enable held low, as sign-off's functional mode holds it, because shifting runs at
# 100 MHz. Left free, the enable's net to every scan flop is the worst path at the core period.
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 6
unset_case_analysis [get_ports scan_en]

# HOLD AT FF AND SS
# The enable is free again, so that the scan chains get their hold buffers. With both corners in one session the
# grade's aging derate would stand at FF too, where sign-off has none, and it delays every capture clock. Hold repair
# runs with the on-chip variation alone. The slow corner's hold, whose data paths are slow, keeps its margin.
set_timing_derate -late -cell_delay [expr {1 + $ocv_cell}]
set_timing_derate -late -cell_delay [expr {1 + $ocv_sram}] [get_lib_cells */fakeram_256x128]
# Paths from axi_clk into core_clk repair with 25 ps more hold uncertainty. In a two-corner session axi_clk takes
# the slow corner's latency at the fast corner too, so its launches read late: on runs/19 a lockup latch's scan hop
# left here with margin read -6.7 ps at FF in sign-off.
set_clock_uncertainty -hold 33 -from [get_clocks axi_clk] -to [get_clocks core_clk]
repair_timing -hold -hold_margin 10
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_timing_derate -late -cell_delay [expr {(1 + $ocv_cell) * (1 + $aging)}]
set_timing_derate -late -cell_delay [expr {(1 + $ocv_sram) * (1 + $aging)}] [get_lib_cells */fakeram_256x128]
detailed_placement
optimize_mirroring

# REPORTS
# Reported as sign-off's functional mode sees it, with the shift enable low.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
source flow/backend_reports.tcl
stage_report $build/reports/9_cts.rpt

# LEGALITY AND SUPPLIES
tee -quiet -variable placement_messages {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_messages]} {
    puts $placement_messages
    error "placement is not legal"
}
source flow/check_supplies.tcl

write_db $build/9_cts.odb
