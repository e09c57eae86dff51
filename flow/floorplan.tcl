source flow/libraries.tcl
read_db build/flow/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at the size of their scan twins, since the scan stage swaps them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# Taps are estimated at one per 25 um of row outside the macros. The grid stage inserts the real ones.
set utilization 0.52
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_share [expr {double([$tap getWidth]) / (25 * $dbu)}]
set core_area [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(sqrt($core_area) / $site_width / 4) * 4 * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height / 4) * 4 * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.0f um2, macros %.0f um2, taps %.1f%% of the free rows" $cell_area $macro_area [expr {100 * $tap_share}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7 (M1 for pin access). M8 and M9 are left to the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db build/flow/2_floorplan.odb
