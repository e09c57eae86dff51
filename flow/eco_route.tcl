# ECO ROUTE
# One openroad session: the repaired database's changed nets, and the nets that the caller names, are routed and the
# layout is filled. It runs in a session of its own, started again from 11_repaired.odb when the router stops on a
# pin without access points (below), since a route that stopped so leaves the database in memory damaged: the ECO
# route of runs/16 retried in one session, and its third route stood at 1,517 markers, M2 spacing over the whole
# die, from round 10 to round 20.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]

# ECO_ROUTE_INPUT names the database to route, 11_repaired.odb by default. Fill comes out first, since a database of
# the Vt ECO keeps the routing stage's fill, and goes back after the route.
read_db [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "$build/11_repaired.odb"}]
set block [ord::get_db_block]
remove_fillers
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

proc near_point {x y radius box} {
    return [expr {[$box xMin] - $radius <= $x && [$box xMax] + $radius >= $x && [$box yMin] - $radius <= $y
        && [$box yMax] + $radius >= $y}]
}

proc nets_near {x y radius} {
    set point [lmap value [list $x $y $radius] {expr {round($value * $::dbu)}}]
    return [nets_with_shape $::block [list near_point {*}$point]]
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

source flow/macro_edges.tcl
unroute [router_marker_nets $build/reports/10_route_drc.rpt] "markers of the routing stage"
set strips [macro_edge_blockages $block]
unroute [nets_in_strips $block $strips] "wires inside the macro edge blockages"
foreach {rule x y} $drc_markers {
    unroute [nets_near $x $y 0.05] "$rule marker at $x $y"
}

# Nets of the pins that an earlier session's router stopped on (ECO_ROUTE_PINS, separated by spaces) lose their wires
# before the route, and so does every signal net with a wire within 1 um of such a pin: on runs/19's layout a second
# session with only the pin's own net unrouted stopped on the same pin (lane[1].solver/w_data[212]/SE) in round 0,
# and a third with the nets within 1 um unrouted passed it. A pin named n times clears a radius of 2^(n-1) um.
if {[info exists ::env(ECO_ROUTE_PINS)] && [string trim $::env(ECO_ROUTE_PINS)] ne ""} {
    set names [regexp -all -inline {\S+} $::env(ECO_ROUTE_PINS)]
    unroute [lsort -unique [lmap name $names {pin_net $name}]] "pins without access points in an earlier session"
    set counts [dict create]
    foreach name $names {
        dict incr counts $name
    }
    dict for {name count} $counts {
        regexp {^(.*)/([^/]+)$} $name -> instance terminal
        lassign [[[$block findInst $instance] findITerm $terminal] getAvgXY] - x y
        set radius [expr {2.0 ** ($count - 1)}]
        unroute [nets_near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $radius] \
            "wires within $radius um of the pin $name"
    }
}

# DETAILED ROUTE
# The command is quoted, not braced, so that the report path is substituted before tee runs it. Where markers are
# left, their nets are routed again once, as above. What is then left stays for sign-off's routing check to judge.
proc route {report} {
    tee -variable messages "
        detailed_route -output_drc $report -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1
    "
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

remove_macro_edge_blockages $block $strips

source flow/fill.tcl
write_db $build/11_eco.odb

