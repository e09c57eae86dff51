set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
file mkdir $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ECO_CORNER)
set step $::env(ECO_STEP)
if {$corner ni {SS TT FF}} {
    error "ECO_CORNER must be SS, TT or FF, not $corner"
}

# LIBERTY OF ONE CORNER
# Each session times one corner, as sign-off does. With several loaded, the port budgets' reference register is
# picked over all of them, and the grade's aging derate, which is global in OpenSTA, would stand at TT and FF too.
# Cell libraries go first, so that the session works in their ps and fF. The TT and FF view of each group is the one
# of the same release as the SS view. The SRAM has one typical view.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}
set_routing_layers -signal M2-M7 -clock M6-M7

# Each net's pins, with their cell's master and place. A net whose signature changes loses its wires.
# Masters are compared without their Vt suffix. The three flavours of each ASAP7 master have the same LEF but for the
# Vt implant layers, so a cell that only changes its Vt stays locked and end_edits keeps its nets' wires. The
# incremental global route still reroutes the nets of any cell swapped while it is open.
proc footprint {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}
}

proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [footprint [$inst getMaster]] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# EDITS
# A session that writes a database notes each cell's master and each net's pins before it edits. In a session that
# adds or resizes cells (ECO_OUTPUT), fill comes out and the incremental global route starts ahead of the parasitics:
# after them, the estimator stops the first repair as inconsistent (EST-0104). A session that only swaps Vt
# (ECO_SWAP_OUTPUT) keeps the fill and every wire, and opens no incremental route.
set swap_only [info exists ::env(ECO_SWAP_OUTPUT)]
if {$swap_only && [info exists ::env(ECO_OUTPUT)]} {
    error "ECO_OUTPUT and ECO_SWAP_OUTPUT are both set"
}
if {[info exists ::env(ECO_OUTPUT)] || $swap_only} {
    if {!$swap_only} {
        remove_fillers
        global_route -start_incremental
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [footprint [$inst getMaster]]
    }
    set signatures [net_signatures]
}

# PARASITICS
# Every session reads ECO_SPEF, the extraction of the routed layout, cut down to the nets that kept their wires. A
# fresh extraction of a later database would lose the coupling to the changed nets, which have no wires until the
# route: on 11_ss.odb, 2,486 unchanged nets read over 1% less capacitance, some 40% less. The changed nets keep the
# placement estimate that is made first, and the resizer estimates the nets that it changes from placement too.
# Names are compared without escapes, which the SPEF writer and the database place differently.
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired [string map {\\ {}} [$net getName]] 1
    }
}
set spef $build/11_$step.spef
set input [open $::env(ECO_SPEF)]
set output [open $spef w]
set names {}
set mapping 0
set copy 1
set kept 0
while {[gets $input line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
        set copy [dict exists $wired [string map {\\ {}} [dict get $names [lindex $line 1]]]]
        incr kept $copy
    } elseif {$mapping} {
        if {[regexp {^([*]\d+) (.*)$} $line -> index name]} {
            dict set names $index $name
        } elseif {$line ne ""} {
            set mapping 0
        }
    } elseif {$line eq "*NAME_MAP"} {
        set mapping 1
    }
    if {$copy} {
        puts $output $line
    } elseif {$line eq "*END"} {
        set copy 1
    }
}
close $input
close $output
if {$kept != [dict size $wired]} {
    error "$::env(ECO_SPEF) holds $kept of the [dict size $wired] nets that have wires in $::env(ECO_INPUT)"
}

proc read_parasitics {} {
    estimate_parasitics -placement
    read_spef $::spef
}
read_parasitics

# CONSTRAINTS
# Read as sign-off reads them: functional mode with the corner's role, and after the parasitics, since the port
# budgets pick their reference register from the clock arrivals. A load that the SDC sets after the first arrival is
# not timed until the parasitics are read again.
# The shift enable stays low through every repair. Sign-off holds it constant in both modes, and times the scan
# inputs' SI checks with it low; on runs/03's layout, freeing it changed no hold endpoint at any corner.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_parasitics
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc corner_report {file} {
    file delete $file
    set summary {}
    foreach label [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $label ,] clock pin
        lappend summary "$::corner $clock budgets count from $pin"
    }
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 2 -format full_clock_expanded >> $file
        lappend summary [format "%s %-5s worst %8.1f ps, %d endpoints below 0" $::corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
            [sta::endpoint_violation_count $side]]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set slews [sta::redirect_string_end]
    report_check_types -max_slew -max_capacitance -violators -max_count 40 >> $file
    lappend summary [format "%s slew  %d pins over" $::corner [regexp -all -line {\(VIOLATED\)} $slews]]
    set text [join $summary \n]
    puts $text
    set channel [open $file a]
    puts $channel \n$text
    close $channel
}

# END OF THE EDITS
# Only new and resized cells may move: every other placed cell, a Vt swap included, is locked around the legalizer.
# The changed nets lose their wires and get new guides from the incremental global route.
proc end_edits {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters $name] && [dict get $::masters $name] eq [footprint [$inst getMaster]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed 0
    set clocks 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $::signatures $name] && [dict get $::signatures $name] eq $pins} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
        if {[$net getSigType] eq "CLOCK"} {
            incr clocks
        }
    }
    puts "$::step: $changed nets new or changed, $clocks of them clock nets, their wires removed"
    global_route -end_incremental -congestion_report_file $::build/reports/11_congestion_$::step.rpt
}
