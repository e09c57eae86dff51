read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# UTILIZATION
# Cells, taps and macros over the core: 52% at the floorplan, and at most 3 points more once placement has
# buffered and resized.
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] &&
              ![string match DECAP* [$master getName]]} {
        lappend cells $inst
    } else {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f%%" $utilization]
if {$utilization < 51 || $utilization > 55} {
    miss [format "utilization %.2f%% is outside 51%% to 55%%" $utilization]
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
if {abs($aspect - 1) > 0.02} {
    miss [format "die aspect ratio %.3f is not near square" $aspect]
}

# MACRO ROWS
# North row even tones, south row odd tones, each flush with its core edge. West to east: two channel store pairs,
# a gap of at least 15 um, four weight store pairs. A pair stands pin to pin across a 12 to 14 um channel, and each
# macro has its clock end towards the band.
if {[llength $macros] != 24} {
    miss "[llength $macros] macros, expected 24"
}
set north {}
set south {}
foreach inst $macros {
    if {![regexp {^(channel_store|weight_store)/macro\\?\[(\d+)\\?\]} [$inst getName] -> store index]} {
        miss "macro [$inst getName] belongs to no store"
        continue
    }
    set parity [expr {$store eq "channel_store" ? $index / 4 : ($index / 4) % 2}]
    set box [$inst getBBox]
    if {$parity == 0} {
        lappend north [list [$box xMin] $inst $store]
        if {abs([$box yMax] - [$core yMax]) > 0.1 * $dbu} {
            miss "[$inst getName] holds an even tone and is not flush with the north core edge"
        }
    } else {
        lappend south [list [$box xMin] $inst $store]
        if {abs([$box yMin] - [$core yMin]) > 0.1 * $dbu} {
            miss "[$inst getName] holds an odd tone and is not flush with the south core edge"
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "[$inst getName] is not fixed"
    }
}
foreach row {north south} {
    set members [lsort -integer -index 0 [set $row]]
    if {[llength $members] != 12} {
        miss "$row row holds [llength $members] macros"
        continue
    }
    set stores [lmap member $members {lindex $member 2}]
    if {$stores ne [concat [lrepeat 4 channel_store] [lrepeat 8 weight_store]]} {
        miss "$row row is not two channel store pairs then four weight store pairs: $stores"
    }
    if {$row eq "north"} {
        set pin_side {R180 MX}
    } else {
        set pin_side {MY R0}
    }
    for {set i 0} {$i < 12} {incr i 2} {
        set left [lindex $members $i 1]
        set right [lindex $members [expr {$i + 1}] 1]
        if {[$left getOrient] ne [lindex $pin_side 0] || [$right getOrient] ne [lindex $pin_side 1]} {
            miss "$row pair [$left getName] [$right getName] is [$left getOrient] [$right getOrient], expected $pin_side"
        }
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$channel < 12 || $channel > 14.001} {
            miss [format "$row pair channel at [$left getName] is %.3f um" $channel]
        }
    }
    set gap [um [expr {[[[lindex $members 4 1] getBBox] xMin] - [[[lindex $members 3 1] getBBox] xMax]}]]
    if {$gap < 15} {
        miss [format "$row gap between the stores is %.3f um" $gap]
    }
}

# KEEP-OUTS
# No standard cell comes within 1 um of a macro.
set keep_out [expr {1.0 * $dbu}]
set bins {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend bins [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                       [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}] [$inst getName]]
}
set crowded 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach zone $bins {
        lassign $zone x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            if {[incr crowded] <= 5} {
                miss "[$inst getName] lies within the keep-out of $name"
            }
        }
    }
}
if {$crowded > 5} {
    miss "[expr {$crowded - 5}] more cells lie within macro keep-outs"
}

# PIN SIDES
# Combiner east; channel and sigma2 west, within the band; resets, strobe and AXI4-Lite north and test south, both
# within the gap between the stores. The clocks enter on the north edge through the pair channel of the north row
# nearest the middle (mean x) of the register and macro clock pins.
set band_bottom [expr {[[[lindex [lsort -integer -index 0 $south] 0 1] getBBox] yMax]}]
set band_top [expr {[[[lindex [lsort -integer -index 0 $north] 0 1] getBBox] yMin]}]
set north_sorted [lsort -integer -index 0 $north]
set gap_left [[[lindex $north_sorted 3 1] getBBox] xMax]
set gap_right [[[lindex $north_sorted 4 1] getBBox] xMin]

set sink_x 0.0
set sink_count 0
foreach inst [concat $cells $macros] {
    set name [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "NONE"} continue
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $name]} {
        set clock_pin [$inst findITerm CLK]
    } else {
        continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set sink_x [expr {$sink_x + $x}]
    incr sink_count
}
set clock_channel {}
if {$sink_count == 0 || [llength $north_sorted] != 12} {
    miss "no placed clock sinks or no full north row to find the clock channel"
} else {
    set sink_x [expr {$sink_x / $sink_count}]
    foreach pair {0 2 4 6 8 10} {
        set left [[[lindex $north_sorted $pair 1] getBBox] xMax]
        set right [[[lindex $north_sorted [expr {$pair + 1}] 1] getBBox] xMin]
        set distance [expr {abs(($left + $right) / 2.0 - $sink_x)}]
        if {$clock_channel eq "" || $distance < [lindex $clock_channel 2]} {
            set clock_channel [list $left $right $distance]
        }
    }
    puts [format "clock sinks' middle at x = %.2f um, clock channel %.2f to %.2f um" [um $sink_x] \
        [um [lindex $clock_channel 0]] [um [lindex $clock_channel 1]]]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        miss "port $name has no placed pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        miss "port $name is not on the die edge"
        continue
    }
    switch -glob $name {
        comb_*  { set want {east {M4 M6}} }
        ch_*    -
        sigma2* { set want {west M4} }
        scan_*  { set want {south M5} }
        default { set want {north M5} }
    }
    if {$side ne [lindex $want 0] || $layer ni [lindex $want 1]} {
        miss "port $name is on the $side edge on $layer, expected [lindex $want 0] on [lindex $want 1]"
    }
    if {$side eq "west" && ($y < $band_bottom || $y > $band_top)} {
        miss "port $name is beside a macro row, not the band"
    }
    if {$name in {core_clk axi_clk}} {
        if {$clock_channel ne "" && ($x < [lindex $clock_channel 0] || $x > [lindex $clock_channel 1])} {
            miss [format "port $name at x = %.2f um is outside the clock channel" [um $x]]
        }
    } elseif {$side in {north south} && ($x < $gap_left || $x > $gap_right)} {
        miss "port $name is outside the gap between the stores"
    }
}

# SCAN CHAINS
# Sixteen chains from scan_in to scan_out through every scan flop, lengths within one flop, and a lockup latch
# wherever a chain passes from one clock to the other.
source flow/clock_root.tcl
set scan_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name]} {
        miss "flop [$inst getName] has no scan input"
    }
}
# The next link of a chain: the one scan input, lockup latch or scan output that a net reaches, directly or
# through buffers and inverters.
proc next_link {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || [string match DLL* $master]} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clock ""
    set latched 0
    while {1} {
        set links [next_link $net]
        if {[llength $links] != 1} {
            miss "chain $chain forks or breaks after [llength $lengths] flops at net [$net getName]"
            break
        }
        set link [lindex $links 0]
        if {[string match *dbBTerm* $link]} {
            if {[$link getName] ne "scan_out\[$chain\]"} {
                miss "chain $chain ends at [$link getName]"
            }
            break
        }
        set inst [$link getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latched 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {$clock ne "" && $root ne $clock && !$latched} {
            miss "chain $chain passes from $clock to $root at [$inst getName] without a lockup latch"
        }
        set clock $root
        set latched 0
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$length > 100000} {
            miss "chain $chain loops"
            break
        }
    }
    lappend lengths $length
    incr on_chains $length
}
puts "chain lengths: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chains are not balanced to one flop"
}
if {$on_chains != $scan_flops} {
    miss "$on_chains flops on chains, $scan_flops scan flops placed"
}

# ROUTING LAYERS
proc signal_layers {net} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && $layer ni $layers} {
            lappend layers $layer
        }
    }
    return $layers
}

# Signals and clocks end at M7. M8 and M9 carry only supply, and the block's supply pins are on M9.
set tech [ord::get_db_tech]
set m7 [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] < 0 || [$block getMaxRoutingLayer] > $m7} {
    miss "signal routing is allowed up to level [$block getMaxRoutingLayer]"
}
if {[$block getMaxLayerForClock] > $m7} {
    miss "clock routing is allowed up to level [$block getMaxLayerForClock]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach layer {M8 M9} {
            set found 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
            if {!$found} {
                miss "supply net [$net getName] has no straps on $layer"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} {
                        miss "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        continue
    }
    if {[$net getWire] ne "NULL"} {
        foreach layer [signal_layers $net] {
            if {[$layer getRoutingLevel] > $m7} {
                miss "signal net [$net getName] has wires on [$layer getName]"
            }
        }
    }
}

# VERDICT
if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
