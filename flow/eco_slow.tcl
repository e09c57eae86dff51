source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt

# CLOCK NETS
# The two read-tree leaf inputs that see 156 and 163 ps at SS stay as they are. Sizing their driver from BUFx12 to
# BUFx24 rerouted its net (clknet_3_4_0_read_clk) further on M2 and M3, which put both leaves 13 ps later at FF and
# broke hold on the weight store's scan hops into them, while the repair still timed the net from its old extraction.

# SLEW AND SETUP
# The second setup repair met two lane[2] operand_sum endpoints in runs/04, where the first had stopped at -4.7 ps.
# Buffer removal stays off: with it, the repair stopped in its first pass on runs/03's layout (GRT-0703, no route
# segment at a pin), and it would take out the tree stage's hold buffers.
repair_design

# repair_design times the nets that it changes from placement, which reads a long M2 and M3 net faster than the
# extraction does, so a few nets stay over the slew limit (lane[1] write data, 197 ps at SS on runs/11). Each such net
# of a standard cell gets a buffer halfway between its driver and the centre of its loads.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {set pin}]
}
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
set dbu [$block getDbUnitsPerMicron]
set long_done {}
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
    set index [dict size $long_done]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name eco_${step}_slew_buffer_$index -net_name eco_${step}_slew_net_$index
    dict set long_done $name 1
    puts [format "%s: buffer at %.1f %.1f um on %s, %d loads" $step $x $y $name [llength $loads]]
}
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6 -skip_buffer_removal
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6 -skip_buffer_removal

# HOLD
repair_timing -hold -hold_margin 5

end_edits
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_OUTPUT)
