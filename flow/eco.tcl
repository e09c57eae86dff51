set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
file mkdir $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY AT SS, TT AND FF
# Sign-off judges three corners, so the ECO loads all three. The TT and FF view of each group is the one of the
# same release as the SS view. The SRAM has one typical view, read at every corner.
suppress_message STA 1212
define_corners slow typical fast
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
        read_liberty -corner slow $slow
        read_liberty -corner typical [string map {_SS_ _TT_} $slow]
        read_liberty -corner fast [string map {_SS_ _FF_} $slow]
    }
}
foreach corner {slow typical fast} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# The grade's aging derate is global in OpenSTA, so with all corners in one session it would also age TT and FF,
# where sign-off has none. Each repair and report sets it for the corner that it judges.
proc aging_derate {aging} {
    set_timing_derate -late -cell_delay [expr {(1 + $::ocv_cell) * (1 + $aging)}]
    set_timing_derate -late -cell_delay [expr {(1 + $::ocv_sram) * (1 + $aging)}] [get_lib_cells */fakeram_256x128]
}

# Timing as sign-off's functional mode sees it, one corner at a time, with the shift enable low.
proc corner_report {file} {
    file delete $file
    set_case_analysis 0 [get_ports scan_en]
    set summary {}
    foreach corner {slow typical fast} {
        aging_derate [expr {$corner eq "slow" ? $::aging : 0}]
        foreach side {max min} {
            report_checks -scenes $corner -path_delay $side -group_path_count 2 -format full_clock_expanded >> $file
            sta::redirect_string_begin
            report_checks -scenes $corner -path_delay $side -slack_max 0 -group_path_count 100000 -format end
            set ends [sta::redirect_string_end]
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            lappend summary [format "%-8s %-5s worst %8.1f ps, %d endpoints below 0" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst [regexp -all {VIOLATED} $ends]]
        }
        sta::redirect_string_begin
        report_check_types -scenes $corner -max_slew -max_capacitance -violators
        set slews [sta::redirect_string_end]
        report_check_types -scenes $corner -max_slew -max_capacitance -violators -max_count 40 >> $file
        lappend summary [format "%-8s slew  %d pins over" $corner [regexp -all -line {\(VIOLATED\)} $slews]]
    }
    aging_derate $::aging
    set text [join $summary \n]
    puts $text
    set channel [open $file a]
    puts $channel \n$text
    close $channel
}

proc read_extraction {spef} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
    }
}

# Each net's pins, with their cell's master and place. A net whose signature changes loses its wires.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set repair [expr {![info exists ::env(ECO_ROUTE_ONLY)]}]
read_db [expr {$repair ? "$build/10_route.odb" : "$build/11_repaired.odb"}]
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}
set_routing_layers -signal M2-M7 -clock M6-M7

if {$repair} {
    # PARASITICS
    # Extraction drops the router's patches from the database in memory, and detailed routing then found the whole
    # die in violation (1.4 million at 30% of its first round). The routed database is therefore extracted in a
    # session of its own. The resizer estimates the nets that it changes from placement: the guides kept in the
    # routed database do not reach every pin, and estimates from them stop repair_design (RSZ-0074). Every other
    # net keeps its extracted parasitics, read over the estimates.
    set ::env(ECO_EXTRACT_DB) $build/10_route.odb
    set ::env(ECO_EXTRACT_SPEF) $build/11_route.spef
    exec openroad -no_init -threads 4 -exit [file join [file dirname [info script]] eco_extract.tcl] \
        >& $build/reports/11_extract.log
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {slow typical fast} {
        read_spef -corner $corner $build/11_route.spef
    }
    corner_report $build/reports/11_before.rpt

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [net_signatures $block]

    # CLOCK SLEW
    # repair_design leaves clock nets alone, and two leaf buffers of the read tree see 156 and 163 ps at SS, against
    # the 150 ps that sign-off holds every pin to. The BUFx12 that drives such a pin becomes a BUFx24. A master swap
    # outside the resizer leaves the estimator inconsistent (EST-0104), so the parasitics are read again after it.
    sta::redirect_string_begin
    report_check_types -scenes slow -max_slew -violators
    set slews [sta::redirect_string_end]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $slews] {
        set pin [$block findITerm $name]
        if {$pin eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} continue
        set driver [[[$pin getNet] getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
            $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
            puts "[$driver getName] sized up for the slew at $name"
        }
    }
    estimate_parasitics -placement
    foreach corner {slow typical fast} {
        read_spef -corner $corner $build/11_route.spef
    }

    # SLEW AND SETUP AT SS
    # Setup is judged with the shift enable held low and the grade's aging in place, as sign-off's slow corner. The
    # first setup repair stopped at -4.7 ps on two lane[2] operand_sum endpoints, and a second one met them with
    # three resizes.
    set_case_analysis 0 [get_ports scan_en]
    repair_design
    repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6
    repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6
    unset_case_analysis [get_ports scan_en]

    # HOLD AT FF AND TT
    # The enable is free, so that the scan chains keep their hold repair. Without aging, TT and FF are timed as
    # sign-off times them, and the slow corner optimistically.
    aging_derate 0
    repair_timing -hold -hold_margin 5

    # HOLD AT SS
    # With aging back, the slow corner is timed as sign-off times it, and TT and FF pessimistically: this pass adds
    # about 840 buffers, most for FF endpoints within 3 ps.
    aging_derate $aging
    repair_timing -hold -hold_margin 3

    # LEGALIZATION
    # Only new and resized cells may move. Every other placed cell is locked around the legalizer.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # CHANGED NETS
    set changed 0
    dict for {name pins} [net_signatures $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "$changed nets new or changed, their wires removed"

    # The resizer keeps the extracted parasitics of unchanged nets and its estimates of the changed ones. A fresh
    # extraction would give the changed nets, which have no wires now, no parasitics at all (FF hold read -18.6 ps
    # so, where the resizer had +5 ps).
    corner_report $build/reports/11_repaired.rpt
    global_route -end_incremental -congestion_report_file $build/reports/11_congestion.rpt
    write_db $build/11_repaired.odb
}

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
read_extraction $build/11_eco.spef
corner_report $build/reports/11_eco.rpt
