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

    # A last SS session moves cells to a higher Vt where SS setup allows, for the idle ratio at SS. ECO_POWER=0 leaves
    # it out.
    if {![info exists ::env(ECO_POWER)] || $::env(ECO_POWER) ne "0"} {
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M6-M7

# MARKERS
# Nets at a marker that the router left, or that sign-off's DRC deck found on a rule that the router does not know,
# lose their wires and are routed again with the changed nets. Clock nets keep theirs, since they hold the trunk rule.
proc router_marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                lappend names $name
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

proc nets_near {x y radius} {
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set radius [expr {round($radius * $::dbu)}]
    set found {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set near 0
        while {!$near && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box xMin] - $radius <= $x && [$box xMax] + $radius >= $x && [$box yMin] - $radius <= $y
                        && [$box yMax] + $radius >= $y} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend found [$net getName]
        }
    }
    return $found
}

proc unroute {names reason} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name, named by $reason"
        }
        if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "$count nets lose their wires: $reason"
}

# Sign-off's DRC markers on this layout, where a sign-off run has already judged it: ECO_DRC_MARKERS names a file with
# one marker a line, its rule and place in µm ("V1.S.2 186.68 197.47"). A clean run has none.
set drc_markers {}
if {[info exists ::env(ECO_DRC_MARKERS)]} {
    set channel [open $::env(ECO_DRC_MARKERS)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            error "unparsed marker line in $::env(ECO_DRC_MARKERS): $line"
        }
        lappend drc_markers {*}$line
    }
    close $channel
}
proc pin_net {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> instance terminal] || [set inst [$::block findInst $instance]] eq "NULL"} {
        error "no instance for the pin $name"
    }
    set pin [$inst findITerm $terminal]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "no net on the pin $name"
    }
    return [[$pin getNet] getName]
}

unroute [router_marker_nets $build/reports/10_route_drc.rpt] "markers of the routing stage"
source flow/macro_edges.tcl
unroute [nets_in_strips $block [macro_edge_blockages $block]] "wires inside the macro edge blockages"
foreach {rule x y} $drc_markers {
    unroute [nets_near $x $y 0.05] "$rule marker at $x $y"
}

# DETAILED ROUTE
# The command is quoted, not braced, so that the report path is substituted before tee runs it. Where markers are
# left, their nets are routed again once, as above. What is then left stays for sign-off's routing check to judge.
# The router can stop on a pin that has lost its access points, on a net that the ECO did not touch (DRT-1231, a
# scan input of a weight-store flop on runs/11's layout, in round 2). That net loses its wires and the route starts
# again, at most three times.
proc route {report} {
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            tee -variable messages "
                detailed_route -output_drc $report -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1
            "
        } error]
        if {!$failed} break
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages]
        if {[llength $pins] == 0 || $attempt == 3} {
            error $error
        }
        unroute [lmap {- name} $pins {pin_net $name}] "pins without access points, attempt $attempt"
    }
    set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} $messages] end]
    if {$violations eq ""} {
        error "no violation count in the router's report"
    }
    puts "detailed route leaves $violations violations"
    return $violations
}
set violations [route $build/reports/11_route_drc.rpt]
if {$violations > 0} {
    unroute [router_marker_nets $build/reports/11_route_drc.rpt] "markers of the ECO route"
    set violations [route $build/reports/11_route_drc_again.rpt]
}
if {$violations > 0} {
    puts "detailed route leaves $violations violations after a second pass, see $build/reports/11_route_drc_again.rpt"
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
