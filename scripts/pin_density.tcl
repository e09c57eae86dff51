# Pin density of a placed database: the signal pins of standard cells counted in square bins, the densest bins
# listed with the units whose cells stand in them. The detailed router's slow rounds on runs/14 worked on markers in
# the densest bins, so this is read at placement, before a route is started.
# DATABASE names the database, BIN the bin's side in um (5), TOP how many bins to list (12).
set database $::env(DATABASE)
set side [expr {[info exists ::env(BIN)] ? double($::env(BIN)) : 5.0}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : 12}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pins [dict create]
set units [dict create]
set total 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed in $database"
    }
    set count 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] || [$term isOutputSignal]} {
            incr count
        }
    }
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $side)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $side)}]
    dict incr pins "$x $y" $count
    set name [string map {\\ ""} [$inst getName]]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    dict set units "$x $y" $unit [expr {[dict exists $units "$x $y" $unit] ? [dict get $units "$x $y" $unit] + 1 : 1}]
    incr total $count
    incr cells
}
if {$cells == 0} {
    error "no standard cells in $database"
}
set bins [dict size $pins]
puts [format "database %s: %d signal pins of %d cells in %d occupied bins of %.0f um, %.1f per bin on average" \
    $database $total $cells $bins $side [expr {double($total) / $bins}]]
puts "densest bins (lower left corner in um, pins, cells by unit):"
set rows {}
dict for {key count} $pins {
    lappend rows [list $key $count]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$top - 1}]] {
    lassign $row key count
    lassign $key x y
    set list {}
    foreach {unit number} [lsort -stride 2 -integer -decreasing -index 1 [dict get $units $key]] {
        lappend list "$unit $number"
    }
    puts [format "  %6.1f %6.1f  %5d  %s" [expr {$x * $side}] [expr {$y * $side}] $count [join [lrange $list 0 3] ", "]]
}
set counts [lsort -integer -decreasing [dict values $pins]]
set over 0
foreach count $counts {
    if {$count > 1000 * $side * $side / 25.0} {
        incr over
    }
}
puts [format "bins over %d pins: %d" [expr {int(1000 * $side * $side / 25.0)}] $over]
