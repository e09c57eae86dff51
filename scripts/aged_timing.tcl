source flow/libraries.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl

# SIGN-OFF VIEW
# Functional mode at SS, as sign-off reads the constraints. A SPEF comes with a routed layout, whose tree is built.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built [info exists ::env(SPEF)]
read_sdc constraints/func.sdc

# AGING SET LAST
# Whatever the constraints did before, the late cell derate ends as on-chip variation times aging.
set_timing_derate -late -cell_delay [expr {(1 + $ocv_cell) * (1 + $aging)}]
set_timing_derate -late -cell_delay [expr {(1 + $ocv_sram) * (1 + $aging)}] [get_lib_cells */fakeram_256x128]

# FAULT
# A test case may patch the constraints here, after the grade.
if {[info exists ::env(PATCH)]} {
    source $::env(PATCH)
}

# PARASITICS
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# SETUP AT SS
report_checks -path_delay max -group_path_count 5 -digits 1
set slack [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
if {$slack > 1e-6} {
    puts "AGED TIMING FAIL: no constrained path"
    exit 1
}
puts [format "aged setup at SS: worst slack %.1f ps, total negative slack %.1f ps" [sta::time_sta_ui $slack] [sta::time_sta_ui $tns]]
if {$slack < 0} {
    puts "AGED TIMING FAIL"
    exit 1
}
puts "AGED TIMING PASS"
