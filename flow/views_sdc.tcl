source flow/corner_libraries.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
read_db $::env(DATABASE)
read_spef $views/mmse_solver.spef

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
tee -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
}

# RESOLVED SDC
# Port budgets name the register nearest the mean clock arrival at this corner, and the grade's derate stands only
# at SS, so each corner gets a file of its own. write_sdc leaves out the units, which go first.
write_sdc -no_timestamp $views/work/sdc_${mode}_$corner.sdc
set written [open $views/work/sdc_${mode}_$corner.sdc]
set text [read $written]
close $written
set resolved [open $views/mmse_solver_${mode}_$corner.sdc w]
puts $resolved "# $mode mode at $corner, resolved by flow/views_sdc.tcl from constraints/$mode.sdc"
puts $resolved "set_units -time ps -capacitance fF"
puts -nonewline $resolved $text
close $resolved
file delete $views/work/sdc_${mode}_$corner.sdc

# BLOCK TIMING
set out [open $views/work/slack_${mode}_$corner.txt w]
puts $out [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "setup_tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $out "unannotated $unannotated"
close $out
