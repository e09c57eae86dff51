# SLEW BUFFERS
# The resizer times the nets that it changes from placement, which reads a long M2 and M3 net faster than the
# extraction does, so a few nets stay over the slew limit (lane[1] write data, 197 ps at SS on runs/11). Each such net
# of a standard cell gets a buffer halfway between its driver and the centre of its loads. Returns the count.
source flow/vt_swaps.tcl
proc slew_buffers {} {
    set step $::step
    set long_nets {}
    foreach name [slew_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name, which is over its slew limit"
        }
        set net [sta::Pin_net $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [sta::is_clock [lindex $driver 0]]} continue
        if {[[[sta::sta_to_db_inst [sta::Pin_instance [lindex $driver 0]]] getMaster] isBlock]} continue
        dict set long_nets [get_full_name $net] [list $net [lindex $driver 0]]
    }
    set dbu [$::block getDbUnitsPerMicron]
    set index 0
    dict for {name entry} $long_nets {
        lassign $entry net driver
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set x 0.0
        set y 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [sta::Pin_instance $load]] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        lassign [[sta::sta_to_db_inst [sta::Pin_instance $driver]] getLocation] driver_x driver_y
        set x [expr {($driver_x + $x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $y / [llength $loads]) / 2.0 / $dbu}]
        # Without names of its own, insert_buffer crashed while making them (signal 11 in makeNewInstName).
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads -location [list $x $y] \
            -buffer_name eco_${step}_slew_buffer_$index -net_name eco_${step}_slew_net_$index
        puts [format "%s: buffer at %.1f %.1f um on %s, %d loads" $step $x $y $name [llength $loads]]
        incr index
    }
    return $index
}
