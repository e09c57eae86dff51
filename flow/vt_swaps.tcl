# VT SWAPS FOR SLEW
# The driver of each pin over the slew limit goes to the next faster Vt of the same master (RVT to LVT, LVT to
# SLVT). All three flavours of each ASAP7 master have the same LEF but for the Vt implant layers, so a swap keeps the
# cell's place and every wire, and the extraction of the routed layout stays valid. Clock cells and macros are left
# alone. At most the given number of rounds; the count of pins still over the limit is returned.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {set pin}]
}

proc slew_swaps {rounds} {
    set step $::step
    set faster {R L L SL}
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_violators]
        if {[llength $pins] == 0} break
        set changed 0
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "no pin $name, which is over its slew limit"
            }
            foreach driver [get_pins -quiet -of_objects [sta::Pin_net $pin] -filter "direction == output"] {
                set cell [sta::Pin_instance $driver]
                set master [get_property $cell ref_name]
                if {[sta::is_clock $driver] || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
                    puts "$step: $name: driver [get_full_name $cell] ($master) is not swapped"
                    continue
                }
                if {![dict exists $faster $flavour]} {
                    puts "$step: $name: driver [get_full_name $cell] ($master) has no faster Vt"
                    continue
                }
                set target ${base}_ASAP7_75t_[dict get $faster $flavour]
                replace_cell $cell $target
                dict set swapped [get_full_name $cell] [list $master $target]
                puts [format "%s: round %d: %s over its limit, driver %s %s to %s" $step $round $name \
                    [get_full_name $cell] $master $target]
                incr changed
            }
        }
        if {$changed == 0} break
    }
    set left [llength [slew_violators]]
    puts "$step: [dict size $swapped] drivers swapped for slew, $left pins over the slew limit left"
    return $left
}

# VT SWAPS FOR SETUP
# The resizer's own Vt move needs the incremental global route open (EST-0104 without it), and that route would take
# the wires of every swapped cell's nets. In its place, each round takes the worst path to every endpoint within the
# margin and moves each combinational cell and launching register on it to the next faster Vt, then times again.
# Clock cells and macros are left alone. Returns the worst setup slack in ps.
proc setup_swaps {rounds margin} {
    set step $::step
    set faster {R L L SL}
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [sta::time_ui_sta $margin]]
        if {[llength $paths] == 0} break
        set cells {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
                set cell [sta::Pin_instance $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} continue
                if {![dict exists $faster $flavour]} continue
                dict set cells [get_full_name $cell] [list $cell ${base}_ASAP7_75t_[dict get $faster $flavour]]
            }
        }
        if {[dict size $cells] == 0} break
        dict for {name entry} $cells {
            replace_cell {*}$entry
        }
        incr swapped [dict size $cells]
        puts [format "%s: setup round %d: %d paths within %s ps, %d cells to a faster Vt, worst now %.1f ps" $step \
            $round [llength $paths] $margin [dict size $cells] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "%s: %d cells swapped for setup, worst setup %.1f ps" $step $swapped $worst]
    return $worst
}
