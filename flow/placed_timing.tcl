source flow/libraries.tcl
read_db build/flow/8_placed.odb
source $platform/setRC.tcl
source flow/read_constraints.tcl
source flow/check_constraints.tcl
estimate_parasitics -placement
set report build/flow/reports/placed_timing.rpt

# The endpoints with less than the given slack, grouped by the units at both ends of their worst path. The unit is
# the first level of an instance's name, or the port for a path that starts or ends outside.
proc slack_by_unit {title limit} {
    global report
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
    set worst {}
    set count {}
    foreach path $paths {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            lappend ends [expr {[string first / $name] < 0 ? "port $name" : [lindex [split $name /] 0]}]
        }
        set key [join $ends " -> "]
        set slack [get_property $path slack]
        dict incr count $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    set file [open $report a]
    puts $file "\n$title: [llength $paths] endpoints under $limit ps"
    foreach key [lsort [dict keys $worst]] {
        puts $file [format "%8.1f ps %6d endpoints  %s" [dict get $worst $key] [dict get $count $key] $key]
    }
    close $file
}

# FLOW VIEW
# scan_en is free, as the flow repairs it.
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
slack_by_unit "flow view, setup misses by unit" 0

# FUNCTIONAL VIEW
# scan_en held low, as sign-off's functional mode reads the constraints.
set_case_analysis 0 [get_ports scan_en]
set file [open $report a]
puts $file "\nfunctional view: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
close $file
slack_by_unit "functional view, near-critical endpoints by unit" 50
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
unset_case_analysis [get_ports scan_en]

# THRESHOLD VOLTAGE SHARE
# Standard cells without taps, by the kit's Vt suffix. SLVT may be at most 28% of them.
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr flavours $vt
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set file [open $report a]
puts $file "\nthreshold voltage share of $total cells"
dict for {vt number} $flavours {
    puts $file [format "%-4s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $total}]]
}
close $file

# FLOW VIEW PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -20 $report]
