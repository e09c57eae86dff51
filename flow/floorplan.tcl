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
# The outline was frozen at RTL freeze, when 52% utilization of the first 3-lane netlist gave a core of 294.84 um a
# side. A later netlist keeps it, and stops here if its cells would fill more than 70% of the core.
set die_width 297.0
set die_height 297.0
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set max_utilization 0.70

# Taps are estimated at one per 25 um of row outside the macros. The grid stage inserts the real ones.
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_share [expr {double([$tap getWidth]) / (25 * $dbu)}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area + $tap_share * ($core_area - $macro_area)) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, taps %.1f%% of the free rows" $cell_area $macro_area [expr {100 * $tap_share}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height $die_width \
    $die_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    error [format "cells, taps and macros fill %.1f%% of the core, over %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $max_utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7 (M1 for pin access). M8 and M9 are left to the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db build/flow/2_floorplan.odb
