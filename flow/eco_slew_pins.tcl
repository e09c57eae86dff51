# SLEW MISSES OF ONE CORNER
# One session at ECO_CORNER on the routed layout and its extraction: the pins over the slew limit, one a line, go to
# ECO_PINS_OUTPUT for the split session (flow/eco_split.tcl), which works at SS and so cannot see the other corners'.
source flow/eco_session.tcl
source flow/vt_swaps.tcl
corner_report $build/reports/slew_pins_[string tolower $corner].rpt
set pins [slew_violators]
set channel [open $::env(ECO_PINS_OUTPUT) w]
foreach pin $pins {
    puts $channel $pin
}
close $channel
puts "$step: [llength $pins] pins over the slew limit at $corner"
