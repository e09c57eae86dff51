source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt

# INCREMENTAL ROUTE CLOSED
# The global router reroutes every net of a cell whose master changes while its incremental mode is open, and takes
# away the net's wires, a Vt swap's too: a first run of this session wrote 51,140 nets with wires of 109,131, where
# its input had 106,879, and read afresh it was at -72.6 ps at SS. No net changes here, so the mode is closed first.
# A swap-only session (ECO_SWAP_OUTPUT) never opens it.
if {!$swap_only} {
    global_route -end_incremental
}
set wired_before 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired_before
    }
}

# VT COUNTS AND LEAKAGE
# Cells are counted as scripts/vt_share counts them, and leakage is in mW as report_power groups it.
proc vt_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc leakage {} {
    lassign [sta::design_power [sta::cmd_scene]] - - - - - - sequential - - - combinational - - - clock - - - macro
    return [list [expr {1e3 * ($sequential + $combinational + $clock)}] [expr {1e3 * $macro}]]
}

proc slack_through {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set counts_before [vt_counts]
lassign [leakage] cells_before macro_before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# LEAKAGE OF EACH LIBRARY CELL
# The mean over the Liberty's leakage states orders the swaps. It is the corner's, as read by eco_session.tcl.
set cell_leakage {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
        set liberty [open "|zcat -f [string map [list _SS_ _${corner}_] $slow]"]
        set in_leakage 0
        while {[gets $liberty line] >= 0} {
            if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
                set sum 0.0
                set states 0
                set in_leakage 0
            } elseif {[regexp {^\s*leakage_power \(\)} $line]} {
                set in_leakage 1
            } elseif {$in_leakage && [regexp {^\s*value : ([-0-9.eE+]+);} $line -> value]} {
                set in_leakage 0
                set sum [expr {$sum + $value}]
                incr states
                dict set cell_leakage $cell [expr {$sum / $states}]
            }
        }
        close $liberty
    }
}

# CANDIDATES
# Flops, latches, clock gates, taps, fill and decap keep their Vt, as does any cell with a pin in the clock network:
# a slower clock path would move hold at every corner. All three flavours of each master have the same LEF apart
# from the Vt implant layers, so a swap keeps the placement and the wires.
set next_vt {SL L L R}
set candidates {}
set kept_out [dict create sequential 0 clock 0 physical 0]
foreach cell [get_cells *] {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [get_property $cell ref_name] -> base flavour]} continue
    if {[regexp {^(DECAP|TAPCELL|FILLER)} $base]} {
        dict incr kept_out physical
        continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
        dict incr kept_out sequential
        continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} {
            set clocked 1
        }
    }
    foreach term [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        dict incr kept_out clock
        continue
    }
    lappend candidates [list $cell $base $flavour]
}
puts "$step: [llength $candidates] candidates; kept out: [join [lmap {kind count} $kept_out {list $count $kind}] {, }]"

# SWEEPS
# Cells go up one Vt in batches, the largest leakage saving first. A cell is swapped if the worst setup slack through
# it is above the margin, and every batch is timed in full: where an endpoint then falls below the margin, or below
# its slack before the sweeps if that was lower, the batch's cells on its worst path go back. Timing each cell alone
# took a quarter of a second a trial on this design.
set margin 10.0
set batch 2000
set floors {}
foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set floors [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
}

proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {set pin}]
}
set violators_before [limit_violators]

# The drivers of a net with a pin already over its limit keep their Vt, since the undo below only guards pins that
# the sweeps put over. On runs/19 an output port buffer's input stood at 173.5 ps at SS before the recovery and at
# 234.1 ps in sign-off after it.
set held {}
foreach name $violators_before {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name, which is over its slew or capacitance limit"
    }
    foreach driver [get_pins -quiet -of_objects [sta::Pin_net $pin] -filter "direction == output"] {
        dict set held [get_full_name [sta::Pin_instance $driver]] 1
    }
}
set candidates [lmap candidate $candidates {
    if {[dict exists $held [get_full_name [lindex $candidate 0]]]} continue
    set candidate
}]
puts "$step: [dict size $held] drivers of nets over their limits keep their Vt"

# Cells in the dict go back to their master there, on the worst path to each endpoint that is too low or loading a
# net of it, and ahead of each pin newly over its limit, until none is left on such a path. The endpoints' floors are the margin, or their
# slack before the sweeps if that was lower.
proc restore_low {originals} {
    global margin floors violators_before
    set restored {}
    while 1 {
        set undone 0
        foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
            set endpoint [get_full_name [$end pin]]
            set floor [expr {[dict exists $floors $endpoint] ? [dict get $floors $endpoint] : $margin}]
            if {[sta::time_sta_ui [$end slack]] >= $floor - 0.1} continue
            # A swapped cell that only loads a net of the path changes its delay too, by its input capacitance.
            set cells {}
            foreach pin [[$end path] pins] {
                lappend cells [sta::Pin_instance $pin]
                if {[sta::Pin_is_driver $pin]} {
                    foreach load [get_pins -quiet -of_objects [sta::Pin_net $pin]] {
                        lappend cells [sta::Pin_instance $load]
                    }
                }
            }
            foreach cell $cells {
                if {[dict exists $originals $cell]} {
                    replace_cell $cell [dict get $originals $cell]
                    dict unset originals $cell
                    lappend restored $cell
                    incr undone
                }
            }
        }
        foreach pin [limit_violators] {
            if {$pin in $violators_before} continue
            set found [sta::find_pin $pin]
            if {$found eq "NULL"} {
                error "no pin $pin, which is over its slew or capacitance limit"
            }
            foreach driver [get_pins -quiet -of_objects [sta::Pin_net $found] -filter "direction == output"] {
                set cell [sta::Pin_instance $driver]
                if {[dict exists $originals $cell]} {
                    replace_cell $cell [dict get $originals $cell]
                    dict unset originals $cell
                    lappend restored $cell
                    incr undone
                }
            }
        }
        if {$undone == 0} {
            return $restored
        }
    }
}

set swaps [dict create]
proc sweep {candidates} {
    global margin batch next_vt cell_leakage swaps
    set order {}
    foreach candidate $candidates {
        lassign $candidate cell base flavour
        set target ${base}_ASAP7_75t_[dict get $next_vt $flavour]
        set saving [expr {[dict get $cell_leakage ${base}_ASAP7_75t_$flavour] - [dict get $cell_leakage $target]}]
        lappend order [list $cell $base $flavour $target $saving]
    }
    set order [lsort -real -decreasing -index 4 $order]
    set rejected 0
    for {set first 0} {$first < [llength $order]} {incr first $batch} {
        set originals {}
        foreach candidate [lrange $order $first [expr {$first + $batch - 1}]] {
            lassign $candidate cell base flavour target
            if {[slack_through $cell] > $margin} {
                dict set originals $cell ${base}_ASAP7_75t_$flavour
            } else {
                incr rejected
            }
        }
        foreach candidate [lrange $order $first [expr {$first + $batch - 1}]] {
            lassign $candidate cell base flavour target
            if {[dict exists $originals $cell]} {
                replace_cell $cell $target
            }
        }
        set restored [restore_low $originals]
        incr rejected [llength $restored]
        foreach candidate [lrange $order $first [expr {$first + $batch - 1}]] {
            lassign $candidate cell base flavour
            if {![dict exists $originals $cell] || $cell in $restored} continue
            set from [expr {[dict exists $swaps $cell] ? [lindex [dict get $swaps $cell] 0] : $flavour}]
            dict set swaps $cell [list $from [dict get $next_vt $flavour]]
        }
        puts [format "%s: %d of %d cells, %d swapped, %d undone, worst setup %.1f ps" $::step \
            [expr {min($first + $batch, [llength $order])}] [llength $order] \
            [expr {[dict size $originals] - [llength $restored]}] [llength $restored] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
    return $rejected
}

# SLVT cells that reach LVT in the first sweep try RVT in the second.
set rejected [sweep $candidates]
set second {}
dict for {name change} $swaps {
    if {$change eq {SL L}} {
        lappend second [list $name [regsub {_ASAP7_75t_L$} [get_property $name ref_name] {}] L]
    }
}
incr rejected [sweep $second]

# PARASITICS READ AGAIN
# The result is judged on parasitics read as the next session reads them, which can be slower than the session's
# view of the nets of swapped cells: read once, with one undo after it, 317 cells went back and 7 endpoints were
# still too low. The read and the undo repeat until no cell goes back.
set originals {}
dict for {cell change} $swaps {
    dict set originals $cell [regsub {_[A-Z]+$} [get_property $cell ref_name] _[lindex $change 0]]
}
set restored {}
while 1 {
    read_parasitics
    set back [restore_low $originals]
    if {[llength $back] == 0} break
    foreach cell $back {
        dict unset originals $cell
        dict unset swaps $cell
        lappend restored $cell
    }
}
proc low_endpoints {} {
    global margin floors
    set low {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        set endpoint [get_full_name [$end pin]]
        if {[sta::time_sta_ui [$end slack]] < [expr {[dict exists $floors $endpoint] ? [dict get $floors $endpoint] :
                $margin}] - 0.1} {
            lappend low [$end pin]
        }
    }
    return $low
}

# An endpoint can stay too low with no swapped cell on its worst path or on that path's nets (33 of them on runs/11's
# layout, 1.8 ps below their floors). Every swapped cell in its fan-in cone, and on the nets that the cone drives,
# then goes back.
while 1 {
    set low [low_endpoints]
    if {[llength $low] == 0} break
    set cone {}
    foreach cell [get_fanin -to $low -flat -only_cells] {
        lappend cone $cell
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [sta::Pin_net $output]] {
                lappend cone [sta::Pin_instance $load]
            }
        }
    }
    set back 0
    foreach cell $cone {
        if {[dict exists $originals $cell]} {
            replace_cell $cell [dict get $originals $cell]
            dict unset originals $cell
            dict unset swaps $cell
            lappend restored $cell
            incr back
        }
    }
    puts "$step: [llength $low] endpoints too low, $back swapped cells of their fan-in cones go back"
    if {$back == 0} break
    read_parasitics
}
set low [llength $low]

# REPORT
set changes [dict create {SL L} 0 {L R} 0 {SL R} 0]
dict for {name change} $swaps {
    dict incr changes $change
}
set counts_after [vt_counts]
lassign [leakage] cells_after macro_after
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary {}
lappend summary [format "%s: swapped SLVT to LVT %d, LVT to RVT %d, SLVT to RVT %d; %d trials refused, margin %.0f ps" \
    $step [dict get $changes {SL L}] [dict get $changes {L R}] [dict get $changes {SL R}] $rejected $margin]
lappend summary "$step: [llength $restored] cells restored after the parasitics were read again"
foreach {label counts} [list before $counts_before after $counts_after] {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    lappend summary [format "%s: %-6s SLVT %d, LVT %d, RVT %d; SLVT %.1f%% of %d standard cells" $step $label \
        [dict get $counts SL] [dict get $counts L] [dict get $counts R] $share $total]
}
lappend summary [format "%s: %s standard-cell leakage %.3f mW before, %.3f mW after (SRAM %.3f mW, typical view)" \
    $step $corner $cells_before $cells_after $macro_after]
lappend summary [format "%s: %s worst setup %.1f ps before, %.1f ps after; worst hold %.1f ps before, %.1f ps after" \
    $step $corner $setup_before $setup_after $hold_before $hold_after]
set new_violators 0
foreach pin [limit_violators] {
    if {$pin ni $violators_before} {
        incr new_violators
    }
}
lappend summary "$step: $new_violators pins newly over their slew or capacitance limit"
lappend summary "$step: $low endpoints below the margin, or below their slack before if that was lower"
puts [join $summary \n]
set channel [open $build/reports/11_${step}_swaps.rpt w]
puts $channel [join $summary \n]
dict for {name change} $swaps {
    puts $channel "[get_full_name $name] [join $change { to }]"
}
close $channel

# The swaps by database name and new master, for flow/eco_apply_swaps.tcl.
set channel [open $build/11_${step}_masters.txt w]
dict for {name change} $swaps {
    puts $channel "[[sta::sta_to_db_inst $name] getName] [get_property $name ref_name]"
}
close $channel
report_power > $build/reports/11_${step}_power.rpt
if {$low > 0 || $new_violators > 0} {
    error "$step: the swaps leave $low endpoints too low and $new_violators pins over their limits"
}

# NETS AND WIRES
# The cells keep their places, so there is no legalization, and every net must keep its pins and its wires.
set changed 0
dict for {name pins} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
        incr changed
    }
}
set wired_after 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired_after
    }
}
puts "$step: $changed nets changed; $wired_after nets with wires, $wired_before before the swaps"
if {$changed > 0 || $wired_after != $wired_before} {
    error "$step: the swaps changed $changed nets and left $wired_after nets with wires of $wired_before"
}
corner_report $build/reports/11_$step.rpt
write_db [expr {$swap_only ? $::env(ECO_SWAP_OUTPUT) : $::env(ECO_OUTPUT)}]
