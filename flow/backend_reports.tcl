# Clock figures are reported one corner at a time, since a report over both mixes the fast early latency with the
# slow late one.
proc stage_report {file} {
    tee -quiet -file $file report_tns
    foreach command {
        report_wns
        {report_worst_slack -max}
        {report_worst_slack -min}
        report_design_area
    } {
        tee -quiet -append -file $file $command
    }
    foreach corner {slow fast} {
        foreach command [list \
            [list report_clock_skew -scenes $corner] \
            [list report_clock_latency -scenes $corner] \
            [list report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -max_count 40] \
            [list report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded] \
            [list report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded]] {
            tee -quiet -append -file $file $command
        }
    }
}
