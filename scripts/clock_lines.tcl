read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(LINES) w]

# OUTLINE AND MACROS
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "MACRO [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# LATE PATHS
# TAIL_NETS names a file of nets, one a line, as the clock report writes for its late groups. They are drawn apart.
set late [dict create]
if {[info exists ::env(TAIL_NETS)]} {
    set channel [open $::env(TAIL_NETS)]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            dict set late $name 1
        }
    }
    close $channel
}

# CLOCK NETS
# Walked from the ports. A net above every gate that drives buffers or gates is trunk, one below a gate that does
# is gate, and the rest are leaf nets. A net with global-route guides is drawn by its M6 and M7 guides, any other
# by a line from its driver to each load.
set nets {}
foreach port {core_clk axi_clk} {
    lappend nets [list [[$block findBTerm $port] getNet] 0]
}
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gated
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$driver getAvgXY] found x y
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    set class leaf
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lappend loads $pin
        set inst [$pin getInst]
        if {![regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} continue
        set class [expr {$gated ? "gate" : "trunk"}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] $gated]
            }
        }
    }
    if {[dict exists $late [$net getName]]} {
        set class late
    }
    set guides [$net getGuides]
    if {$class ne "leaf" && [llength $guides]} {
        foreach guide $guides {
            set box [$guide getBox]
            puts $out "GUIDE $class [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    } else {
        foreach pin $loads {
            lassign [$pin getAvgXY] found load_x load_y
            puts $out "LINE $class $x $y $load_x $load_y"
        }
    }
}
close $out
