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

# The platform estimates clock wires at 51 ohm/um. The trunk runs on M6 and M7 and the leaves mostly on M4 and M5,
# so M5's figure is the better average, and pessimistic for the trunk.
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

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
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

proc move_loads {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc tidy {name} {
    return [regsub -all {\W+} $name _]
}

# CLOCK LOAD ESTIMATE
# Input capacitance at SS in fF, and 0.17 fF/um of M5 for a group's wire, taken as its half perimeter grown by the
# square root of its pin count.
set pin_caps {BUFx12f_ASAP7_75t_L 2.26 BUFx16f_ASAP7_75t_L 2.26 BUFx24_ASAP7_75t_L 2.27 BUFx16f_ASAP7_75t_SL 2.34
    BUFx24_ASAP7_75t_SL 2.35 ICGx5_ASAP7_75t_L 2.13 ICGx8DC_ASAP7_75t_L 5.75 fakeram_256x128 2.0}

proc group_span {group} {
    set xs [lsort -real [lmap item $group {lindex $item 0}]]
    set ys [lsort -real [lmap item $group {lindex $item 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc group_load {group} {
    set cap 0.0
    foreach item $group {
        set master [[[[lindex $item 2] getInst] getMaster] getName]
        set cap [expr {$cap + ([dict exists $::pin_caps $master] ? [dict get $::pin_caps $master] : 0.5)}]
    }
    return [expr {$cap + 0.17 * [group_span $group] * (1 + sqrt([llength $group]) / 3)}]
}

proc items {pins} {
    return [lmap pin $pins {list {*}[centre [list $pin]] $pin}]
}

# A driver fixed at an anchor point, as a tap buffer is, counts the anchor into the span of its loads.
proc fits {items count span load {anchor {}}} {
    if {[llength $anchor]} {
        set wire [group_span [concat $items [list [list {*}$anchor ""]]]]
    } else {
        set wire [group_span $items]
    }
    set cap [expr {[group_load $items] + 0.17 * max(0, $wire - [group_span $items])}]
    return [expr {[llength $items] <= $count && $wire <= $span && $cap <= $load}]
}

# Items are {x y iterm}. A group splits at the median of its longer spread until it holds at most count items
# within span um and within load fF.
proc split_groups {items count span load {anchor {}}} {
    if {[llength $items] <= 1 || [fits $items $count $span $load $anchor]} {
        return [list $items]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span $load $anchor] \
                   [split_groups [lrange $sorted $half end] $count $span $load $anchor]]
}

# One level of buffers between a net and the given loads on it, one buffer at the centre of each group.
# An SRAM's clock pin takes a leaf buffer of its own beside the pin. Grouped with registers, two of them saw 85 and
# 93 ps of transition at SS at the end of the wire into the macro.
proc buffer_level {net loads master limits prefix {grouped_only 0}} {
    set registers {}
    set groups {}
    foreach pin $loads {
        if {!$grouped_only && [[[$pin getInst] getMaster] isBlock]} {
            lappend groups [items [list $pin]]
        } else {
            lappend registers $pin
        }
    }
    if {[llength $registers]} {
        set groups [concat $groups [split_groups [items $registers] {*}$limits]]
    }
    set index 0
    foreach group $groups {
        if {$grouped_only && [llength $group] == 1} continue
        set pins [lmap item $group {lindex $item 2}]
        set buffer [new_buffer $master ${prefix}_$index {*}[centre $pins] $net]
        move_loads $pins [[$buffer findITerm Y] getNet]
        incr index
    }
    return $index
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

# TREE LIMITS
# Each limit is a load count, a span (half perimeter, um) and a load estimate (fF), chosen to keep the clock
# transition under 70 ps at SS. Every gate drives leaf buffers, as a stand-in buffer does for the sinks that no gate
# clocks, so that every register and SRAM sits one gate and one leaf buffer below a tap. A gate whose loads are too
# many or too spread is copied (below). A tap takes as many buffers in parallel as its loads need.
# A leaf holds at most 20 sinks and 40 fF. Leaf nets route as signals on M2 to M4, whose resistance, not the buffer,
# sets the far sinks' transition: a leaf of 32 registers in 11 x 13 um read 17.3 ps at its buffer and 63.5 ps at its
# last sink at TT on runs/18's routed layout. With these limits, the largest register clock transition at global
# route fell from 68.5 to 41.2 ps at SS and the latest sink from 361.1 to 358.2 ps (runs/19).
set leaf_master BUFx16f_ASAP7_75t_L
set leaf_limits {20 40 40}
set gate_limits {8 80 40}
set standin_master BUFx12f_ASAP7_75t_L
set tap_limits {8 70 45}

# The trunk's buffers are SLVT BUFx16f, faster than BUFx24 at the trunk's loads, and the taps and any node whose
# load passes 30 fF take BUFx24. Six LVT stages took 264 ps from the root to a gate at SS, SLVT 38 ps less.
# Inverters were no faster, since their input pins load each stage three times as much.
set trunk_master BUFx16f_ASAP7_75t_SL
set heavy_master BUFx24_ASAP7_75t_SL
set tap_master BUFx24_ASAP7_75t_SL
set trunk_segment 90.0

# Gates are LVT and sized for the load they drive. The DC cells are fast but load their tap with 5.75 fF.
proc size_gate {gate} {
    set load [group_load [items [clock_loads [[$gate findITerm GCLK] getNet]]]]
    set master [expr {$load <= 8 ? "ICGx5_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]
    $gate swapMaster [$::db findMaster $master]
}

# GATE SUBTREES
# Built from the bottom up. A gate below another gate (a unit gate's bank gates) is built first and counts as one
# load of its parent. Every gate stands at the centre of its loads.
set counts {gates 0 copies 0 leaf 0}
proc build_gate {gate} {
    global counts leaf_master leaf_limits gate_limits
    set net [[$gate findITerm GCLK] getNet]
    $net setSigType CLOCK
    set sinks {}
    foreach pin [clock_loads $net] {
        if {[is_gate [$pin getInst]]} {
            build_gate [$pin getInst]
        } else {
            lappend sinks $pin
        }
    }
    set name [tidy [$gate getName]]
    if {[llength $sinks]} {
        dict incr counts leaf [buffer_level $net $sinks $leaf_master $leaf_limits ${name}_leaf]
    }

    # A gate whose leaf buffers do not fit one gate's limits is copied, with its clock, enable and test enable, once
    # for each further group of them, and each copy stands at the centre of its group. Fanout buffers below a gate
    # put about 35 ps a level on their sinks, and the latest sinks of runs/17 lay two levels below the weight
    # store's write data gates.
    set groups [split_groups [items [clock_loads $net]] {*}$gate_limits]
    set copies [list $gate]
    set index 0
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_copy_$index]
        foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        set output [odb::dbNet_create $::block ${name}_copy_${index}_gclk]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        move_loads [lmap item $group {lindex $item 2}] $output
        lappend copies $copy
        incr index
    }
    foreach copy $copies {
        size_gate $copy
        place_at $copy {*}[centre [clock_loads [[$copy findITerm GCLK] getNet]]]
        dict incr counts gates
    }
    dict incr counts copies $index
}

foreach clock {core_clk axi_clk} {
    foreach pin [clock_loads [$block findNet $clock]] {
        if {[is_gate [$pin getInst]]} {
            build_gate [$pin getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        puts "gate [$inst getName] is off both trees"
    }
}
puts "[dict get $counts gates] gates ([dict get $counts copies] of them copies), [dict get $counts leaf] leaf buffers"

# TAPS
# The core trunk is an H-tree over the band between the macro rows: each level halves the longer side of its
# rectangle, and the taps stand at the centres of the smallest ones. Every tap lies the same wire length from the
# centre, and the taps' rectangles reach the macros' clock ends.
set core [$block getCoreArea]
set band_bottom [expr {double([$core yMin]) / $dbu}]
set band_top [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
    } else {
        set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
    }
}
set band [list [expr {double([$core xMin]) / $dbu}] $band_bottom [expr {double([$core xMax]) / $dbu}] $band_top]
set tap_levels 4

# A node is {x y children}.
proc htree {x1 y1 x2 y2 levels} {
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    if {$levels == 0} {
        return [list $x $y {}]
    }
    if {$x2 - $x1 >= $y2 - $y1} {
        set children [list [htree $x1 $y1 $x $y2 [expr {$levels - 1}]] [htree $x $y1 $x2 $y2 [expr {$levels - 1}]]]
    } else {
        set children [list [htree $x1 $y1 $x2 $y [expr {$levels - 1}]] [htree $x1 $y $x2 $y2 [expr {$levels - 1}]]]
    }
    return [list $x $y $children]
}

proc tap_points {node} {
    lassign $node x y children
    if {![llength $children]} {
        return [list [list $x $y]]
    }
    return [concat {*}[lmap child $children {tap_points $child}]]
}

proc distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set hub [htree {*}$band $tap_levels]
set taps [tap_points $hub]
puts [format "%d taps, hub at %.1f %.1f" [llength $taps] {*}[lrange $hub 0 1]]

# STAND-IN BUFFERS
# Registers and SRAMs on a clock port go to the nearest tap (the axi_clk tap for its own port). At each tap a
# stand-in buffer takes the place of a gate and drives their leaf buffers, so that they sit as deep as gated ones.
proc standins {clock points} {
    global block leaf_master leaf_limits standin_master counts
    set net [$block findNet $clock]
    set groups {}
    foreach pin [clock_loads $net] {
        if {[is_gate [$pin getInst]]} continue
        lassign [centre [list $pin]] x y
        set best 0
        for {set index 1} {$index < [llength $points]} {incr index} {
            if {[distance $x $y {*}[lindex $points $index]] < [distance $x $y {*}[lindex $points $best]]} {
                set best $index
            }
        }
        dict lappend groups $best $pin
    }
    dict for {index pins} $groups {
        set name ${clock}_ungated_$index
        set standin [new_buffer $standin_master $name {*}[centre $pins] $net]
        set output [[$standin findITerm Y] getNet]
        move_loads $pins $output
        dict incr counts leaf [buffer_level $output $pins $leaf_master $leaf_limits ${name}_leaf]
        place_at $standin {*}[centre [clock_loads $output]]
        puts [format "%s: %d sinks at tap %.1f %.1f" $name [llength $pins] {*}[lindex $points $index]]
    }
}
standins core_clk $taps

# TREE CELL SPREAD
# Bank gates whose registers share one part of a lane stand at nearly one centre, and so do their leaf buffers. On
# runs/15, ten gates and fifteen leaf buffers of lane 1 were legalized into 5 x 9 um, where the detailed router then
# spent over an hour in rounds on one thread. Each gate, then each leaf buffer, moves to the nearest 3 um square
# that holds fewer than two tree cells, at most four squares away.
set spread_side 3.0
proc square_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [list $x $y [expr {int(floor($x / $::spread_side))}] [expr {int(floor($y / $::spread_side))}]]
}
set gates {}
set leaves {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gates $inst
    } elseif {[string match *_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq $leaf_master} {
        lappend leaves $inst
    }
}
set occupancy [dict create]
set moved 0
set farthest 0.0
foreach inst [concat $gates $leaves] {
    lassign [square_of $inst] x y column row
    set best ""
    for {set ring 0} {$ring <= 4 && $best eq ""} {incr ring} {
        set nearest ""
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {[dict exists $occupancy $key] && [dict get $occupancy $key] >= 2} continue
                set distance [distance $x $y {*}[lmap index $key {expr {($index + 0.5) * $spread_side}}]]
                if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                    set nearest [list $key $distance]
                }
            }
        }
        set best $nearest
    }
    if {$best eq ""} {
        set best [list [list $column $row] 0.0]
    }
    lassign $best key distance
    dict incr occupancy $key
    if {$key ne [list $column $row]} {
        place_at $inst {*}[lmap index $key {expr {($index + 0.5) * $spread_side}}]
        incr moved
        set farthest [expr {max($farthest, $distance)}]
    }
}
puts [format "tree cell spread: %d of %d gates and leaf buffers moved, at most %.1f um" $moved \
    [expr {[llength $gates] + [llength $leaves]}] $farthest]

# CORE TRUNK
# The root stands just inside the north edge below the port, with repeaters at most trunk_segment um apart down to
# the hub. Below the hub every node of the H-tree has a buffer, and each tap one buffer per group of its loads.
set core_top [expr {double([$core yMax]) / $dbu}]
proc port_point {clock} {
    set box [[lindex [[$::block findBTerm $clock] getBPins] 0] getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {$::core_top - 1.5}]]
}

# Points spread evenly along the path down from the start to the end's height, then across.
proc path_points {start end count} {
    lassign $start x1 y1
    lassign $end x2 y2
    set down [expr {abs($y1 - $y2)}]
    set length [expr {$down + abs($x1 - $x2)}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        if {$along <= $down} {
            lappend points [list $x1 [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]]
        } else {
            lappend points [list [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $down)}] $y2]
        }
    }
    return $points
}

# Loads of a clock port net by their nearest tap.
proc tap_loads {net points} {
    set by_tap {}
    foreach pin [clock_loads $net] {
        lassign [centre [list $pin]] x y
        set best 0
        for {set index 1} {$index < [llength $points]} {incr index} {
            if {[distance $x $y {*}[lindex $points $index]] < [distance $x $y {*}[lindex $points $best]]} {
                set best $index
            }
        }
        dict lappend by_tap $best $pin
    }
    return $by_tap
}

set tap_buffer_list {}
proc tap_buffers {point feed loads prefix} {
    global tap_master tap_limits tap_buffer_list
    set index 0
    foreach group [split_groups [items $loads] {*}$tap_limits $point] {
        if {![fits $group {*}$tap_limits $point]} {
            puts [format "%s_%d: a load %.1f um from the tap at %.1f %.1f" $prefix $index \
                [tcl::mathfunc::max {*}[lmap item $group {distance {*}[lrange $item 0 1] {*}$point}]] {*}$point]
        }
        set buffer [new_buffer $tap_master ${prefix}_$index {*}$point $feed]
        dict lappend tap_buffer_list [lindex [split $prefix _] 0]_clk $buffer
        move_loads [lmap item $group {lindex $item 2}] [[$buffer findITerm Y] getNet]
        incr index
    }
    return $index
}

# Returns the number of taps below the node that have loads, and builds nothing for a node without any. The last
# node above the taps has one buffer for each tap, since a busy tap takes a dozen buffers or more.
proc build_node {node feed prefix} {
    global trunk_master taps loads_by_tap
    lassign $node x y children
    if {![llength [lindex $children 0 2]]} {
        set used 0
        set side 0
        foreach child $children {
            set index [lsearch -exact $taps [lrange $child 0 1]]
            if {[dict exists $loads_by_tap $index]} {
                set driver [new_buffer $trunk_master ${prefix}_$side $x $y $feed]
                tap_buffers [lrange $child 0 1] [[$driver findITerm Y] getNet] [dict get $loads_by_tap $index] \
                    ${prefix}_$side
                incr used
            }
            incr side
        }
        return $used
    }
    set buffer [new_buffer $trunk_master $prefix $x $y $feed]
    set used 0
    set side 0
    foreach child $children {
        incr used [build_node $child [[$buffer findITerm Y] getNet] ${prefix}_$side]
        incr side
    }
    if {!$used} {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    return $used
}

set port_net [$block findNet core_clk]
set loads_by_tap [tap_loads $port_net $taps]
set root_point [port_point core_clk]
set hub_point [lrange $hub 0 1]
set repeaters [expr {max(0, int(ceil([distance {*}$root_point {*}$hub_point] / $trunk_segment)) - 1)}]
set root [new_buffer $trunk_master core_clk_root {*}$root_point $port_net]
set feed [[$root findITerm Y] getNet]
set index 0
foreach point [path_points $root_point $hub_point $repeaters] {
    set feed [[[new_buffer $trunk_master core_clk_repeater_$index {*}$point $feed] findITerm Y] getNet]
    incr index
}
set used_taps [build_node $hub $feed core_clk_trunk]
puts [format "core_clk: root at %.1f %.1f, %d repeaters, %d of %d taps used" {*}$root_point $repeaters $used_taps \
    [llength $taps]]

# Stage points of the core trunk from the root to a tap, and the wire length of each stage.
set stages [list $root_point {*}[path_points $root_point $hub_point $repeaters]]
set node $hub
while {1} {
    lappend stages [lrange $node 0 1]
    if {![llength [lindex $node 2]]} break
    set node [lindex $node 2 0]
}
set lengths {}
for {set index 1} {$index < [llength $stages]} {incr index} {
    lappend lengths [distance {*}[lindex $stages [expr {$index - 1}]] {*}[lindex $stages $index]]
}
set trunk_length [tcl::mathop::+ {*}$lengths]
puts [format "core trunk: %d stages, %.1f um from the root to each tap" [llength $stages] $trunk_length]

# AXI TRUNK
# axi_clk has one tap at the centre of its loads. Its trunk has as many buffers as the core trunk has stages to a
# tap, spaced like them along a path that runs down from the root, across and back up to the tap, first as long as
# the core trunk. Its depth below the tap is set by the gates as in the core tree.
set axi_net [$block findNet axi_clk]
set axi_root_point [port_point axi_clk]
set axi_loads [clock_loads $axi_net]
set axi_tap [centre $axi_loads]
set standin_tap [list $axi_tap]
standins axi_clk $standin_tap
set axi_loads [clock_loads $axi_net]
set axi_tap [centre $axi_loads]

# Points at the given lengths along a path through the corners, start and end included.
proc stage_points {corners lengths} {
    set points [list [lindex $corners 0]]
    set along 0.0
    foreach length [lrange $lengths 0 end-1] {
        set along [expr {$along + $length}]
        set walked 0.0
        set point [lindex $corners end]
        for {set index 1} {$index < [llength $corners]} {incr index} {
            lassign [lindex $corners [expr {$index - 1}]] ax ay
            lassign [lindex $corners $index] bx by
            set leg [distance $ax $ay $bx $by]
            if {$walked + $leg >= $along} {
                set share [expr {$leg > 0 ? ($along - $walked) / $leg : 0}]
                set point [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
                break
            }
            set walked [expr {$walked + $leg}]
        }
        lappend points $point
    }
    lappend points [lindex $corners end]
    return $points
}

proc walked {points} {
    set length 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        set length [expr {$length + [distance {*}[lindex $points [expr {$index - 1}]] {*}[lindex $points $index]]}]
    }
    return $length
}

# The path runs down from the root to a turn, away from the tap by an excursion, back across at the turn and up
# to the tap. It has the core trunk's stages, stretched to the length asked for. The turn's height and then the
# excursion are found by bisection, since a stage that spans a corner is shorter than its share of the path.
proc axi_path {length} {
    global axi_root_point axi_tap band_bottom lengths trunk_length
    lassign $axi_root_point x1 y1
    lassign $axi_tap x2 y2
    set away [expr {$x1 >= $x2 ? 1 : -1}]
    set stretched [lmap stage $lengths {expr {$stage * $length / $trunk_length}}]
    set floor [expr {$band_bottom + 2}]
    set top [expr {min($y1, $y2) - 5}]
    set excursion 0.0
    set low $floor
    set high $top
    for {set step 0} {$step < 30} {incr step} {
        set turn [expr {($low + $high) / 2}]
        set corners [list $axi_root_point [list $x1 $turn] [list $x1 [expr {$turn + 4}]] [list $x2 [expr {$turn + 4}]] \
            $axi_tap]
        if {[walked [stage_points $corners $stretched]] < $length} {
            set high $turn
        } else {
            set low $turn
        }
    }
    if {$turn - $floor < 1} {
        set low 0.0
        set high 300.0
        for {set step 0} {$step < 30} {incr step} {
            set excursion [expr {($low + $high) / 2}]
            set far [expr {$x1 + $away * $excursion}]
            set corners [list $axi_root_point [list $x1 $floor] [list $far $floor] [list $far [expr {$floor + 4}]] \
                [list $x2 [expr {$floor + 4}]] $axi_tap]
            if {[walked [stage_points $corners $stretched]] < $length} {
                set low $excursion
            } else {
                set high $excursion
            }
        }
    }
    return [stage_points $corners $stretched]
}

set points [axi_path $trunk_length]
set root [new_buffer $trunk_master axi_clk_root {*}[lindex $points 0] $axi_net]
set feed [[$root findITerm Y] getNet]
set index 0
foreach point [lrange $points 1 end-1] {
    set feed [[[new_buffer $trunk_master axi_clk_trunk_$index {*}$point $feed] findITerm Y] getNet]
    incr index
}
set axi_taps [tap_buffers $axi_tap $feed $axi_loads axi_clk_tap]
puts [format "axi_clk: tap at %.1f %.1f for %d loads, %.1f um of trunk (core %.1f), %d tap buffers" \
    {*}$axi_tap [llength $axi_loads] [walked $points] $trunk_length $axi_taps]

# TRUNK SIZES
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $trunk_master} continue
    set output [$inst findITerm Y]
    if {![fits [items [clock_loads [$output getNet]]] 1000 1000 30 [centre [list $output]]]} {
        $inst swapMaster [$db findMaster $heavy_master]
        incr resized
    }
}
puts "$resized trunk buffers resized to $heavy_master"
detailed_placement

# AXI BALANCE
# The axi_clk trunk drives one load a stage, where the core trunk's stages branch. Its buffers take the master, of a
# few, that brings its tap nearest the mean of the core taps without passing it, and its path is then stretched by
# up to 300 um until the tap meets that mean. Parasitics are estimated again after every change, since the nets of a
# swapped cell lose theirs.
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
proc tap_arrival {buffers} {
    set times [lmap buffer $buffers {arrival [$buffer findITerm A]}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set core_tap [tap_arrival [dict get $tap_buffer_list core_clk]]
set axi_chain {}
for {set index 0} {[$block findInst axi_clk_trunk_$index] ne "NULL"} {incr index} {
    lappend axi_chain [$block findInst axi_clk_trunk_$index]
}

proc axi_gap {master extra} {
    foreach inst $::axi_chain point [lrange [axi_path [expr {$::trunk_length + $extra}]] 1 end-1] {
        $inst swapMaster [$::db findMaster $master]
        place_at $inst {*}$point
    }
    estimate_parasitics -placement
    set gap [expr {[tap_arrival [dict get $::tap_buffer_list axi_clk]] - $::core_tap}]
    puts [format "axi_clk trunk in %s, %.0f um longer than the core trunk: tap %.1f ps from the core taps' mean" \
        $master $extra $gap]
    return $gap
}

set best ""
foreach master {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L} {
    set gap [axi_gap $master 0]
    if {$best eq "" || ($gap <= 0 && ([lindex $best 1] > 0 || $gap > [lindex $best 1])) ||
        ($gap > 0 && [lindex $best 1] > 0 && $gap < [lindex $best 1])} {
        set best [list $master $gap]
    }
}
lassign $best master gap
set extra 0.0
if {$gap < -5} {
    set low 0.0
    set high 300.0
    for {set step 0} {$step < 6} {incr step} {
        set extra [expr {($low + $high) / 2}]
        if {[axi_gap $master $extra] < 0} {
            set low $extra
        } else {
            set high $extra
        }
    }
    set extra $low
}
set gap [axi_gap $master $extra]
detailed_placement

# TRUNK RULE
# The width table of M6 and M7 allows 32 nm and then 160 nm only, so the trunk's rule doubles the spacing alone.
# Every net of the tree is a clock net, and each one that drives a buffer or gate takes the rule. The global router
# holds clock nets without register or SRAM pins to the clock layers, M6 and M7, which route.tcl sets.
create_ndr -name clock_trunk -width *1 -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
set tree_nets [list [$block findNet core_clk] [$block findNet axi_clk]]
while {[llength $tree_nets]} {
    set tree_nets [lassign $tree_nets net]
    $net setSigType CLOCK
    set drives_cells 0
    foreach pin [clock_loads $net] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend tree_nets [[$inst findITerm Y] getNet]
            set drives_cells 1
        } elseif {[string match ICG* $master]} {
            lappend tree_nets [[$inst findITerm GCLK] getNet]
            set drives_cells 1
        }
    }
    if {$drives_cells} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "$trunk_nets clock nets on the trunk rule"

# TIMING AFTER THE TREE
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $build/9_tree.odb

source flow/cts_repair.tcl
