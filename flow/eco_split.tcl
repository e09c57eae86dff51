# LOAD SPLITTING ON THE ROUTED LAYOUT
# One SS session: the net of each pin named in the files of ECO_SPLIT_PINS (pins over the slew limit at some corner,
# flow/eco_slew_pins.tcl) has its loads cut into groups of at most 20, each with a driver of its own
# (flow/split_loads.tcl). The changed nets lose their wires for the ECO route that follows. With no pin named it
# changes nothing.
source flow/eco_session.tcl
corner_report $build/reports/split_before.rpt
set names {}
foreach file [regexp -all -inline {\S+} $::env(ECO_SPLIT_PINS)] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $channel
}
source flow/split_loads.tcl
puts "$step: [split_loads [lsort -unique $names] 20] cells added to split loads"
end_edits
corner_report $build/reports/split.rpt
write_db $::env(ECO_OUTPUT)
