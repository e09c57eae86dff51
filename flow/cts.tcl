set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
file mkdir $build/reports
source flow/backend_corners.tcl
read_db $build/8_placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
source flow/read_constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}

# The platform estimates clock wires at 51 ohm/um. The tree's upper levels run on M6 and M7 and its leaves mostly on
# M4 and M5, so M5's figure is the better average.
set_wire_rc -clock -layer M5

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]]
}

# The tree builder's dummy loads have no output net.
proc clock_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

# Registers below a clock net, through buffers and gates.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [clock_loads $net] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc median_latency {pins} {
    set times {}
    foreach pin [lrange $pins 0 199] {
        set time [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set times [lsort -real $times]
    return [lindex $times [expr {[llength $times] / 2}]]
}

# A chain of buffers stacked at a pin, between the pin and the net that fed it.
proc delay_chain {pin feed stages name} {
    lassign [$pin getAvgXY] found x y
    $pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $::block [$::db findMaster BUFx12_ASAP7_75t_L] ${name}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${name}_net_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        set feed $net
    }
    $pin connect $feed
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. They come off the
# tree and go back on after it, each on a buffer of its own.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [[$pin getNet] getName]
        $pin disconnect
    }
}

# BANK CLOCK GATES
# Synthesis maps every enable to ICGx1 in RVT, about 45 ps at SS with its tree behind it. Clock cells are LVT by the
# floorplan's rule, and each bank gate drives a tree of its own, so every gate below the trunk becomes ICGx2 in LVT.
set bank_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
        incr bank_gates
    }
}
puts "$bank_gates bank gates resized to ICGx2_ASAP7_75t_L"

# INPUT PORT BUFFERS
# An input that meets logic gets a buffer first, so that the port's load is one known pin. The clocks, inputs that
# go straight to registers and those whose loads are buffers already (scan_en feeds its own buffer tree) are left.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {core_clk axi_clk}} continue
    set bare 0
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isInputSignal] && ![string match BUF* [$master getName]] && ![$master isSequential]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L \
            -buffer_name input_[regsub -all {\W} [$bterm getName] _] -net_name input_[regsub -all {\W} [$bterm getName] _]_y
        incr port_buffers
    }
}
puts "$port_buffers input ports buffered"

# UNIT CLOCK GATES
# Gates on the trunk move to the middle of what they clock, so that the trunk carries the clock to each unit and
# the unit's own tree stays short. They are sized up because each drives the top of a tree.
foreach clock {core_clk axi_clk} {
    foreach pin [clock_loads [$block findNet $clock]] {
        set gate [$pin getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
        lassign [centre [clock_loads [[$gate findITerm GCLK] getNet]]] x y
        place_inst -name [$gate getName] -location [list $x $y] -status PLACED
        puts [format "%s at %.1f %.1f" [$gate getName] $x $y]
    }
}
detailed_placement

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none

# ROOT BUFFERS
# The tree builder puts its roots (one for the gates, one for the ungated registers) at the middle of their sinks,
# which leaves the port's own driver on a long wire. Every root moves to just inside the north edge below its port,
# and a root whose sinks lie farther than 50 um gets a BUFx24 repeater halfway, to keep the trunk's slew in bounds.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set index 0
foreach clock {core_clk axi_clk} {
    set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
    set y [expr {$core_top - 2}]
    foreach pin [clock_loads [$block findNet $clock]] {
        set root [$pin getInst]
        place_inst -name [$root getName] -location [list $x $y] -status PLACED
        set trunk [[$root findITerm Y] getNet]
        lassign [centre [clock_loads $trunk]] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > 50} {
            insert_buffer -net [$trunk getName] -buffer_cell BUFx24_ASAP7_75t_L \
                -location [list [expr {($x + $sink_x) / 2}] [expr {($y + $sink_y) / 2}]] -buffer_name trunk_repeater_$index
            incr index
        }
    }
}
detailed_placement

# UNIT BALANCE
# The tree builder balances the units with delay buffers on the trunk, and overshoots: the weight-store bank and the
# read pipeline came out 150 ps late. The trunk's delay buffers come out, those inside the units stay, and each
# gate or register on the trunk gets a chain of buffers that brings the median latency of its registers to that of
# the latest unit. A buffer in a chain is taken as 25 ps at SS.
foreach clock {core_clk axi_clk} {
    set nets [list [$block findNet $clock]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [clock_loads $net] {
            set inst [$pin getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {![string match *delaybuf_* [$inst getName]]} {
                lappend nets $output
                continue
            }
            foreach load [clock_loads $output] {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            lappend nets $net
        }
    }
}
detailed_placement

set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
set branches {}
foreach clock {core_clk axi_clk} {
    set nets [list [$block findNet $clock]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [clock_loads $net] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                dict set branches [$inst findITerm CLK] [median_latency [clock_sinks [[$inst findITerm GCLK] getNet]]]
            } elseif {[[$inst getMaster] isSequential]} {
                dict set branches $pin [median_latency [list $pin]]
            }
        }
    }
}
set latest [tcl::mathfunc::max {*}[dict values $branches]]
set index 0
dict for {pin median} $branches {
    set stages [expr {round(($latest - $median) / 25.0)}]
    puts [format "%s median %.1f ps, %d buffers" [[$pin getInst] getName] $median $stages]
    if {$stages > 0} {
        delay_chain $pin [$pin getNet] $stages branch_delay_$index
    }
    incr index
}
detailed_placement

# SRAMS BACK ON THE TREE
# Each SRAM hangs on the nearest ungated net of the tree, behind a chain of buffers at its clock pin that brings it
# near the registers' mean latency.
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
puts [format "register mean latency %.1f ps" $target]
set ungated {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [clock_loads $net] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend ungated $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

set index 0
foreach {pin name} $sram_pins {
    lassign [centre [list $pin]] x y
    set nearest ""
    set best 1e9
    foreach buffer $ungated {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx / double($dbu) - $x) + abs($by / double($dbu) - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set start [get_property [get_pins [$nearest getName]/Y] arrival_max_rise]
    set stages [expr {max(1, round(($target - $start) / 25.0))}]
    delay_chain $pin [[$nearest findITerm Y] getNet] $stages sram_clock_$index
    incr index
}
detailed_placement
estimate_parasitics -placement
foreach {pin name} $sram_pins {
    set sram [[$pin getInst] getName]
    puts [format "%s clock at %.1f ps" $sram [get_property [get_pins $sram/clk] arrival_max_rise]]
}

# TRUNK RULE
# The width table of M6 and M7 allows 32 nm and then 160 nm only, so the trunk's rule doubles the spacing alone.
create_ndr -name clock_trunk -width *1 -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [clock_loads $net] {
        if {[regexp {^(BUF|ICG)} [[[$pin getInst] getMaster] getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_nets
            break
        }
    }
}
puts "$trunk_nets clock nets on the trunk rule"

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $build/9_tree.odb

source flow/cts_repair.tcl
