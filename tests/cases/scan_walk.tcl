# SCAN WALK
# Shared by the scan-chain fault inputs (scan_skip_flop.tcl, scan_swap_inputs.tcl).
# The scan input is searched breadth first through buffers, since a flop's output net can feed repair buffers on its
# functional fan-out beside the buffers towards the next scan input.
proc next_scan_input {start} {
    set nets [list $start]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    error "no scan input after net [$start getName]"
}
