source flow/corner_libraries.tcl
set views $::env(VIEWS)
set work $::env(WORK)
set mode $::env(MODE)
set verdict "PARASITICS $mode $corner"

# READ BACK
# The netlist without physical cells, the SPEF and the resolved SDC, as a top's timer would read the block.
foreach {step command} [list netlist [list read_verilog $views/mmse_solver.v] link {link_design mmse_solver} \
                            spef [list read_spef $views/mmse_solver.spef] \
                            sdc [list read_sdc $views/mmse_solver_${mode}_$corner.sdc]] {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set messages [sta::redirect_string_end]
    if {$failed} {
        puts "$verdict FAIL: $step stopped: $message"
        exit 1
    }
    if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
        puts "$verdict FAIL: $step: $line"
        exit 1
    }
}

# TIMING
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "$verdict FAIL: no parasitic annotation report"
    exit 1
}
set out [open $work/slack_${mode}_$corner.txt w]
puts $out [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "setup_tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $out "unannotated $unannotated"
close $out
puts "$verdict read: [llength [get_cells *]] instances, $unannotated drivers without parasitics"
