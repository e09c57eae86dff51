source flow/libraries.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS
# The resizer names each buffer of its hold repair hold<N>, under a module's path in some cases
# (weight_store/hold31301), whatever its master. No other stage uses the name.
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        lappend holds $inst
    }
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Whether a net's fan-in cone reaches a data input port before any register, latch, clock gate or macro. Clock nets
# end the search. A net on the search path counts as not reaching, which cuts any loop.
set reaches {}
proc reaches_port {net} {
    set name [$net getName]
    if {[dict exists $::reaches $name]} {
        return [dict get $::reaches $name]
    }
    dict set ::reaches $name 0
    set found 0
    if {[$net getSigType] ne "CLOCK"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set found 1
            }
        }
        set pin [driver $net]
        if {!$found && $pin ne ""} {
            set master [[$pin getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock]} {
                foreach input [input_nets [$pin getInst]] {
                    if {[reaches_port $input]} {
                        set found 1
                        break
                    }
                }
            }
        }
    }
    dict set ::reaches $name $found
    return $found
}

proc is_chain_source {pin} {
    set master [[[$pin getInst] getMaster] getName]
    expr {[string match SDF* $master] || [string match DLL* $master]}
}

proc is_chain_sink {pin} {
    set master [[[$pin getInst] getMaster] getName]
    set port [[$pin getMTerm] getName]
    expr {([string match SDF* $master] && $port eq "SI") || ([string match DLL* $master] && $port eq "D")}
}

# A scan hop: through buffers and inverters only, the buffer is fed by a scan flop or lockup latch and reaches a scan
# input or a lockup latch. Returns "" off a hop, "scan" when it reaches nothing else, and "shared" when it feeds
# functional inputs or ports as well.
proc scan_hop {inst} {
    set source [driver [[$inst findITerm A] getNet]]
    while {$source ne "" && [is_repeater [$source getInst]]} {
        set source [driver [lindex [input_nets [$source getInst]] 0]]
    }
    if {$source eq "" || ![is_chain_source $source]} {
        return ""
    }
    set scan 0
    set other 0
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            set other 1
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set load [$pin getInst]
            if {[is_repeater $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[is_chain_sink $pin]} {
                set scan 1
            } else {
                set other 1
            }
        }
    }
    if {!$scan} {
        return ""
    }
    return [expr {$other ? "shared" : "scan"}]
}

# CLASSES
# A buffer whose cone reaches an input port counts there, even on a scan chain's first hop.
set classes {input_port scan_hop functional}
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
}
set shared 0
set shared_area 0.0
set masters {}
set ports {}
set lines {}
foreach inst $holds {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr masters [$master getName]
    set net [[$inst findITerm A] getNet]
    if {[reaches_port $net]} {
        set class input_port
        set group ""
        set nets [list $net]
        set seen {}
        while {[llength $nets] && $group eq ""} {
            set nets [lassign $nets net]
            if {[dict exists $seen [$net getName]] || ![reaches_port $net]} continue
            dict set seen [$net getName] 1
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    set group [regsub {\[\d+\]$} [$port getName] {}]
                }
            }
            set pin [driver $net]
            if {$pin ne ""} {
                lappend nets {*}[input_nets [$pin getInst]]
            }
        }
        dict incr ports $group
    } elseif {[set hop [scan_hop $inst]] ne ""} {
        set class scan_hop
        if {$hop eq "shared"} {
            incr shared
            set shared_area [expr {$shared_area + $size}]
        }
    } else {
        set class functional
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $size}]
    lappend lines "[$inst getName] $class [$master getName]"
}

# REPORT
set total 0.0
foreach class $classes {
    set total [expr {$total + [dict get $area $class]}]
}
puts [format "hold buffers in %s: %d, %.2f um2" $::env(DATABASE) [llength $holds] $total]
puts [format "%-12s %7s %10s" class count "area um2"]
foreach class $classes {
    puts [format "%-12s %7d %10.2f" $class [dict get $count $class] [dict get $area $class]]
}
puts [format "scan hops that feed functional inputs too: %d, %.2f um2" $shared $shared_area]
dict for {name number} $masters {
    puts "master $name: $number"
}
foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $ports] {
    puts "input port $group: $number"
}
if {[info exists ::env(NAMES)]} {
    set channel [open $::env(NAMES) w]
    puts $channel [join [lsort $lines] \n]
    close $channel
}
