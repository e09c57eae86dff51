# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The repair commands buffer such a net as one long chain, so it
# gets a tree here instead: the sinks are split at the median of their longer spread until each group holds at most
# 12, a buffer goes to the centre of each group, and the buffers are grouped the same way up to a single root.
# Verilog has one name space for nets and instances, so a buffer's output net takes the suffix _y.
proc split_groups {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_groups [lrange $sorted $half end] $size]]
}

set scan_en [$block findNet scan_en]
set buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set sinks {}
foreach pin [$scan_en getITerms] {
    lassign [$pin getAvgXY] ok x y
    lappend sinks [list $x $y $pin]
}
set level 0
while {[llength $sinks] > 12} {
    set parents {}
    set index 0
    foreach group [split_groups $sinks 12] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set name scan_en_tree_${level}_$index
        set inst [odb::dbInst_create $block $buffer $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_y]
        [$inst findITerm Y] connect $net
        foreach sink $group {
            set pin [lindex $sink 2]
            $pin disconnect
            $pin connect $net
        }
        lappend parents [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "scan enable tree level $level: [llength $parents] buffers"
    set sinks $parents
    incr level
}
foreach sink $sinks {
    [lindex $sink 2] connect $scan_en
}
