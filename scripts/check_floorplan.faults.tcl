read_db build/flow/8_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_pin {port x} {
    set pin [lindex [[$::block findBTerm $port] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create [$::block findBTerm $port]]
    odb::dbBox_create $pin $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
    $pin setPlacementStatus FIRM
}

switch $::env(FAULT) {
    moved_macro {
        # One weight store macro leaves the north edge by 5 um and turns upright.
        set macro [$block findInst "weight_store/macro\\\[2\\\].sram.macro"]
        lassign [$macro getLocation] x y
        $macro setPlacementStatus PLACED
        $macro setLocation $x [expr {$y - 5 * $dbu}]
        $macro setOrient R0
        $macro setPlacementStatus FIRM
    }
    clock_in_gap {
        # core_clk goes back to the middle of the gap between the stores.
        set west [$block findInst "channel_store/macro\\\[3\\\].sram.macro"]
        set east [$block findInst "weight_store/macro\\\[0\\\].sram.macro"]
        move_pin core_clk [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    }
    clock_far_channel {
        # axi_clk moves to the pair channel at the east end of the north row.
        set west [$block findInst "weight_store/macro\\\[3\\\].sram.macro"]
        set east [$block findInst "weight_store/macro\\\[11\\\].sram.macro"]
        move_pin axi_clk [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    }
    signal_layers {
        # Signal routing is allowed up to M8.
        $block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db build/flow/tests/$::env(FAULT).odb
