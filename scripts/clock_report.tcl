set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/6_final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 70.0}]
set verdict "CLOCK REPORT $mode $corner"
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    puts "$verdict FAIL: CORNER must be SS, TT or FF and MODE func or shift"
    exit 1
}

# Sign-off holds register and macro clock pins to 60 ps at TT, below the tree's 70 ps.
set sink_slew_limit [expr {$corner eq "TT" ? 60.0 : $slew_limit}]

# LIBERTY OF ONE CORNER
# Cell libraries go first, so that the session works in their ps and fF. The SRAM has one typical view.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DATABASE
set work build/own/clock_report
file mkdir $work
file copy -force $database $work/design.odb
read_db $work/design.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode every register behind a gate
# would lose its clock. The case value moves from the scan_en port to the flops' SE pins, and the gates' SE is left
# free, as in the functional mode. The tree itself is the same in both.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# PARASITICS
# A SPEF is read when one is given. A routed database is extracted, and a placed one is estimated, with clock wires
# at M5's resistance, since the tree runs mostly on M5 and above.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/design.spef
    read_spef $work/design.spef
    set parasitics "extracted from the routed wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (an estimate)"
}
report_parasitic_annotation

# CLOCK TREE
# Walk from the clock ports through every buffer, inverter and gate. Register and macro clock pins end the walk.
set tree_pins {}
set sinks {}
set cells 0
set nets {}
foreach port {core_clk axi_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $name
        if {![$iterm isInputSignal]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
            lappend sinks $name
            continue
        }
        incr cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "database $database, $mode mode, $corner corner, parasitics $parasitics"
puts "clock tree: $cells cells, [llength $tree_pins] pins, [llength $sinks] register and macro clock pins"

# Every register that the timer knows must hang on the tree that was walked.
set walked [dict create]
foreach name $sinks {
    dict set walked $name 1
}
set missed {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $walked $name]} {
        lappend missed [string map {\\ ""} $name]
    }
}
set misses {}
if {[llength $missed]} {
    puts "off the walked tree: [lrange $missed 0 9]"
    lappend misses "[llength $missed] register clock pins off the tree"
}

# INSERTION DELAY AND SKEW
# The latency of a pin is the late arrival of the rising clock edge, with the derates that the constraints set. The
# skew spans every register and macro of both trees.
set arrivals {}
set unclocked {}
foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [string map {\\ ""} $name]
        continue
    }
    lappend arrivals [list $name $arrival]
}
if {[llength $unclocked]} {
    puts "no clock arrival: [lrange $unclocked 0 9]"
    lappend misses "[llength $unclocked] clock pins without an arrival"
}
if {[llength $arrivals] == 0} {
    puts "$verdict FAIL: no clock arrival at any register"
    exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set latency [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts "latest clock pins:"
foreach entry [lrange [lreverse $arrivals] 0 9] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]]
}
puts "earliest clock pins:"
foreach entry [lrange $arrivals 0 4] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]]
}

# LATENCY HISTOGRAM AND LATE GROUPS
# Sinks in 10 ps bins, then each leaf group whose latest sink is later than TAIL_LIMIT, with the earliest group
# beside them: every stage from the port with its arrival, fanout and routed wire. TAIL_NETS names a file for the
# nets of those paths, which make clock-picture can draw.
set tail_limit [expr {[info exists ::env(TAIL_LIMIT)] ? $::env(TAIL_LIMIT) : 340.0}]
set bins [dict create]
foreach entry $arrivals {
    dict incr bins [expr {int(floor([lindex $entry 1] / 10.0)) * 10}]
}
puts "sinks by clock arrival (10 ps bins):"
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d-%-4d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

proc db_pin {name} {
    return [sta::sta_to_db_pin [get_pins $name]]
}

# Routed length from the wire's segments, vias left out.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                incr length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
            }
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stages from the port down to a sink's net, each {cell master input-arrival output-arrival fanout wire}.
proc stages_to {iterm} {
    set stages {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        set fanout [llength [lsearch -all -inline -not [lmap pin [$net getITerms] {$pin isInputSignal}] 0]]
        if {$driver eq ""} {
            set stages [linsert $stages 0 [list [[lindex [$net getBTerms] 0] getName] port 0.0 0.0 $fanout \
                [wire_length $net]]]
            break
        }
        set inst [$driver getInst]
        set input ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set input $pin
            }
        }
        set in_arrival [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
        set out_arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set stages [linsert $stages 0 [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
            $in_arrival $out_arrival $fanout [wire_length $net]]]
        set net [$input getNet]
    }
    return $stages
}

set groups [dict create]
foreach entry $arrivals {
    set net [[db_pin [lindex $entry 0]] getNet]
    dict lappend groups [$net getName] $entry
}
set late {}
set earliest_group [[[db_pin [lindex $earliest 0]] getNet] getName]
dict for {name entries} $groups {
    if {[lindex $entries end 1] > $tail_limit || $name eq $earliest_group} {
        lappend late [list $name [lindex $entries 0 1] [lindex $entries end 1]]
    }
}
set late [lsort -real -decreasing -index 2 $late]
puts "leaf groups with a sink later than $tail_limit ps: [expr {[llength $late] - 1}], and the earliest group"
foreach group $late {
    lassign $group name first last
    set entries [dict get $groups $name]
    set net [[ord::get_db_block] findNet $name]
    set xs {}
    set ys {}
    foreach entry $entries {
        lassign [[db_pin [lindex $entry 0]] getAvgXY] found x y
        lappend xs [expr {$x / 1000.0}]
        lappend ys [expr {$y / 1000.0}]
    }
    puts [format "group %s: %d sinks, %.1f to %.1f ps, sinks in %.1f x %.1f um at %.1f %.1f, first sink %s" \
        [string map {\\ ""} $name] [llength $entries] $first $last \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [string map {\\ ""} [lindex $entries end 0]]]
    set previous 0.0
    foreach stage [stages_to [db_pin [lindex $entries end 0]]] {
        lassign $stage cell master in_arrival out_arrival fanout wire
        if {$master eq "port"} {
            puts [format "    %-24s %-52s fanout %4d wire %6.1f um" port $cell $fanout $wire]
        } else {
            puts [format "    %-24s %-52s in %6.1f out %6.1f (+%5.1f wire, +%5.1f cell) fanout %4d wire %6.1f um" \
                $master $cell $in_arrival $out_arrival [expr {$in_arrival - $previous}] \
                [expr {$out_arrival - $in_arrival}] $fanout $wire]
        }
        set previous $out_arrival
    }
    puts [format "    %-24s %-52s in %6.1f (+%5.1f wire)" sink [string map {\\ ""} [lindex $entries end 0]] $last \
        [expr {$last - $previous}]]
}
if {[info exists ::env(TAIL_NETS)]} {
    set out [open $::env(TAIL_NETS) w]
    foreach group $late {
        set entries [dict get $groups [lindex $group 0]]
        set iterm [db_pin [lindex $entries end 0]]
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            puts $out [$net getName]
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver $pin
                }
            }
            if {$driver eq ""} break
            set next "NULL"
            foreach pin [[$driver getInst] getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                    set next [$pin getNet]
                }
            }
            set net $next
        }
    }
    close $out
}

# CLOCK TRANSITION
# Every pin of the tree, rise and fall, at its late slew.
set slews {}
foreach name $tree_pins {
    set pin [get_pins $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        puts "$verdict FAIL: no transition at $name"
        exit 1
    }
    set slew [expr {max($rise, $fall)}]
    lappend slews [list $name $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
set slew [lindex $slews 0 1]
puts "largest clock transitions:"
foreach entry [lrange $slews 0 9] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]]
}

# VERDICT
if {$latency > $latency_limit} {
    lappend misses [format "insertion delay %.1f ps over %.0f" $latency $latency_limit]
}
if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps over %.0f" $skew $skew_limit]
}
set sink_names [dict create]
foreach name $sinks {
    dict set sink_names $name 1
}
set over 0
set sinks_over 0
set sink_slew 0.0
foreach entry $slews {
    if {[dict exists $sink_names [lindex $entry 0]]} {
        set sink_slew [expr {max($sink_slew, [lindex $entry 1])}]
    }
    if {[lindex $entry 1] > $slew_limit} {
        incr over
    }
    if {[dict exists $sink_names [lindex $entry 0]] && [lindex $entry 1] > $sink_slew_limit} {
        incr sinks_over
    }
}
if {$over} {
    lappend misses [format "%d tree pins over %.0f ps of transition" $over $slew_limit]
}
if {$sinks_over && $sink_slew_limit < $slew_limit} {
    lappend misses [format "%d register and macro clock pins over %.0f ps of transition" $sinks_over $sink_slew_limit]
}
set figures [format "insertion %.1f ps, skew %.1f ps, transition %.1f ps (%.1f ps at a register or macro)" \
    $latency $skew $slew $sink_slew]
if {[llength $misses]} {
    puts "$verdict FAIL: $figures; [join $misses {, }]"
    exit 1
}
puts "$verdict PASS: $figures"
