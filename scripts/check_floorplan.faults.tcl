read_db build/flow/8_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    signal_layers {
        # Signal routing is allowed up to M8.
        $block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db build/flow/tests/$::env(FAULT).odb
