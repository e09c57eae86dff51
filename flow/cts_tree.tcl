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

# Registers and macros below a clock net, through buffers and gates.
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

proc arrival {pin} {
    return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y feed} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_at $buffer $x $y
    set net [odb::dbNet_create $::block ${name}_y]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    return $buffer
}

# A chain of buffers between a pin and the net that fed it, spread evenly from the net's driver to the pin.
proc delay_chain {pin stages name {master BUFx12_ASAP7_75t_L}} {
    set feed [$pin getNet]
    lassign [centre [list $pin]] x y
    set driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [centre [list $driver]] dx dy
    } else {
        lassign [list $x $y] dx dy
    }
    $pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {($stage + 1.0) / ($stages + 1)}]
        set buffer [new_buffer $master ${name}_$stage [expr {$dx + ($x - $dx) * $share}] \
            [expr {$dy + ($y - $dy) * $share}] $feed]
        set feed [[$buffer findITerm Y] getNet]
    }
    $pin connect $feed
}

# CLOCK LOAD ESTIMATE
# Input capacitance at SS in fF, and 0.17 fF/um of M5 for a group's wire, taken as its half perimeter grown by the
# square root of its pin count.
set pin_caps {BUFx12_ASAP7_75t_L 1.16 BUFx16f_ASAP7_75t_L 2.26 BUFx24_ASAP7_75t_L 2.27 ICGx4_ASAP7_75t_L 2.13
    ICGx5_ASAP7_75t_L 2.13 ICGx8DC_ASAP7_75t_L 5.75 fakeram_256x128 2.0}

proc group_load {group} {
    set cap 0.0
    foreach item $group {
        set master [[[lindex $item 2] getInst] getMaster]
        set cap [expr {$cap + ([dict exists $::pin_caps [$master getName]] ? [dict get $::pin_caps [$master getName]] : 0.5)}]
    }
    return [expr {$cap + 0.17 * [group_span $group] * (1 + sqrt([llength $group]) / 3)}]
}

proc group_span {group} {
    set xs [lsort -real [lmap item $group {lindex $item 0}]]
    set ys [lsort -real [lmap item $group {lindex $item 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Items are {x y iterm}. A group splits at the median of its longer spread until it holds at most count items
# within span um and within load fF.
proc split_groups {items count span load} {
    if {[llength $items] <= 1 ||
        ([llength $items] <= $count && [group_span $items] <= $span && [group_load $items] <= $load)} {
        return [list $items]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span $load] \
                   [split_groups [lrange $sorted $half end] $count $span $load]]
}

proc items {pins} {
    return [lmap pin $pins {list {*}[centre [list $pin]] $pin}]
}

# One level of buffers between a net and the given loads on it, one buffer at the centre of each group.
# Returns the new buffers' inputs as items.
proc buffer_level {net loads master count span load prefix} {
    set parents {}
    set index 0
    foreach group [split_groups [items $loads] $count $span $load] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set buffer [new_buffer $master ${prefix}_$index $x $y $net]
        set output [[$buffer findITerm Y] getNet]
        foreach item $group {
            set pin [lindex $item 2]
            $pin disconnect
            $pin connect $output
        }
        lappend parents [$buffer findITerm A]
        incr index
    }
    return $parents
}

proc tidy {name} {
    return [regsub -all {\W+} $name _]
}

# SRAM CLOCK PINS
# The SRAMs come off the tree while it is built and go back on at the registers' mean latency.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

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

# TREE SHAPE
# The tree is built here rather than by clock_tree_synthesis, which gave every bank gate a BUFx24 root and one or two
# levels of its own. Below its unit gate a register sees a fanout buffer and its bank gate, or a fanout buffer and a
# leaf buffer. A bank gate with many or scattered registers drives leaf buffers of its own and hangs on the unit gate
# directly, at the same depth. BUFx24 levels go between a unit gate and its loads only where the gate can't drive
# them. Limits are a load count, a span (half perimeter, um) and a load estimate (fF) that keep the clock
# transition under 70 ps at SS.
set leaf_limits {40 40 48}
set fanout_limits {12 100 80}
set direct_limits {40 50 42}
set unit_limits {6 100 40}
set driver_limits {24 180 90}
set upper_limits {12 160 85}

# UNIT AND BANK GATES
set unit_gates {}
foreach clock {core_clk axi_clk} {
    foreach pin [clock_loads [$block findNet $clock]] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend unit_gates [$pin getInst]
        }
    }
}

set counts {direct 0 buffered 0 leaf 0 fanout 0}
foreach unit $unit_gates {
    set unit_net [[$unit findITerm GCLK] getNet]
    set unit_name [tidy [$unit getName]]
    set direct {}
    set registers {}
    foreach pin [clock_loads $unit_net] {
        set gate [$pin getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            lappend registers $pin
            continue
        }
        set bank_net [[$gate findITerm GCLK] getNet]
        set bank_registers [clock_loads $bank_net]
        set bank_items [items $bank_registers]
        if {[llength $bank_registers] <= [lindex $direct_limits 0] && [group_span $bank_items] <= [lindex $direct_limits 1] &&
            [group_load $bank_items] <= [lindex $direct_limits 2]} {
            # Drives its registers itself, from their centre.
            $gate swapMaster [$db findMaster [expr {[llength $bank_registers] > 12 ? "ICGx8DC_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L"}]]
            place_at $gate {*}[centre $bank_registers]
            lappend direct $pin
            dict incr counts direct
        } else {
            set leaves [buffer_level $bank_net $bank_registers BUFx16f_ASAP7_75t_L {*}$leaf_limits \
                [tidy [$gate getName]]_leaf]
            $gate swapMaster [$db findMaster [expr {[llength $leaves] > 6 ? "ICGx8DC_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]]
            place_at $gate {*}[centre $leaves]
            dict incr counts buffered
            dict incr counts leaf [llength $leaves]
        }
    }
    set fanout_loads $direct
    if {[llength $registers]} {
        set leaves [buffer_level $unit_net $registers BUFx16f_ASAP7_75t_L {*}$leaf_limits ${unit_name}_leaf]
        dict incr counts leaf [llength $leaves]
        set fanout_loads [concat $fanout_loads $leaves]
    }
    if {[llength $fanout_loads]} {
        set buffers [buffer_level $unit_net $fanout_loads BUFx24_ASAP7_75t_L {*}$fanout_limits ${unit_name}_fanout]
        dict incr counts fanout [llength $buffers]
    }
    # More levels of BUFx24 only where the unit gate alone can't drive its loads.
    set level 0
    set loads [clock_loads $unit_net]
    while {[llength [split_groups [items $loads] {*}$unit_limits]] > 1} {
        set limits $upper_limits
        if {[llength [split_groups [items $loads] {*}$driver_limits]] == 1 ||
            [llength [split_groups [items $loads] {*}$limits]] == [llength $loads]} {
            set limits {1000 10000 10000}
        }
        buffer_level $unit_net $loads BUFx24_ASAP7_75t_L {*}$limits ${unit_name}_upper_$level
        set loads [clock_loads $unit_net]
        incr level
    }
    $unit swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
    place_at $unit {*}[centre $loads]
    puts [format "%s at %.1f %.1f, %d registers, %d direct banks, %d loads, %d upper levels" [$unit getName] \
        {*}[centre $loads] [llength $registers] [llength $direct] [llength $loads] $level]
}
puts "bank gates: [dict get $counts direct] drive their registers, [dict get $counts buffered] drive leaf buffers"
puts "leaf buffers [dict get $counts leaf], fanout buffers [dict get $counts fanout]"

# Every other gate, should one hang elsewhere, is LVT at least.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        puts "gate [$inst getName] outside the unit and bank levels"
        $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
    }
}

# TRUNK
# Registers on a clock port get a leaf buffer, like those below a gate. The port's loads are grouped under BUFx24
# branch buffers, a hub at the branches' centre takes them, and the root sits just inside the north edge below the
# port with repeaters down to the hub.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set balance_points {}
foreach clock {core_clk axi_clk} {
    set net [$block findNet $clock]
    set registers {}
    foreach pin [clock_loads $net] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend balance_points $pin
        } else {
            lappend registers $pin
        }
    }
    if {[llength $registers]} {
        lappend balance_points {*}[buffer_level $net $registers BUFx12_ASAP7_75t_L {*}$leaf_limits ${clock}_leaf]
    }
    set branches [buffer_level $net [clock_loads $net] BUFx24_ASAP7_75t_L 5 200 90 ${clock}_branch]
    set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
    set y [expr {$core_top - 2}]
    if {[llength $branches] > 1} {
        buffer_level $net $branches BUFx24_ASAP7_75t_L 1000 10000 10000 ${clock}_hub
    }
    set top [lindex [clock_loads $net] 0]
    buffer_level $net [list $top] BUFx24_ASAP7_75t_L 1 10000 10000 ${clock}_root
    set root [[lindex [clock_loads $net] 0] getInst]
    place_at $root $x $y
    # A BUFx24 drives about 100 um of M5 within the slew limit, so the root gets repeaters beyond that.
    lassign [centre [list $top]] top_x top_y
    set repeaters [expr {int(ceil((abs($top_x - $x) + abs($top_y - $y)) / 100.0)) - 1}]
    if {$repeaters > 0} {
        delay_chain $top $repeaters ${clock}_repeater BUFx24_ASAP7_75t_L
    }
    puts [format "%s: %d branch buffers, root at %.1f %.1f, %d repeaters to %.1f %.1f" $clock [llength $branches] \
        $x $y $repeaters $top_x $top_y]
}
detailed_placement

# UNIT BALANCE
# Each unit gate and each port register's leaf buffer gets a chain of BUFx12 (about 26 ps each at SS) that brings
# the latest register below it up to, but not past, the latest register of the block.
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
set latest_by_point {}
foreach pin $balance_points {
    set output [[$pin getInst] findITerm [expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? "GCLK" : "Y"}]]
    set times [lmap sink [clock_sinks [$output getNet]] {arrival $sink}]
    set times [lsort -real [lsearch -all -inline -regexp $times {^-?[0-9.]+$}]]
    dict set latest_by_point $pin [list [lindex $times 0] [lindex $times end]]
}
set latest [tcl::mathfunc::max {*}[lmap range [dict values $latest_by_point] {lindex $range 1}]]
set index 0
dict for {pin range} $latest_by_point {
    lassign $range early late
    set stages [expr {int(floor(($latest - $late + 5) / 26.0))}]
    puts [format "%s: %.1f to %.1f ps, %d buffers" [[$pin getInst] getName] $early $late $stages]
    if {$stages > 0} {
        delay_chain $pin $stages branch_delay_$index
    }
    incr index
}
detailed_placement

# FINE BALANCE
# Inside a unit the registers still spread by up to 90 ps, mostly with their distance from the unit gate. Every gate
# or buffer that drives registers gets the same kind of chain at its input, against the same latest register.
estimate_parasitics -placement
set drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
        set output [$inst findITerm GCLK]
    } else {
        continue
    }
    # Gate outputs from synthesis are signal nets; the tree's own nets are clock nets.
    if {[$output getNet] eq "NULL" || ([string match BUF* $master] && [[$output getNet] getSigType] ne "CLOCK")} continue
    set times {}
    foreach pin [clock_loads [$output getNet]] {
        set load [[$pin getInst] getMaster]
        if {[$load isSequential] && ![string match ICG* [$load getName]]} {
            lappend times [arrival $pin]
        }
    }
    set times [lsearch -all -inline -regexp $times {^-?[0-9.]+$}]
    if {[llength $times]} {
        lappend drivers [list $input [tcl::mathfunc::max {*}$times]]
    }
}
set chained 0
set index 0
foreach entry $drivers {
    lassign $entry input late
    set stages [expr {int(floor(($latest - $late - 5) / 26.0))}]
    if {$stages > 0} {
        delay_chain $input $stages leaf_delay_$index
        incr chained $stages
    }
    incr index
}
puts "fine balance: [llength $drivers] register drivers, $chained chain buffers"
detailed_placement

# SRAMS BACK ON THE TREE
# The SRAMs go back in pairs, each pair on a BUFx24 at its clock pins, fed from the nearest ungated tree buffer
# through a chain that brings the pins to the registers' mean late latency.
estimate_parasitics -placement
set times {}
foreach clock {core_clk axi_clk} {
    foreach pin [clock_sinks [$block findNet $clock]] {
        set time [arrival $pin]
        if {[string is double -strict $time]} {
            lappend times $time
        }
    }
}
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "register mean latency %.1f ps (late)" $target]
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
set sram_buffers {}
set index 0
foreach group [split_groups [items $sram_pins] 2 40 30] {
    set pins [lmap item $group {lindex $item 2}]
    lassign [centre $pins] x y
    set nearest ""
    set best 1e9
    foreach buffer $ungated {
        lassign [centre [list [$buffer findITerm Y]]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set buffer [new_buffer BUFx24_ASAP7_75t_L sram_clock_$index $x $y [[$nearest findITerm Y] getNet]]
    foreach pin $pins {
        $pin connect [[$buffer findITerm Y] getNet]
    }
    lappend sram_buffers $buffer
    incr index
}
estimate_parasitics -placement
set index 0
foreach buffer $sram_buffers {
    set pin [lindex [clock_loads [[$buffer findITerm Y] getNet]] 0]
    set stages [expr {max(0, round(($target - [arrival $pin]) / 27.0))}]
    if {$stages > 0} {
        delay_chain [$buffer findITerm A] $stages sram_delay_$index
    }
    incr index
}
detailed_placement
estimate_parasitics -placement
foreach pin $sram_pins {
    puts [format "%s clock at %.1f ps" [[$pin getInst] getName] [arrival $pin]]
}

# TRUNK RULE
# The width table of M6 and M7 allows 32 nm and then 160 nm only, so the trunk's rule doubles the spacing alone.
create_ndr -name clock_trunk -spacing {M2:0.036 M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064}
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

# SETUP AT SS
# Setup repair runs with the shift enable held low, as sign-off's functional mode holds it, because shifting runs at
# 100 MHz. Left free, the enable's net to every scan flop is the worst path at the core period.
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 6
unset_case_analysis [get_ports scan_en]

# HOLD AT FF AND SS
# The enable is free again, so that the scan chains get their hold buffers. With both corners in one session the
# grade's aging derate would stand at FF too, where sign-off has none, and it delays every capture clock. Hold repair
# runs with the on-chip variation alone. The slow corner's hold, whose data paths are slow, keeps its margin.
set_timing_derate -late -cell_delay [expr {1 + $ocv_cell}]
set_timing_derate -late -cell_delay [expr {1 + $ocv_sram}] [get_lib_cells */fakeram_256x128]
repair_timing -hold -hold_margin 10
set_timing_derate -late -cell_delay [expr {(1 + $ocv_cell) * (1 + $aging)}]
set_timing_derate -late -cell_delay [expr {(1 + $ocv_sram) * (1 + $aging)}] [get_lib_cells */fakeram_256x128]
detailed_placement
optimize_mirroring

# REPORTS
# Reported as sign-off's functional mode sees it, with the shift enable low.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
source flow/backend_reports.tcl
stage_report $build/reports/9_cts.rpt

# LEGALITY AND SUPPLIES
tee -quiet -variable placement_messages {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_messages]} {
    puts $placement_messages
    error "placement is not legal"
}
source flow/check_supplies.tcl

write_db $build/9_cts.odb
