source flow/libraries.tcl
read_db build/flow/6_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
source flow/read_constraints.tcl

# CELLS KEPT OUT OF REPAIR
# The same cells as in synthesis. Scan flops, clock gates and lockup latches are the flow's own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}

# PLACEMENT REGIONS
# Each lane, the rsqrt unit and the sequencer are fenced in the band, so that every bank gate stays near all of its
# registers. The lanes stand west to east in index order, with the sequencer above rsqrt at their west end, and
# channels of 4 um between the fences. A lane's weight write registers stay in its fence: their path through the
# weight store's write mux has a whole cycle. Each region is {name pattern x1 y1 x2 y2}, and takes the cells whose
# names match the pattern.
set regions {
    sequencer      {^sequencer/}          36 168  64 208
    rsqrt          {^rsqrt/}              36  90  64 164
    lane_0         {^lane\[0\]\.solver/} 68  90 122 208
    lane_1         {^lane\[1\]\.solver/} 126 90 180 208
    lane_2         {^lane\[2\]\.solver/} 184 90 238 208
    combiner_out   {^weight_store/comb_(data|valid)} 242 90 295.92 208
}

# The placer leaves a pair's capture registers at the die edge, beside the macros' read data pins, far from the
# clock taps. Each bank is held at the band end of its pair's channel, next to the macros' clock pins, 14 um deep,
# and the combiner's output registers at the east end of the band.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
for {set pair 0} {$pair < 8} {incr pair} {
    set left [[$block findInst "weight_store/macro\\\[$pair\\\].sram.macro"] getBBox]
    set right [[$block findInst "weight_store/macro\\\[[expr {$pair + 8}]\\\].sram.macro"] getBBox]
    if {[$left xMin] > [$right xMin]} {
        lassign [list $right $left] left right
    }
    set x1 [expr {double([$left xMax]) / $dbu}]
    set x2 [expr {double([$right xMin]) / $dbu}]
    if {[$left yMin] / $dbu > $middle} {
        set edge [expr {double([$left yMin]) / $dbu}]
        set y1 [expr {$edge - 2}]
        set y2 [expr {$edge + 14}]
    } else {
        set edge [expr {double([$left yMax]) / $dbu}]
        set y1 [expr {$edge - 14}]
        set y2 [expr {$edge + 2}]
    }
    set bits {}
    for {set bit [expr {128 * $pair}]} {$bit < 128 * ($pair + 1)} {incr bit} {
        lappend bits $bit
    }
    lappend regions capture_$pair "^weight_store/captured\\\[([join $bits |])\\\]" $x1 $y1 $x2 $y2
}

set assigned [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {region pattern x1 y1 x2 y2} $regions {
        if {[regexp $pattern $name]} {
            dict lappend assigned $region $inst
            break
        }
    }
}
foreach {name pattern x1 y1 x2 y2} $regions {
    if {![dict exists $assigned $name]} {
        error "region $name takes no cells"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
        [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $assigned $name] {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.1f x %.1f um at %.1f %.1f" $name [llength [dict get $assigned $name]] \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}

# GLOBAL PLACEMENT
# scan_en is kept away from the placer's buffering and gets its own tree once the flops are placed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
source flow/stitch.tcl
source flow/scan_enable.tcl
source flow/check_constraints.tcl
source flow/check_supplies.tcl

write_db build/flow/7_global.odb
