set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
file mkdir $build/results $build/reports
source flow/backend_corners.tcl
read_db $build/12_close.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

# NET NAMES
# Verilog keeps instances and nets in one name space. The stages name each new net apart from its cell; a clash
# stops the run here, since the final netlist could not be read back.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "[llength $clashes] nets share a name with an instance: [lrange $clashes 0 4]"
}

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/results/6_final.odb
write_def $build/results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/results/6_final.v

# PARASITICS
# The platform gives M8 and M9 no resistance. They carry supply only, and take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/results/6_final.spef

# FINAL TIMING
# One SPEF serves both corners, since the kit has one set of extraction rules. Timing is reported as sign-off's
# functional mode sees it, with the shift enable low.
foreach corner {slow fast} {
    read_spef -corner $corner $build/results/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
source flow/backend_reports.tcl
stage_report $build/reports/6_final.rpt
