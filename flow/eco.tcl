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

# VT ECO
# The default ECO (ECO_MODE=swap) first changes only the Vt of cells, which keeps every wire of the routed layout: an
# SS session repairs slew and setup by Vt swaps (flow/eco_vt.tcl). Buffers follow only where the swaps leave slew or
# hold misses (BUFFERS, below); where they were added, or the routing stage left markers, the changed and marked nets
# are routed again (ECO ROUTE, below); otherwise no route runs. The Vt recovery (flow/eco_power.tcl, left out with
# ECO_POWER=0) runs in the background from the Vt session on (VT RECOVERY, below). ECO_MODE=route
# is the repair with buffers and resizing below, whose detailed route took as long as the first one and stopped on
# pins without access points (DRT-1231) in several sessions.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "swap"}]
if {$mode ni {swap route}} {
    error "ECO_MODE must be swap or route, not $mode"
}
proc router_markers {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
if {$mode eq "swap"} {
    extract $build/10_route.odb $build/11_route.spef
    session vt flow/eco_vt.tcl ECO_STEP=vt ECO_CORNER=SS ECO_INPUT=$build/10_route.odb ECO_SPEF=$build/11_route.spef \
        ECO_SWAP_OUTPUT=$build/11_vt.odb
    set power [expr {![info exists ::env(ECO_POWER)] || $::env(ECO_POWER) ne "0"}]

    # VT RECOVERY
    # flow/eco_power.tcl moves cells to a higher Vt where SS setup allows, on 11_vt.odb, in a session of its own
    # beside the buffer sessions and any ECO route, since it took 78 minutes on runs/19. With no ECO route its
    # database is the ECO's; after a route its swaps go onto the routed database (flow/eco_apply_swaps.tcl). The
    # session's exit status goes to a file of its own, which the wait reads.
    proc wait_power {} {
        while {![file exists $::build/logs/11_power.status]} {
            after 10000
        }
        after 1000
        lappend ::sessions [format "%-14s %5.1f min (in the background)" power \
            [expr {([clock seconds] - $::power_start) / 60.0}]]
        set channel [open $::build/logs/11_power.status]
        set status [string trim [read $channel]]
        close $channel
        if {$status ne "0" || ![file exists $::build/11_power_masters.txt]} {
            error "the Vt recovery ended with status $status, see $::build/logs/11_power.log"
        }
    }
    if {$power} {
        file delete $build/11_power_masters.txt $build/logs/11_power.status
        set power_start [clock seconds]
        set power_threads [expr {max(1, [ord::thread_count] / 4)}]
        exec sh -c "env ECO_STEP=power ECO_CORNER=SS ECO_INPUT=$build/11_vt.odb ECO_SPEF=$build/11_route.spef \
            ECO_SWAP_OUTPUT=$build/11_swapped.odb openroad -no_init -threads $power_threads -exit flow/eco_power.tcl \
            > $build/logs/11_power.log 2>&1; echo \$? > $build/logs/11_power.status" &
        puts "session power started in the background, $power_threads threads"
    }

    # BUFFERS
    # Three sessions may add buffers, which swaps cannot replace: at SS for pins still over the slew limit
    # (flow/eco_buffer.tcl), at TT and FF for hold (flow/eco_hold.tcl). On runs/19's route the swapped layout read
    # -6.7 ps of hold at FF on one scan hop from a lockup latch. Each session reads the last one's database; a session
    # that changes no net leaves its input as it was.
    set route_input $build/11_vt.odb
    set changed 0
    set buffer_steps {
        buffer SS flow/eco_buffer.tcl
        hold_tt TT flow/eco_hold.tcl
        hold_ff FF flow/eco_hold.tcl
    }
    foreach {step corner script} $buffer_steps {
        session $step $script ECO_STEP=$step ECO_CORNER=$corner ECO_INPUT=$route_input ECO_SPEF=$build/11_route.spef \
            ECO_OUTPUT=$build/11_$step.odb
        set channel [open $build/logs/11_$step.log]
        set log [read $channel]
        close $channel
        if {![regexp -line "^$step: (\\d+) nets new or changed" $log -> nets]} {
            error "no count of changed nets in the $step session's log"
        }
        if {$nets > 0} {
            set route_input $build/11_$step.odb
            incr changed $nets
        }
    }

    set markers [router_markers $build/reports/10_route_drc.rpt]
    if {$markers == 0 && $changed == 0} {
        if {$power} {
            wait_power
            file copy -force $build/11_swapped.odb $build/11_eco.odb
        } else {
            file copy -force $build/11_vt.odb $build/11_eco.odb
        }
        corner_reports $build/11_eco.odb $build/11_route.spef eco
        puts [join $sessions \n]
        exit
    }
    puts "the routing stage left $markers markers and the buffer sessions changed $changed nets: an ECO route follows"
} else {
    set route_input $build/11_repaired.odb
}

if {$mode eq "route" && ![info exists ::env(ECO_ROUTE_ONLY)]} {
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

# ECO ROUTE
# flow/eco_route.tcl routes in a session of its own. The router can stop on a pin that has lost its access points, on
# a net that the ECO did not touch (DRT-1231, a scan input of a weight-store flop on runs/11's layout, in round 2), and
# a retry in the same session starts from a damaged database. The session is then started again from its input
# (11_repaired.odb, or the last buffer session's database in the Vt ECO) with the nets of every pin so reported, and
# the wires near it, unrouted first, at most six times. ECO_ROUTE_PINS may name such pins, separated by spaces, from
# an earlier run of the stage on the same input.
# Pin names hold backslashes, so the names are split on spaces, never read as a Tcl list.
set pins [expr {[info exists ::env(ECO_ROUTE_PINS)] ? [regexp -all -inline {\S+} $::env(ECO_ROUTE_PINS)] : {}}]

# The pins that a stopped session reported stand in 11_route_pins.txt under the input database's checksum, so a
# stage that was itself stopped starts again with them. A file of another input database is not read.
set pin_file $build/11_route_pins.txt
set repaired_sum [lindex [exec md5sum $route_input] 0]
if {[file exists $pin_file]} {
    set channel [open $pin_file]
    set known [regexp -all -inline {\S+} [read $channel]]
    close $channel
    if {[lindex $known 0] eq $repaired_sum} {
        foreach name [lrange $known 1 end] {
            lappend pins $name
        }
        puts "[expr {[llength $known] - 1}] pins without access points known from an earlier run on this database"
    }
}

for {set attempt 1} {1} {incr attempt} {
    set failed [catch {session route_$attempt flow/eco_route.tcl ECO_ROUTE_INPUT=$route_input \
        ECO_ROUTE_PINS=[join $pins " "]} error]
    if {!$failed} break
    set channel [open $build/logs/11_route_$attempt.log]
    set log [read $channel]
    close $channel
    set new [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $new] == 0 || $attempt == 6} {
        error "ECO route session $attempt failed: $error"
    }
    # A pin met again is named once more, and the next session clears twice the radius around it.
    foreach {- name} $new {
        lappend pins $name
    }
    set channel [open $pin_file.new w]
    puts $channel $repaired_sum
    foreach name $pins {
        puts $channel $name
    }
    close $channel
    file rename -force $pin_file.new $pin_file
    puts "ECO route session $attempt stopped on pins without access points; next session unroutes [llength $pins] pins' nets"
}

# VT RECOVERY ONTO THE ROUTED LAYOUT
if {$mode eq "swap" && $power} {
    wait_power
    session apply flow/eco_apply_swaps.tcl ECO_APPLY_INPUT=$build/11_eco.odb \
        ECO_APPLY_MASTERS=$build/11_power_masters.txt ECO_APPLY_OUTPUT=$build/11_eco.odb
}

# LAST SLEW MISSES AND FINAL TIMING
# flow/eco_slew.tcl moves the driver of any pin over the slew limit at SS to a faster Vt of the same master, which
# keeps every wire, so the extraction stays that of the written database. In the Vt ECO the last session also repairs
# setup by swaps (flow/eco_vt.tcl), since its hold buffers were weighed against their own corner's setup only.
extract $build/11_eco.odb $build/11_eco.spef
session slew [expr {$mode eq "swap" ? "flow/eco_vt.tcl" : "flow/eco_slew.tcl"}] ECO_STEP=slew ECO_CORNER=SS \
    ECO_INPUT=$build/11_eco.odb ECO_SPEF=$build/11_eco.spef ECO_SWAP_OUTPUT=$build/11_eco.odb
corner_reports $build/11_eco.odb $build/11_eco.spef eco
puts [join $sessions \n]
