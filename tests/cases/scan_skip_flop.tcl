# The 100th flop of chain 3 is taken out of the chain: the flop after it takes its scan input instead.
source tests/cases/scan_walk.tcl

set net [[ord::get_db_block] findNet "scan_in\[3\]"]
for {set position 1} {$position <= 100} {incr position} {
    set previous $net
    set flop [[next_scan_input $net] getInst]
    set net [[$flop findITerm QN] getNet]
}
set skipping [next_scan_input $net]
$skipping disconnect
$skipping connect $previous
puts "fault: [[$skipping getInst] getName]/SI now skips [$flop getName]"
