# VT RECOVERY ON THE ROUTED ECO
# The Vt recovery's swaps, judged on 11_vt.odb beside the ECO route, go onto the routed database. Each line of
# ECO_APPLY_MASTERS names a cell and its new master, and only a cell that still has the same master but for its Vt
# takes it, so that every wire stays. The session after this one repairs any setup or slew miss by Vt swaps.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
read_db $::env(ECO_APPLY_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc footprint {name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name {}
}

set channel [open $::env(ECO_APPLY_MASTERS)]
set lines [split [string trim [read $channel]] \n]
close $channel
set applied 0
set skipped 0
foreach line $lines {
    if {![regexp {^(\S+) (\S+)$} $line -> name target]} {
        error "unparsed line in $::env(ECO_APPLY_MASTERS): $line"
    }
    set inst [$block findInst $name]
    set master [$db findMaster $target]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "no cell $name or no master $target"
    }
    if {[footprint [[$inst getMaster] getName]] ne [footprint $target]} {
        incr skipped
        continue
    }
    $inst swapMaster $master
    incr applied
}
puts "apply: $applied cells to their recovered Vt, $skipped skipped since their master changed"
write_db $::env(ECO_APPLY_OUTPUT)
