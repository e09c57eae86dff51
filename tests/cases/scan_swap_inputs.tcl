# The 100th and 101st flops of chain 5 swap their scan inputs: the 100th then takes its own output and drops out of
# the chain, and the 101st follows the 99th.
source tests/cases/scan_walk.tcl

set net [[ord::get_db_block] findNet "scan_in\[5\]"]
for {set position 1} {$position <= 100} {incr position} {
    set first [next_scan_input $net]
    set net [[[$first getInst] findITerm QN] getNet]
}
set second [next_scan_input $net]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "fault: [[$first getInst] getName]/SI and [[$second getInst] getName]/SI swap nets"
