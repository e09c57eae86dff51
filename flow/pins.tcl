source flow/libraries.tcl
read_db build/flow/3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Pins stand on tracks of their layer, a whole number of pitches apart and centred on a point of the edge. Each is a
# 0.4 um stub of the layer's width, drawn straight into the database.
proc place_group {ports side layer center step} {
    global block dbu die_width die_height
    array set pitch {M4 0.048 M5 0.048 M6 0.064}
    array set offset {M4 0.012 M5 0.012 M6 0.016}
    array set width {M4 0.024 M5 0.024 M6 0.032}
    set step [expr {max(1, round($step / $pitch($layer))) * $pitch($layer)}]
    set first [expr {$center - $step * ([llength $ports] - 1) / 2.0}]
    set half [expr {round($width($layer) * $dbu / 2)}]
    set depth [expr {round(0.4 * $dbu)}]
    set right [expr {round($die_width * $dbu)}]
    set top [expr {round($die_height * $dbu)}]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        set along [expr {round(($offset($layer) + round(($along - $offset($layer)) / $pitch($layer)) * $pitch($layer)) * $dbu)}]
        switch $side {
            west  { set box [list 0 [expr {$along - $half}] $depth [expr {$along + $half}]] }
            east  { set box [list [expr {$right - $depth}] [expr {$along - $half}] $right [expr {$along + $half}]] }
            north { set box [list [expr {$along - $half}] [expr {$top - $depth}] [expr {$along + $half}] $top] }
            south { set box [list [expr {$along - $half}] 0 [expr {$along + $half}] $depth] }
        }
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "no port $port"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
        $pin setPlacementStatus FIRM
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# MACRO ROWS, GAP AND CLOCK CHANNEL
set rows_top 0
set rows_bottom $die_height
set gap_left 0
set gap_right $die_width
set north_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set top [expr {double([$box yMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    if {$bottom < $die_height / 2} {
        set rows_top [expr {max($rows_top, $top)}]
    } else {
        set rows_bottom [expr {min($rows_bottom, $bottom)}]
        lappend north_row [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    if {[string match channel_store/* [$inst getName]]} {
        set gap_left [expr {max($gap_left, double([$box xMax]) / $dbu)}]
    } else {
        set gap_right [expr {min($gap_right, double([$box xMin]) / $dbu)}]
    }
}
set band_middle [expr {($rows_top + $rows_bottom) / 2}]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
puts [format "band %.2f to %.2f um, gap %.2f to %.2f um" $rows_top $rows_bottom $gap_left $gap_right]

# The clocks enter through the channel of the north row's first weight store pair, the pair channel nearest the
# middle of the clock sinks once the lanes, rsqrt and sequencer sit in their regions. The floorplan check measures
# that middle on the placed design.
set north_row [lsort -real -index 0 $north_row]
set clock_channel [expr {([lindex $north_row 4 1] + [lindex $north_row 5 0]) / 2}]
puts [format "clock channel at %.2f um" $clock_channel]

# WEST: CHANNEL AND SIGMA2
place_group [list ch_valid ch_ready ch_first ch_last {*}[bits ch_data 128] {*}[bits sigma2 16]] west M4 $band_middle 0.384

# NORTH: CLOCKS
place_group {core_clk axi_clk} north M5 $clock_channel 0.96

# NORTH: RESETS, STROBE AND AXI4-LITE
# They enter through the gap between the channel and weight stores, where the north edge meets the logic band.
set axi_first {s_axi_awvalid s_axi_awready s_axi_wvalid s_axi_wready s_axi_bvalid s_axi_bready s_axi_bresp[0] s_axi_bresp[1]}
set axi_last {s_axi_arvalid s_axi_arready s_axi_rvalid s_axi_rready s_axi_rresp[0] s_axi_rresp[1]}
set north [list {*}[bits s_axi_awaddr 12] {*}[bits s_axi_wdata 32] {*}[bits s_axi_wstrb 4] {*}$axi_first \
    core_rst_n sym_strobe axi_rst_n {*}$axi_last {*}[bits s_axi_araddr 12] {*}[bits s_axi_rdata 32]]
place_group $north north M5 $gap_middle [expr {min(0.144, ($gap_right - $gap_left - 2) / [llength $north])}]

# SOUTH: SCAN
set south [list {*}[bits scan_in 16] scan_en {*}[bits scan_out 16]]
place_group $south south M5 $gap_middle [expr {min(0.288, ($gap_right - $gap_left - 2) / [llength $south])}]

# EAST: COMBINER
# The pins spread over the whole edge: odd tones below, even tones above, the address in the band. Beside the
# macro rows they are on M6, since the macros block M4 up to the edge.
set east [list {*}[lreverse [bits comb_data 1024]]]
set east [list {*}[lrange $east 0 511] comb_valid comb_rd {*}[bits comb_addr 8] {*}[lrange $east 512 end]]
set step [expr {($die_height - 4.0) / [llength $east]}]
set index 0
foreach port $east {
    set y [expr {2.0 + ($index + 0.5) * $step}]
    set layer [expr {$y > $rows_top + 0.5 && $y < $rows_bottom - 0.5 ? "M4" : "M6"}]
    place_group [list $port] east $layer $y 0
    incr index
}

write_db build/flow/4_pins.odb
