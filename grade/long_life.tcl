set aging 0.06

# CORNER
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set slow_corner [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
} else {
    set slow_corner [expr {[llength [get_libs -quiet asap7sc7p5t_*_SS_*]] > 0}]
}

# AGING AT SS
# A second derate on one scope replaces the first, so aging and on-chip variation go in as one product. This must be
# the last late cell derate that the session sets.
if {$slow_corner} {
    set_timing_derate -late -cell_delay [expr {(1 + $ocv_cell) * (1 + $aging)}]
    set_timing_derate -late -cell_delay [expr {(1 + $ocv_sram) * (1 + $aging)}] [get_lib_cells */fakeram_256x128]
}

# TRANSITION
set_max_transition 150 [current_design]
set_max_transition -clock_path 70 [all_clocks]
