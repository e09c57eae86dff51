# CLOSING ECO ON THE ROUTED LAYOUT
# Stage 12 reads the ECO's routed database (11_eco.odb) and its extraction (11_eco.spef) and writes 12_close.odb,
# which the final views read. Its sessions run the ECO's scripts with BUILD set to a folder of its own (close/), so
# that the files that they name 11_* stay apart from the ECO's:
#  - the Vt recovery (flow/eco_power.tcl), in the background from the start, beside the steps up to the route;
#    ECO_POWER=0 leaves it out;
#  - the pins over the slew limit at FF, TT and SS, one session a corner (flow/eco_slew_pins.tcl): the ECO repairs
#    slew at SS only, and on runs/20's layout 10 pins of one wire-bound net stood over it at FF alone;
#  - an SS session that gives those nets' loads drivers of their own (flow/eco_split.tcl), and an ECO route of the
#    changed nets (flow/eco_route.tcl), only where it changed a net;
#  - the recovery's swaps onto the routed database (flow/eco_apply_swaps.tcl), a new extraction, an SS session that
#    repairs slew and setup by Vt swaps (flow/eco_vt.tcl), and TT and FF sessions that repair slew by Vt swaps
#    (flow/eco_slew.tcl); every swap keeps the wires, so the extraction stays that of the written database;
#  - the corner reports at SS, TT and FF (close/reports/11_close_*.rpt).
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set close $build/close
file mkdir $close/logs $close/reports
set input $build/11_eco.odb
set input_spef $build/11_eco.spef
set output $build/12_close.odb
foreach file [list $input $input_spef] {
    if {![file exists $file]} {
        error "no $file: the ECO stage has not run"
    }
}

set sessions {}
proc session {name script args} {
    set start [clock seconds]
    exec env BUILD=$::close {*}$args openroad -no_init -threads [ord::thread_count] -exit $script \
        |& tee $::close/logs/$name.log >@ stdout 2>@ stderr
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    lappend ::sessions [format "%-14s %5.1f min" $name $minutes]
    puts [format "session %s took %.1f min" $name $minutes]
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# VT RECOVERY
# It took 78 minutes on runs/19's layout at three threads; a third of the stage's threads serve it here.
set power [expr {![info exists ::env(ECO_POWER)] || $::env(ECO_POWER) ne "0"}]
if {$power} {
    file delete $close/11_power_masters.txt $close/logs/power.status
    set power_start [clock seconds]
    set power_threads [expr {max(1, [ord::thread_count] / 3)}]
    exec sh -c "env BUILD=$close ECO_STEP=power ECO_CORNER=SS ECO_INPUT=$input ECO_SPEF=$input_spef \
        ECO_SWAP_OUTPUT=$close/power.odb openroad -no_init -threads $power_threads -exit flow/eco_power.tcl \
        > $close/logs/power.log 2>&1; echo \$? > $close/logs/power.status" &
    puts "session power started in the background, $power_threads threads"
}

# SLEW MISSES AT EACH CORNER
set pin_files {}
foreach corner {FF TT SS} {
    set name pins_[string tolower $corner]
    session $name flow/eco_slew_pins.tcl ECO_STEP=$name ECO_CORNER=$corner ECO_INPUT=$input ECO_SPEF=$input_spef \
        ECO_PINS_OUTPUT=$close/$name.txt
    lappend pin_files $close/$name.txt
}

# LOAD SPLITTING AND ECO ROUTE
session split flow/eco_split.tcl ECO_STEP=split ECO_CORNER=SS ECO_INPUT=$input ECO_SPEF=$input_spef \
    ECO_SPLIT_PINS=[join $pin_files " "] ECO_OUTPUT=$close/split.odb
if {![regexp -line {^split: (\d+) nets new or changed} [read_file $close/logs/split.log] -> changed]} {
    error "no count of changed nets in the split session's log"
}
if {$changed == 0} {
    puts "the split session changed no net: no route"
    file copy -force $input $close/routed.odb
} else {
    # As in the ECO stage (flow/eco.tcl): a session that stops on a pin without access points (DRT-1231) is started
    # again from its input with the nets near each pin so reported unrouted, at most six times. The route session
    # writes close/11_eco.odb.
    set pins {}
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {session route_$attempt flow/eco_route.tcl ECO_ROUTE_INPUT=$close/split.odb \
            ECO_ROUTE_PINS=[join $pins " "]} error]
        if {!$failed} break
        set new [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
            [read_file $close/logs/route_$attempt.log]]
        if {[llength $new] == 0 || $attempt == 6} {
            error "ECO route session $attempt failed: $error"
        }
        foreach {- name} $new {
            lappend pins $name
        }
        puts "ECO route session $attempt stopped on pins without access points; next session unroutes [llength $pins] pins' nets"
    }
    file rename -force $close/11_eco.odb $close/routed.odb
}

# VT RECOVERY ONTO THE ROUTED LAYOUT
if {$power} {
    while {![file exists $close/logs/power.status]} {
        after 10000
    }
    after 1000
    lappend sessions [format "%-14s %5.1f min (in the background)" power \
        [expr {([clock seconds] - $power_start) / 60.0}]]
    set status [string trim [read_file $close/logs/power.status]]
    if {$status ne "0" || ![file exists $close/11_power_masters.txt]} {
        error "the Vt recovery ended with status $status, see $close/logs/power.log"
    }
    session apply flow/eco_apply_swaps.tcl ECO_APPLY_INPUT=$close/routed.odb \
        ECO_APPLY_MASTERS=$close/11_power_masters.txt ECO_APPLY_OUTPUT=$output
} else {
    file copy -force $close/routed.odb $output
}

# LAST REPAIR BY VT SWAPS AND CORNER REPORTS
session extract flow/eco_extract.tcl ECO_EXTRACT_DB=$output ECO_EXTRACT_SPEF=$close/close.spef
session slew_ss flow/eco_vt.tcl ECO_STEP=slew_ss ECO_CORNER=SS ECO_INPUT=$output ECO_SPEF=$close/close.spef \
    ECO_SWAP_OUTPUT=$output
foreach corner {TT FF} {
    set name slew_[string tolower $corner]
    session $name flow/eco_slew.tcl ECO_STEP=$name ECO_CORNER=$corner ECO_INPUT=$output ECO_SPEF=$close/close.spef \
        ECO_SWAP_OUTPUT=$output
}
foreach corner {SS TT FF} {
    set name close_[string tolower $corner]
    session $name flow/eco_report.tcl ECO_STEP=$name ECO_CORNER=$corner ECO_INPUT=$output ECO_SPEF=$close/close.spef
}
puts [join $sessions \n]
