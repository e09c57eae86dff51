source flow/libraries.tcl
read_db build/flow/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# SRAMS BY STORE AND INDEX
# The channel store numbers its macros 4 * parity + column, the weight store 8 * half + 4 * parity + row.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {^(channel_store|weight_store)/macro\\?\[(\d+)\\?\]} [$inst getName] -> store index]} {
        error "SRAM [$inst getName] belongs to no store"
    }
    set sram($store,$index) $inst
}
if {[array size sram] != 24} {
    error "found [array size sram] SRAMs, expected 24"
}

# PAIRS
# West to east in each row: two channel store pairs (columns 0 and 1, 2 and 3), a gap, then four weight store
# pairs (rows 0 to 3, halves A and B). The north row holds the even tones, the south row the odd tones.
set macro_width 16.72
set macro_height 84.0
set channel [expr {min(14.0, floor(($core_width - 12 * $macro_width - 15.108) / 6 / 0.054) * 0.054)}]
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {$core_width - 6 * $pair_width - 0.108}]
puts [format "channels %.3f um, gap %.3f um" $channel $gap]
if {$channel < 12} {
    error [format "core is %.2f um wide, too narrow for the macro rows" $core_width]
}
foreach parity {0 1} {
    set pairs($parity) {}
    foreach column {0 2} {
        lappend pairs($parity) [list $sram(channel_store,[expr {4 * $parity + $column}]) \
                                     $sram(channel_store,[expr {4 * $parity + $column + 1}])]
    }
    foreach row {0 1 2 3} {
        lappend pairs($parity) [list $sram(weight_store,[expr {4 * $parity + $row}]) \
                                     $sram(weight_store,[expr {8 + 4 * $parity + $row}])]
    }
}

# PLACEMENT
# The macro's pins lie on its west edge with clock, enables and address at the north end. Each is mirrored so that
# its pins face the pair's channel and the clock end faces the logic band between the rows. place_macro puts the
# pins on tracks, which can move a macro by up to one pitch, so the rows start that much inside the core edges.
set row_y(0) [expr {$core_bottom + $core_height - $macro_height - 0.048}]
set row_y(1) $core_bottom
set orient(0,left) R180
set orient(0,right) MX
set orient(1,left) MY
set orient(1,right) R0
foreach parity {0 1} {
    set x $core_left
    set index 0
    foreach pair $pairs($parity) {
        lassign $pair left right
        place_macro -macro_name [$left getName] -location [list $x $row_y($parity)] -orientation $orient($parity,left)
        place_macro -macro_name [$right getName] -location [list [expr {$x + $macro_width + $channel}] $row_y($parity)] \
            -orientation $orient($parity,right)
        set x [expr {$x + $pair_width + ($index == 1 ? $gap : 0)}]
        incr index
    }
}

# LEGALITY
# Every macro lies inside the core and overlaps no other. The standard cells are not placed yet, so this stands in
# for check_placement.
set placed {}
foreach {key inst} [array get sram] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
    $inst setPlacementStatus FIRM
}

write_db build/flow/3_macros.odb
