source flow/clock_root.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_report [file join [expr {[info exists build] ? $build : "build/flow"}] reports scan_chains.txt]

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_lockup {inst} {
    string match DLL* [[$inst getMaster] getName]
}

proc is_port {pin} {
    string match *dbBTerm* $pin
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return $port
        }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc pin_xy {pin} {
    if {[is_port $pin]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    return [list $x $y]
}

proc point_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_output {inst} {
    [$inst findITerm [expr {[is_lockup $inst] ? "Q" : "QN"}]] getNet
}

proc scan_input {inst} {
    $inst findITerm [expr {[is_lockup $inst] ? "D" : "SI"}]
}

# Scan inputs and output ports behind a net, through buffers
proc scan_loads {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [$port getName]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {([string match SDF* $master] && $name eq "SI") || ([is_lockup $inst] && $name eq "D")} {
                lappend pins $pin
            } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $pins $ports]
}

# Scan elements of a chain in shift order
proc trace_chain {chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set elements {}
    set seen {}
    while 1 {
        lassign [scan_loads $net] pins ports
        if {[llength $pins] > 1} {
            error "chain $chain: net [$net getName] reaches [llength $pins] scan inputs"
        }
        if {[llength $pins] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                error "chain $chain stops at net [$net getName]"
            }
            return $elements
        }
        set inst [[lindex $pins 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            error "chain $chain passes [$inst getName] twice"
        }
        dict set seen [$inst getName] 1
        lappend elements $inst
        set net [scan_output $inst]
        if {$net eq "NULL"} {
            error "chain $chain: [$inst getName] has no output net"
        }
    }
}

# The port's own buffers in front of an output port, walked back to the pin that a chain's last flop drives.
proc port_entry {port} {
    set pin $port
    set net [$port getNet]
    while {[load_count $net] == 1} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver] || ![is_repeater [$driver getInst]]} break
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
    return $pin
}

# Clock gate above a clock pin
proc clock_gate {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A synchronizer's first stage, fed from an input port through buffers and inverters only
proc port_fed {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Flops, AXI flops, lockups, scan wire, clock net and gate changes of a traced chain
proc chain_figures {chain elements} {
    set from [pin_xy [net_driver [[scan_input [lindex $elements 0]] getNet]]]
    set wire 0
    set net_changes 0
    set gate_changes 0
    set axi 0
    set lockups 0
    set flops 0
    set previous ""
    foreach inst $elements {
        set wire [expr {$wire + [point_distance $from [pin_xy [scan_input $inst]]]}]
        set from [pin_xy [$inst findITerm [expr {[is_lockup $inst] ? "Q" : "QN"}]]]
        if {[is_lockup $inst]} {
            incr lockups
            set previous ""
            continue
        }
        incr flops
        set clock [$inst findITerm CLK]
        if {[dict get $::flop_domain [$inst getName]] eq "axi_clk"} {
            incr axi
        }
        if {$previous ne ""} {
            if {[[$previous getNet] getName] ne [[$clock getNet] getName]} {
                incr net_changes
            }
            if {[clock_gate $previous] ne [clock_gate $clock]} {
                incr gate_changes
            }
        }
        set previous $clock
    }
    set tail [port_entry [$::block findBTerm "scan_out\[$chain\]"]]
    set wire [expr {$wire + [point_distance $from [pin_xy $tail]]}]
    return [list $flops $axi $lockups [expr {double($wire) / $::dbu}] $net_changes $gate_changes]
}

proc print_figures {title figures} {
    puts "scan chains $title"
    puts [format "%5s %6s %4s %7s %10s %11s %12s" chain flops axi lockups "wire um" "clock nets" "clock gates"]
    set totals {0 0 0 0.0 0 0}
    dict for {chain row} $figures {
        puts [format "%5d %6d %4d %7d %10.1f %11d %12d" $chain {*}$row]
        set totals [lmap total $totals value $row {expr {$total + $value}}]
    }
    puts [format "%5s %6d %4d %7d %10.1f %11d %12d" all {*}$totals]
}

# Visits the points, each {x y gate}, in a short open path: nearest neighbour first, then 2-opt moves. A step between
# two gates costs a penalty on top of its length. A fixed first or last point keeps its place.
proc short_path {points fix_first fix_last} {
    set count [llength $points]
    set order {}
    for {set i 0} {$i < $count} {incr i} {
        lappend order $i
    }
    if {$count <= 2} {
        return $order
    }
    set costs {}
    foreach a $points {
        lassign $a ax ay agate
        foreach b $points {
            lassign $b bx by bgate
            set cost [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$agate ne "" && $bgate ne "" && $agate ne $bgate} {
                set cost [expr {$cost + $::gate_penalty}]
            }
            lappend costs $cost
        }
    }

    # NEAREST NEIGHBOUR
    set free $order
    if {$fix_first} {
        set current 0
    } else {
        set current [lindex [lsort -integer -index 1 [lmap i $order {list $i [lindex $points $i 0]}]] 0 0]
    }
    set free [lsearch -all -inline -exact -not $free $current]
    if {$fix_last} {
        set free [lsearch -all -inline -exact -not $free [expr {$count - 1}]]
    }
    set order [list $current]
    while {[llength $free]} {
        set best ""
        foreach i $free {
            set cost [lindex $costs [expr {$current * $count + $i}]]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set next $i
            }
        }
        lappend order $next
        set free [lsearch -all -inline -exact -not $free $next]
        set current $next
    }
    if {$fix_last} {
        lappend order [expr {$count - 1}]
    }

    # 2-OPT
    set low [expr {$fix_first ? 1 : 0}]
    set high [expr {$fix_last ? $count - 2 : $count - 1}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i $low} {$i < $high} {incr i} {
            set b [lindex $order $i]
            set a [expr {$i > 0 ? [lindex $order [expr {$i - 1}]] : ""}]
            for {set j [expr {$i + 1}]} {$j <= $high} {incr j} {
                set c [lindex $order $j]
                set delta 0
                if {$a ne ""} {
                    set delta [expr {[lindex $costs [expr {$a * $count + $c}]]
                                     - [lindex $costs [expr {$a * $count + $b}]]}]
                }
                if {$j < $count - 1} {
                    set d [lindex $order [expr {$j + 1}]]
                    set delta [expr {$delta + [lindex $costs [expr {$b * $count + $d}]]
                                     - [lindex $costs [expr {$c * $count + $d}]]}]
                }
                if {$delta < 0} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set b [lindex $order $i]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# Flops in the order of a path over their clock nets: the nets in a short path between the given ends (either may be
# empty), and each net's flops in a short path from the previous net's last flop towards the next net.
proc order_flops {flops start end} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [dict get $::flop_clock $flop] $flop
    }
    set names [dict keys $groups]
    set points {}
    if {$start ne ""} {
        lappend points [list {*}$start ""]
    }
    foreach name $names {
        set members [dict get $groups $name]
        set x 0
        set y 0
        foreach flop $members {
            lassign [dict get $::flop_xy $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        dict set centres $name $centre
        lappend points [list {*}$centre [dict get $::flop_gate [lindex $members 0]]]
    }
    if {$end ne ""} {
        lappend points [list {*}$end ""]
    }
    set path {}
    foreach i [short_path $points [expr {$start ne ""}] [expr {$end ne ""}]] {
        set i [expr {$i - ($start ne "")}]
        if {$i >= 0 && $i < [llength $names]} {
            lappend path [lindex $names $i]
        }
    }

    set ordered {}
    set from $start
    for {set g 0} {$g < [llength $path]} {incr g} {
        set members [dict get $groups [lindex $path $g]]
        if {$g + 1 < [llength $path]} {
            set centre [dict get $centres [lindex $path $g]]
            set to ""
            foreach flop [dict get $groups [lindex $path [expr {$g + 1}]]] {
                set xy [dict get $::flop_xy $flop]
                if {$to eq "" || [point_distance $xy $centre] < [point_distance $to $centre]} {
                    set to $xy
                }
            }
        } else {
            set to $end
        }
        set points {}
        if {$from ne ""} {
            lappend points [list {*}$from ""]
        }
        foreach flop $members {
            lappend points [list {*}[dict get $::flop_xy $flop] ""]
        }
        if {$to ne ""} {
            lappend points [list {*}$to ""]
        }
        foreach i [short_path $points [expr {$from ne ""}] [expr {$to ne ""}]] {
            set i [expr {$i - ($from ne "")}]
            if {$i >= 0 && $i < [llength $members]} {
                lappend ordered [lindex $members $i]
            }
        }
        set from [dict get $::flop_xy [lindex $ordered end]]
    }
    return $ordered
}

# A flop that may not end a chain goes back behind the last one that may.
proc end_allowed {flops} {
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $::last_forbidden [lindex $flops $i]]} {
            return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
        }
    }
    error "no flop of [llength $flops] may end a chain"
}

# Core pieces cut from the path in the given chain order, each turned to suit its chain's ends, and their cost.
proc cut_pieces {sequence chain_order} {
    set start 0
    set total 0
    set pieces {}
    foreach chain $chain_order {
        set length [dict get $::core_count $chain]
        set piece [lrange $sequence $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        if {$length == 0} {
            dict set pieces $chain {}
            continue
        }
        set entry [dict get $::chain_entry $chain]
        set exit [dict get $::chain_exit $chain]
        set first [dict get $::flop_xy [lindex $piece 0]]
        set last [dict get $::flop_xy [lindex $piece end]]
        set forward [expr {[point_distance $entry $first] + [point_distance $last $exit]}]
        set backward [expr {[point_distance $entry $last] + [point_distance $first $exit]}]
        if {$backward < $forward} {
            set piece [lreverse $piece]
        }
        set total [expr {$total + min($forward, $backward)}]
        dict set pieces $chain $piece
    }
    return [list $total $pieces]
}

# CHAINS AS STITCHED
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set flop_domain {}
set flop_clock {}
set flop_gate {}
set flop_xy {}
set last_forbidden {}
foreach inst $scan_flops {
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    dict set flop_domain $name [clock_root $clock]
    dict set flop_clock $name [[$clock getNet] getName]
    set gate [clock_gate $clock]
    dict set flop_gate $name [expr {$gate eq "" ? [dict get $flop_domain $name] : $gate}]
    set box [$inst getBBox]
    dict set flop_xy $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[port_fed [$inst findITerm D]] || [llength [[[$inst findITerm QN] getNet] getBTerms]]} {
        dict set last_forbidden $name 1
    }
}
puts [format "scan flops: %d on %d clock nets below %d gates and clock roots, %d fed from or driving a port" \
          [llength $scan_flops] [llength [lsort -unique [dict values $flop_clock]]] \
          [llength [lsort -unique [dict values $flop_gate]]] [dict size $last_forbidden]]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    error "no scan_in ports"
}

if {![file exists $scan_report]} {
    error "no chain report at $scan_report"
}
set channel [open $scan_report]
set stitched_report {}
foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^chain (\d+) flops (\d+) axi (\d+) lockups (\d+)$} $line -> chain length axi lockups]} {
        error "unread line in $scan_report: $line"
    }
    dict set stitched_report $chain [list $length $axi $lockups]
}
close $channel

set stitched {}
set before {}
set placed {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [trace_chain $chain]
    set row [chain_figures $chain $elements]
    if {![dict exists $stitched_report $chain] || [dict get $stitched_report $chain] ne [lrange $row 0 2]} {
        error "chain $chain holds [lrange $row 0 2] (flops, axi, lockups), $scan_report says\
               [expr {[dict exists $stitched_report $chain] ? [dict get $stitched_report $chain] : "nothing"}]"
    }
    dict set before $chain $row
    dict set stitched $chain $elements

    # The AXI flops lead, then the lockup latch, then the core flops.
    set phase axi_clk
    foreach inst $elements {
        if {[is_lockup $inst]} {
            if {$phase ne "axi_clk"} {
                error "chain $chain has a second lockup latch [$inst getName]"
            }
            set phase latch
            continue
        }
        set domain [dict get $flop_domain [$inst getName]]
        if {$domain ni {axi_clk core_clk}} {
            error "chain $chain holds [$inst getName] of clock $domain"
        }
        if {$domain eq "axi_clk" && $phase ne "axi_clk"} {
            error "chain $chain holds the AXI flop [$inst getName] after a core flop or latch"
        }
        if {$domain eq "core_clk"} {
            if {$phase eq "axi_clk" && [lindex $elements 0] ne $inst} {
                error "chain $chain passes from axi_clk to core_clk without a lockup latch at [$inst getName]"
            }
            set phase core_clk
        }
        dict set placed [$inst getName] $chain
    }
}
if {[dict size $placed] != [llength $scan_flops] || [dict size $stitched_report] != $chains} {
    error "the $chains chains hold [dict size $placed] of [llength $scan_flops] scan flops,\
           and $scan_report lists [dict size $stitched_report] chains"
}
print_figures "as stitched" $before

# CHAIN ENDS
# Each chain keeps its ports, its lockup latch, its AXI flops and its length, and core flops may change chains. A
# chain is entered from the scan_in port's driver or its latch, and left at the scan_out port or its port buffer.
set chain_entry {}
set chain_exit {}
set core_count {}
set axi_flops {}
set core_flops {}
set chain_latch {}
set chain_head {}
set chain_core_head {}
set chain_tail {}
dict for {chain elements} $stitched {
    set head [[scan_input [lindex $elements 0]] getNet]
    dict set chain_head $chain $head
    dict set chain_tail $chain [port_entry [$block findBTerm "scan_out\[$chain\]"]]
    dict set chain_exit $chain [pin_xy [dict get $chain_tail $chain]]
    dict set chain_entry $chain [pin_xy [net_driver $head]]
    dict set axi_flops $chain {}
    dict set chain_latch $chain ""
    set cores 0
    foreach inst $elements {
        if {[is_lockup $inst]} {
            dict set chain_latch $chain $inst
            dict set chain_entry $chain [pin_xy [$inst findITerm Q]]
            set index [lsearch -exact $elements $inst]
            dict set chain_core_head $chain [[scan_input [lindex $elements [expr {$index + 1}]]] getNet]
        } elseif {[dict get $flop_domain [$inst getName]] eq "axi_clk"} {
            dict lappend axi_flops $chain [$inst getName]
        } else {
            lappend core_flops [$inst getName]
            incr cores
        }
    }
    dict set core_count $chain $cores
}

# ORDER
# A step between two clock gates costs as much as 50 um of wire, so that the leaves of one gate follow each other.
# Most hops between gates fall short of hold at FF, and a smaller penalty left more of them.
set gate_penalty [expr {50 * $dbu}]
set sequence [order_flops $core_flops "" ""]

# Chains take their core flops from the path in the order that puts the pieces' ends nearest the chains' own ends,
# improved by swapping two chains at a time.
set chain_order [lsort -integer [dict keys $stitched]]
lassign [cut_pieces $sequence $chain_order] best pieces
set improved 1
while {$improved} {
    set improved 0
    for {set i 0} {$i < $chains - 1} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $chains} {incr j} {
            set trial [lreplace $chain_order $i $i [lindex $chain_order $j]]
            set trial [lreplace $trial $j $j [lindex $chain_order $i]]
            lassign [cut_pieces $sequence $trial] cost trial_pieces
            if {$cost < $best} {
                set best $cost
                set pieces $trial_pieces
                set chain_order $trial
                set improved 1
            }
        }
    }
}

set planned {}
dict for {chain elements} $stitched {
    set latch [dict get $chain_latch $chain]
    set core [dict get $pieces $chain]
    set axi {}
    if {[llength [dict get $axi_flops $chain]]} {
        set axi_end [expr {$latch ne "" ? [pin_xy [$latch findITerm D]] : [dict get $chain_exit $chain]}]
        set axi [order_flops [dict get $axi_flops $chain] [pin_xy [net_driver [dict get $chain_head $chain]]] $axi_end]
    }
    if {[llength $core]} {
        set core [end_allowed $core]
    } else {
        set axi [end_allowed $axi]
    }
    set names $axi
    if {$latch ne ""} {
        lappend names [$latch getName]
    }
    dict set planned $chain [concat $names $core]
}

# RECONNECTION
# Every scan input and chain end is taken off its net first. A scan input then joins the previous flop's QN net, and
# a net left without loads behind a buffer loses the buffer.
set emptied {}
foreach inst $scan_flops {
    set pin [$inst findITerm SI]
    lappend emptied [[$pin getNet] getName]
    $pin disconnect
}
dict for {chain latch} $chain_latch {
    if {$latch ne ""} {
        lappend emptied [[[$latch findITerm D] getNet] getName]
        [$latch findITerm D] disconnect
    }
}
dict for {chain tail} $chain_tail {
    lappend emptied [[$tail getNet] getName]
    $tail disconnect
}

dict for {chain names} $planned {
    set previous [dict get $chain_head $chain]
    foreach name $names {
        set inst [$block findInst $name]
        [scan_input $inst] connect $previous
        if {[is_lockup $inst]} {
            set previous [dict get $chain_core_head $chain]
        } else {
            set previous [scan_output $inst]
        }
    }
    [dict get $chain_tail $chain] connect $previous
}

set removed 0
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver] || ![is_repeater [$driver getInst]]} break
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "buffers left without loads and removed: $removed"

# CHAINS AS REORDERED
set after {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [lmap inst [trace_chain $chain] {$inst getName}]
    if {$elements ne [dict get $planned $chain]} {
        error "chain $chain does not trace as planned after reconnection"
    }
    set row [chain_figures $chain [lmap name $elements {$block findInst $name}]]
    if {[lrange $row 0 2] ne [dict get $stitched_report $chain]} {
        error "chain $chain changed its flops, AXI flops or lockups to [lrange $row 0 2]"
    }
    if {[dict exists $last_forbidden [lindex $elements end]]} {
        error "chain $chain ends on [lindex $elements end], which is fed from an input port or drives one"
    }
    dict set after $chain $row
}
print_figures "as reordered" $after

# CHAIN REPORT
set channel [open $scan_report w]
dict for {chain row} $after {
    lassign $row flops axi lockups
    puts $channel "chain $chain flops $flops axi $axi lockups $lockups"
}
close $channel
estimate_parasitics -placement
