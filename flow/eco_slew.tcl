# VT SWAP FOR THE LAST SLEW MISSES
# After the ECO route, the nets that it rerouted are timed from their wires for the first time, and a few can stand
# over the slew limit at SS: 3 pins of up to 154.1 ps on runs/16's layout, all on the output net of one weight-store
# scan flop, where the repair had left none with placement estimates. The driver of each such pin goes to the next
# faster Vt of the same master (RVT to LVT, LVT to SLVT). All three flavours of each ASAP7 master have the same LEF but for the Vt implant layers, so the swap keeps
# the cell's place and every wire, and the extraction of the routed layout stays valid. Clock cells and macros are
# left alone. At most three rounds; what is left is reported, and the corner reports after the session judge hold.
source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {set pin}]
}

set faster {R L L SL}
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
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
puts "$step: [dict size $swapped] drivers swapped, [llength [slew_violators]] pins over the slew limit left"
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_SWAP_OUTPUT)
