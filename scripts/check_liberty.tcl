set views $::env(VIEWS)
set work $::env(WORK)
set corner $::env(CORNER)
set verdict "LIBERTY $corner"

# READ BACK
if {[catch {read_liberty $views/mmse_solver_$corner.lib} message]} {
    puts "$verdict FAIL: read_liberty stopped: $message"
    exit 1
}
set library [sta::find_liberty mmse_solver_$corner]
if {$library eq "NULL" || [$library find_liberty_cell mmse_solver] eq "NULL"} {
    puts "$verdict FAIL: no cell mmse_solver in library mmse_solver_$corner"
    exit 1
}

# PORTS
# The model's pins against the database's signal ports (database.txt and ports.txt, from the LEF read-back).
set expected {}
set ports [open $work/ports.txt]
while {[gets $ports line] >= 0} {
    lassign $line name direction
    dict set expected $name $direction
}
close $ports
set found {}
foreach pin [get_lib_pins mmse_solver_$corner/mmse_solver/*] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    dict set found [get_property $pin name] [get_property $pin direction]
}
set misses {}
dict for {name direction} $expected {
    if {![dict exists $found $name]} {
        lappend misses "no pin $name"
    } elseif {[dict get $found $name] ne $direction} {
        lappend misses "pin $name is [dict get $found $name], the port $direction"
    }
}
foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
        lappend misses "pin $name is not a port of the block"
    }
}
if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
        puts "MISS $miss"
    }
    puts "$verdict FAIL: [llength $misses] pin differences"
    exit 1
}

# WRAPPER
# The model is timed as a top would time it: one instance, each bus joined to a port of the same name.
set buses {}
set indices {}
set bits {}
dict for {name direction} $expected {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set buses $base $direction
        dict lappend indices $base $index
    } else {
        dict set bits $name $direction
    }
}
set declarations {}
set connections {}
dict for {base direction} $buses {
    set range [lsort -integer [dict get $indices $base]]
    lappend declarations "  $direction \[[lindex $range end]:[lindex $range 0]\] $base;"
    lappend connections ".$base\($base\)"
}
dict for {name direction} $bits {
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
}
set wrapper [open $work/wrapper_$corner.v w]
puts $wrapper "module mmse_solver_wrapper ([join [concat [dict keys $buses] [dict keys $bits]] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mmse_solver block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/wrapper_$corner.v
link_design mmse_solver_wrapper

# CONSTRAINTS OF THE WRAPPER
# The block's clocks as its SDC view creates them, propagated, and each port launched or captured at zero against
# core_clk. An ideal clock would take the model's insertion delay off every clock-to-output arc. Output loads are
# those of constraints/common.sdc. No derate or uncertainty: the model carries the block's derates, and
# uncertainty is left out of its arcs.
set sdc [open $views/mmse_solver_func_$corner.sdc]
while {[gets $sdc line] >= 0} {
    if {[string match "create_clock *" $line]} {
        eval $line
    }
}
close $sdc
if {[llength [all_clocks]] != 2} {
    puts "$verdict FAIL: [llength [all_clocks]] clocks created from mmse_solver_func_$corner.sdc"
    exit 1
}
set_propagated_clock [all_clocks]
set data_inputs [get_ports [lsearch -all -inline -not [dict keys [dict filter $expected value input]] *_clk]]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 5 [all_outputs]

# MODEL TIMING AT THE PORTS
source flow/port_timing.tcl
write_port_timing $work/ports_model_$corner.txt
puts "$verdict read: [llength [dict keys $found]] pins, port timing written"
