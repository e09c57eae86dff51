# LOAD SPLITTING
# A net whose far loads stand over the slew limit because of its wire, not its driver, gains nothing from a faster
# driver: on runs/20's layout a BUFx12f drove 77 loads in an 11 x 13 um patch of lane 1, 30 ps at its output and
# 154 ps at its far pins at FF, the same in LVT and SLVT. Each such net's loads are cut into groups of at most the
# given size by halving the group along its longer side at the median, and each group gets its own driver:
#  - where the net's driver is a buffer, a copy of it, beside it on the same input net, drives each group but the one
#    nearest the buffer, which keeps it, so the path keeps its one buffer level;
#  - otherwise a BUFx12f buffer, on the net, drives each group.
# New cells stand at their group's centre and are legalised by end_edits (flow/eco_session.tcl); their nets keep the
# placement estimate until the ECO route. Clock nets, macro drivers and ports are left alone. Returns the count of
# new cells.

proc load_location {pin} {
    lassign [[sta::sta_to_db_inst [sta::Pin_instance $pin]] getLocation] x y
    return [list $x $y]
}

# Groups of at most $size pins, each group a list of pins.
proc halve_loads {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set points [lmap pin $pins {list $pin {*}[load_location $pin]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
    return [concat [halve_loads $first $size] [halve_loads $second $size]]
}

proc group_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [load_location $pin] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    return [list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]]
}

proc split_loads {pin_names size} {
    set step $::step
    set nets {}
    foreach name $pin_names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name, which is over its slew limit"
        }
        set net [sta::Pin_net $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [sta::is_clock [lindex $drivers 0]]} {
            puts "$step: $name: net [get_full_name $net] has no single data driver, not split"
            continue
        }
        if {[[[sta::sta_to_db_inst [sta::Pin_instance [lindex $drivers 0]]] getMaster] isBlock]} {
            puts "$step: $name: net [get_full_name $net] is driven by a macro, not split"
            continue
        }
        dict set nets [get_full_name $net] [list $net [lindex $drivers 0]]
    }
    set db [ord::get_db]
    set added 0
    dict for {name entry} $nets {
        lassign $entry net driver
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] <= $size} {
            puts "$step: $name has [llength $loads] loads, no more than a group, not split"
            continue
        }
        set groups [halve_loads $loads $size]
        set driver_inst [sta::sta_to_db_inst [sta::Pin_instance $driver]]
        set driver_master [$driver_inst getMaster]
        set inputs [get_pins -of_objects [sta::Pin_instance $driver] -filter "direction == input"]
        set copy [expr {[regexp {^BUF} [$driver_master getName]] && [llength $inputs] == 1}]
        if {$copy} {
            # The group nearest the buffer keeps it.
            lassign [$driver_inst getLocation] driver_x driver_y
            set nearest 0
            set best 1e30
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [group_centre [lindex $groups $index]] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            set input_net [sta::sta_to_db_net [sta::Pin_net [lindex $inputs 0]]]
            set input_term [[sta::sta_to_db_pin [lindex $inputs 0]] getMTerm]
            set output_term [[sta::sta_to_db_pin $driver] getMTerm]
        }
        set kept 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            lassign [group_centre $group] x y
            set cell_name eco_${step}_buffer_$::split_index
            set net_name eco_${step}_net_$::split_index
            incr ::split_index
            if {!$copy} {
                set dbu [$::block getDbUnitsPerMicron]
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $group \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name $cell_name -net_name $net_name
            } elseif {$index == $nearest} {
                set kept [llength $group]
                continue
            } else {
                set inst [odb::dbInst_create $::block $driver_master $cell_name]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set new_net [odb::dbNet_create $::block $net_name]
                [$inst findITerm [$input_term getName]] connect $input_net
                [$inst findITerm [$output_term getName]] connect $new_net
                foreach pin $group {
                    set iterm [sta::sta_to_db_pin $pin]
                    $iterm disconnect
                    $iterm connect $new_net
                }
            }
            incr added
        }
        puts [format "%s: %s, %d loads: %d groups of at most %d, %s" $step $name [llength $loads] [llength $groups] \
            $size [expr {$copy ? "[$driver_master getName] copied, $kept loads kept on [get_full_name [sta::Pin_instance $driver]]" \
            : "a buffer for each"}]]
    }
    return $added
}
set split_index 0
