set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
file mkdir $build/reports
source flow/backend_corners.tcl
read_db $build/9_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}

# LAYERS
# Signals stay on M2 to M7. Clock nets that drive buffers or gates are held to M6 and M7, leaf nets route as signals.
# M6 and M7 keep their whole capacity, since the tree's nets under double spacing and the wide east pins are nearly
# all that they carry (10% and 5% used at global route).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# GLOBAL ROUTE
# The command is quoted, not braced, so that the report path is substituted before tee runs it. Where clock nets
# held to M6 and M7 overflow beside their pins, the router drops their spacing rule a few nets at a time and runs its
# extra iterations again. With 3 iterations before each drop, runs/19's placement routed without overflow and the
# next one (runs/20) kept 139 on M6 and M7 after 15 drops, beside the lanes' weight write registers under
# weight_store/macro[9]; 30 iterations left none and dropped no rule.
tee -variable route_messages "
    global_route -congestion_iterations 30 -congestion_report_file $build/reports/10_congestion.rpt \
        -allow_congestion -verbose
"
set overflow 0
if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> overflow]} {
    puts "global route overflow $overflow"
} else {
    error "no overflow figure in the global router's report"
}
puts "[regexp -all {GRT-0273} $route_messages] clock nets lost the spacing rule to congestion"

# TRUNK NETS
# Clock nets that drive a buffer, inverter or gate, found from the clock ports.
set trunk_nets {}
set nets [list [$block findNet core_clk] [$block findNet axi_clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_cells 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || ![regexp {^(BUF|ICG|INV)} [[[$pin getInst] getMaster] getName]]} continue
        set drives_cells 1
        foreach output [[$pin getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {$drives_cells} {
        lappend trunk_nets $net
    }
}

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Setup is judged with the shift enable held low, as in the clock tree stage. Hold was repaired after the tree and
# is left to sign-off here: at global route each hold round took over half an hour.
# Slew is repaired to 20% under the limit: the routed wires of long nets read slower than the global route's, and on
# runs/18's routed layout 9 pins stood up to 18 ps over 150 ps at SS (port buffers' inputs, gate copies' test enable),
# which the Vt ECO cannot mend.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 30 -max_passes 4

# Every cell on a trunk net stays where it is while the repair's cells are legalized. A trunk net that the
# incremental route opens again loses its layer range: at 682df98, 21 of the 368 nets came back on M4 and M5, and
# the trunk share fell from 98.5% to 91.4%.
set trunk_cells {}
foreach net $trunk_nets {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend trunk_cells $inst
        }
    }
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $build/reports/10_congestion_repaired.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
source flow/backend_reports.tcl
stage_report $build/reports/10_global_route.rpt
write_db $build/10_global.odb

# CLOCK LAYERS AT GLOBAL ROUTE
# The global router's length by layer of each trunk net, and their share on M6 and M7. It counts the routes between
# gcells, not the pin stubs that the detailed router adds. The nets go to the router by object, since names with
# brackets are not found by pattern.
set layers_file $build/reports/10_clock_layers.csv
grt::create_wl_report_file $layers_file 1
foreach net $trunk_nets {
    grt::report_net_wire_length $net 1 0 1 $layers_file
}
set file [open $layers_file]
set header [split [string trim [gets $file]]]
set upper 0.0
set total 0.0
set rows 0
while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    foreach name $header value $fields {
        if {[regexp {^M(\d)_wl$} $name -> level]} {
            set total [expr {$total + $value}]
            if {$level in {6 7}} {
                set upper [expr {$upper + $value}]
            }
        }
    }
    incr rows
}
close $file
if {$rows != [llength $trunk_nets] || $total <= 0} {
    error "the clock layer report holds $rows of [llength $trunk_nets] trunk nets"
}
puts [format "clock nets that drive buffers or gates: %d, %.1f%% of %.1f um on M6 and M7 at global route" $rows \
    [expr {100 * $upper / $total}] $total]

# ROUTE_GLOBAL_ONLY=1 ends the stage here, for work that is judged at global route.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    puts [format "global route only: overflow %d, setup %.1f ps" $overflow [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    exit
}

# DETAILED ROUTE GATE
# Detailed routing takes most of the run, so it starts only from a global route without overflow and with setup
# within the floor, -80 ps or about 7% of the period (ROUTE_SETUP_FLOOR moves it). The rest is left to the ECO.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -80}]
set setup_slack [sta::worst_slack_cmd max]
set setup_slack [sta::time_sta_ui $setup_slack]
if {$overflow > 0} {
    error "global route overflows by $overflow, see $build/reports/10_congestion.rpt"
}
if {$setup_slack < $setup_floor} {
    error [format "setup slack %.1f ps at global route is below the floor of %s ps" $setup_slack $setup_floor]
}

# ANTENNAS
repair_antennas -iterations 3
check_antennas -report_file $build/reports/10_antennas.rpt

# DETAILED ROUTE
# The router stops after 40 rounds: a run that has not converged by then needs a change upstream, not more rounds.
# On runs/19 rounds 17 to 31 took 9 markers down to 2 beside weight_store/macro[9], and each marker left costs an
# ECO route.
detailed_route -output_drc $build/reports/10_route_drc.rpt \
    -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1

write_db $build/10_detailed.odb

source flow/fill.tcl

write_db $build/10_route.odb
