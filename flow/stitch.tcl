source flow/clock_root.tcl

# SCAN CHAINS
# The flops are ordered along a path that sweeps the die in 10 um stripes, west to east and back, and the order is
# cut into 16 chains whose lengths differ by one flop at most. Inside a chain the AXI flops come first, so a chain
# crosses between the clocks at most once. There a lockup latch, open while the AXI clock is low, holds the last AXI
# flop's bit for half a cycle, so that the first core flop can't take the next one.
set chains 16
set stripe [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along $inst [clock_root [$inst findITerm CLK]]]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan flops: $count in $chains chains"

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open build/flow/reports/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set ordered [concat [lsearch -all -inline -index 3 $members axi_clk] [lsearch -all -inline -index 3 $members core_clk]]
    if {[llength $ordered] != $length} {
        error "chain $chain holds flops of a clock other than core_clk and axi_clk"
    }

    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set previous_flop {}
    set latches 0
    foreach member $ordered {
        lassign $member row along flop clock
        if {$previous_flop ne "" && [lindex $previous_flop 3] ne $clock} {
            set launch [lindex $previous_flop 2]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        set previous_flop $member
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts $report "chain $chain flops $length axi [llength [lsearch -all -index 3 $members axi_clk]] lockups $latches"
}
close $report

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && ([$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] == 1
                                      && [llength [[$pin getNet] getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
