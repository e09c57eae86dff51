set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/6_final.odb"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 90.0}]
set work build/own/trunk_share
file mkdir $work
file copy -force $database $work/design.odb
read_db $work/design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NETS
# Walk from the clock ports through every buffer, inverter and gate. A net of the tree that drives at least one
# such cell is a trunk net, even where it also clocks registers.
set nets {}
foreach port {core_clk axi_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
set trunk {}
set mixed 0
set clocks_registers [dict create]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set cells 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
            incr registers
            continue
        }
        incr cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {$cells} {
        lappend trunk $net
        if {$registers} {
            incr mixed
            dict set clocks_registers [$net getName] 1
        }
    }
}
if {[llength $trunk] == 0} {
    puts "TRUNK SHARE FAIL: no clock net drives a buffer or gate in $database"
    exit 1
}

# ROUTED LENGTH BY LAYER
# Wire segments only, along their centre lines. Vias are left out.
set layers [dict create]
set lengths {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "TRUNK SHARE FAIL: trunk net [$net getName] has no routed wire"
        exit 1
    }
    set upper 0.0
    set all 0.0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [expr {double([$shape getLength]) / $dbu}]
            if {![dict exists $layers $layer]} {
                dict set layers $layer 0.0
            }
            dict set layers $layer [expr {[dict get $layers $layer] + $length}]
            set all [expr {$all + $length}]
            if {$layer in {M6 M7}} {
                set upper [expr {$upper + $length}]
            }
        }
    }
    lappend lengths [list [$net getName] [expr {$all - $upper}] $all [dict exists $clocks_registers [$net getName]]]
}

# REPORT
set total [tcl::mathop::+ 0.0 {*}[dict values $layers]]
if {$total <= 0} {
    puts "TRUNK SHARE FAIL: the trunk nets have no routed length"
    exit 1
}
puts "database $database"
puts "trunk nets: [llength $trunk], of which $mixed also clock registers"
foreach layer [lsort -dictionary [dict keys $layers]] {
    set length [dict get $layers $layer]
    puts [format "  %-3s %9.1f um  %5.1f%%" $layer $length [expr {100 * $length / $total}]]
}
set pure_upper 0.0
set pure_all 0.0
foreach entry $lengths {
    lassign $entry name below all registers
    if {!$registers} {
        set pure_upper [expr {$pure_upper + $all - $below}]
        set pure_all [expr {$pure_all + $all}]
    }
}
if {$pure_all > 0} {
    puts [format "nets that clock no register: %.1f%% of %.1f um on M6 and M7" [expr {100 * $pure_upper / $pure_all}] \
              $pure_all]
}
puts "most length below M6:"
foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 9] {
    lassign $entry name below all
    puts [format "  %8.1f of %8.1f um  %s" $below $all [string map {\\ ""} $name]]
}
set upper 0.0
foreach layer {M6 M7} {
    if {[dict exists $layers $layer]} {
        set upper [expr {$upper + [dict get $layers $layer]}]
    }
}
set share [expr {100 * $upper / $total}]
set figures [format "M6 and M7 hold %.1f%% of %.1f um on %d trunk nets, limit %.1f%%" $share $total \
                 [llength $trunk] $limit]
if {$share < $limit} {
    puts "TRUNK SHARE FAIL: $figures"
    exit 1
}
puts "TRUNK SHARE PASS: $figures"
