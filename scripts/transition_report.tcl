set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/results/6_final.spef"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set data_limit [expr {[info exists ::env(DATA_LIMIT)] ? $::env(DATA_LIMIT) : 150.0}]
set clock_limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 70.0}]
source flow/corner_libraries.tcl
set title "TRANSITION REPORT $mode $corner"
if {$mode ni {func shift}} {
    puts "$title FAIL: MODE must be func or shift"
    exit 1
}

# DATABASE AND PARASITICS
read_db $database
set block [ord::get_db_block]
read_spef $spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode the pins behind every gate
# would get no transition. As in scripts/clock_report.tcl, the case value moves from the scan_en port to the flops'
# SE pins.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}
tee -quiet -variable annotation {report_parasitic_annotation}

# CLOCK NETWORK
# Walk from the clock ports through every buffer, inverter and gate, as scripts/clock_report.tcl does. Every pin on
# a walked net is a pin of the tree, and the register and macro clock pins that end the walk are its sinks. A
# gate's other inputs, such as a clock gate's enable, are data pins.
set clock_class [dict create]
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
        dict set clock_class $iterm "clock tree"
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
            dict set clock_class $iterm "clock sinks"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# TRANSITIONS
# The late transition of every signal pin and port, the larger of rise and fall.
set classes {"clock tree" "clock sinks" "cell pins" "macro pins" "ports"}
set limits [dict create "clock tree" $clock_limit "clock sinks" $clock_limit "cell pins" $data_limit \
                "macro pins" $data_limit "ports" $data_limit]
set slews [dict create]
foreach class $classes {
    dict set slews $class {}
}
proc late_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}
set unread 0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
    set inst [$instances next]
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $clock_class $iterm]} {
            set class [dict get $clock_class $iterm]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            set class "macro pins"
        } else {
            set class "cell pins"
        }
        set slew [late_slew $pin]
        if {$slew eq ""} {
            incr unread
            continue
        }
        dict lappend slews $class [list [get_full_name $pin] $slew]
    }
    $pins finish
}
$instances finish
foreach port [get_ports *] {
    if {[get_full_name $port] in {core_clk axi_clk}} continue
    set slew [late_slew [sta::get_port_pin $port]]
    if {$slew eq ""} {
        incr unread
        continue
    }
    dict lappend slews "ports" [list [get_full_name $port] $slew]
}

# REPORT
puts "database $database, $mode mode, $corner corner, parasitics $spef"
puts [string trim $annotation]
puts [format "limits: data %.0f ps, clock %.0f ps" $data_limit $clock_limit]
puts [format "%-12s %8s %10s %11s" class pins "max (ps)" "over limit"]
set over [dict create data 0 clock 0]
set worst [dict create data 0.0 clock 0.0]
foreach class $classes {
    set entries [lsort -real -decreasing -index 1 [dict get $slews $class]]
    dict set slews $class $entries
    set limit [dict get $limits $class]
    set count 0
    foreach entry $entries {
        if {[lindex $entry 1] > $limit} {
            incr count
        }
    }
    set kind [expr {[string match "clock*" $class] ? "clock" : "data"}]
    dict incr over $kind $count
    set largest [expr {[llength $entries] ? [lindex $entries 0 1] : 0.0}]
    dict set worst $kind [expr {max([dict get $worst $kind], $largest)}]
    puts [format "%-12s %8d %10.1f %11d" $class [llength $entries] $largest $count]
}
if {$unread} {
    puts "pins without a transition (unconnected or constant): $unread"
}
foreach class $classes {
    puts "largest transitions, $class:"
    foreach entry [lrange [dict get $slews $class] 0 9] {
        puts [format "  %7.1f ps  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]]
    }
}

# The timer's own list takes the Liberty limits too (the SRAM's is 227 ps). It holds clock pins to the data limit,
# not to the clock-path one, so its count can be below the classes' counts.
tee -quiet -variable violators {report_check_types -max_slew -violators}
set timer_pins {}
foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t][^\n]*\(VIOLATED\)$} $violators] {
    lappend timer_pins [string map {\\ ""} $pin]
}
puts "max-slew violators by report_check_types: [llength $timer_pins]"
foreach pin $timer_pins {
    puts "  $pin"
}
puts [format "$title: data %d pins over %.0f ps (largest %.1f ps), clock %d pins over %.0f ps (largest %.1f ps)" \
          [dict get $over data] $data_limit [dict get $worst data] [dict get $over clock] $clock_limit \
          [dict get $worst clock]]
