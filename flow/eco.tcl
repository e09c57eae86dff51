set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
file mkdir $build/reports $build/logs

# SESSIONS
# Timing and repair run one corner to an openroad session, as sign-off times them, each session reading the last
# one's database. Extraction runs in a session of its own too, since it drops the router's patches from the database
# in memory, and a detailed route after it found the whole die in violation (1.4 million at 30% of its first round).
set sessions {}
proc session {name script args} {
    set start [clock seconds]
    exec env {*}$args openroad -no_init -threads [ord::thread_count] -exit $script \
        |& tee $::build/logs/11_$name.log >@ stdout 2>@ stderr
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    lappend ::sessions [format "%-14s %5.1f min" $name $minutes]
    puts [format "session %s took %.1f min" $name $minutes]
}

proc extract {database spef} {
    session extract_[file rootname [file tail $database]] flow/eco_extract.tcl ECO_EXTRACT_DB=$database \
        ECO_EXTRACT_SPEF=$spef
}

# Timing of one database at SS, TT and FF, each corner in a session of its own.
proc corner_reports {database spef name} {
    foreach corner {SS TT FF} {
        set step ${name}_[string tolower $corner]
        session $step flow/eco_report.tcl ECO_STEP=$step ECO_CORNER=$corner ECO_INPUT=$database ECO_SPEF=$spef
    }
}

if {![info exists ::env(ECO_ROUTE_ONLY)]} {
    # REPAIR
    # SS repairs slew, setup and hold with the grade's aging in place, TT and FF hold alone. The last SS session
    # judges setup again after the hold buffers.
    extract $build/10_route.odb $build/11_route.spef
    set input $build/10_route.odb
    set steps {
        ss SS flow/eco_slow.tcl
        tt TT flow/eco_hold.tcl
        ff FF flow/eco_hold.tcl
        recheck SS flow/eco_recheck.tcl
    }

    # ECO_POWER=1 moves cells to a higher Vt where SS setup allows, in a last SS session. It still stops on its own
    # final check (runs/10), so it is left out of the default stage.
    if {[info exists ::env(ECO_POWER)]} {
        lappend steps power SS flow/eco_power.tcl
    }
    set last [lindex $steps end-2]
    foreach {step corner script} $steps {
        set output [expr {$step eq $last ? "$build/11_repaired.odb" : "$build/11_$step.odb"}]
        session $step $script ECO_STEP=$step ECO_CORNER=$corner ECO_INPUT=$input ECO_SPEF=$build/11_route.spef \
            ECO_OUTPUT=$output
        set input $output
    }

    # The changed nets have no wires yet, and keep placement estimates.
    corner_reports $build/11_repaired.odb $build/11_route.spef repaired
    puts [join $sessions \n]
    if {[info exists ::env(ECO_REPAIR_ONLY)]} {
        puts "ECO_REPAIR_ONLY is set: the repair stops at $build/11_repaired.odb, before the detailed route"
        exit
    }
}

read_db $build/11_repaired.odb
set_routing_layers -signal M2-M7 -clock M6-M7

# DETAILED ROUTE
# The command is quoted, not braced, so that the report path is substituted before tee runs it.
tee -variable route_messages "
    detailed_route -output_drc $build/reports/11_route_drc.rpt -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1
"
set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} $route_messages] end]
if {$violations eq ""} {
    error "no violation count in the router's report"
}
puts "detailed route leaves $violations violations"
if {$violations > 0} {
    write_db $build/11_detailed.odb
    error "detailed route leaves $violations violations, see $build/reports/11_route_drc.rpt"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
tee -quiet -variable placement_messages {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_messages]} {
    puts $placement_messages
    error "placement is not legal"
}
write_db $build/11_eco.odb

# FINAL TIMING
extract $build/11_eco.odb $build/11_eco.spef
corner_reports $build/11_eco.odb $build/11_eco.spef eco
puts [join $sessions \n]
