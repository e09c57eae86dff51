source flow/backend_corners.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}
set_wire_rc -clock -layer M5

estimate_parasitics -placement

proc hold_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# SCAN INPUTS BELOW ZERO HOLD SLACK
# Counted at each corner before any repair, with scan_en free as the hold repair sees it and the derates that the
# constraints set, aging included.
foreach corner {fast slow} {
    set scan 0
    set other 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 200000 \
                      -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
            incr scan
        } else {
            incr other
        }
    }
    puts "hold below 0 at $corner before repair: $scan scan inputs, $other other endpoints"
}

# REPAIR AS IN THE CLOCK TREE STAGE
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 6
unset_case_analysis [get_ports scan_en]

set holds_before [hold_count]
set_timing_derate -late -cell_delay [expr {1 + $ocv_cell}]
set_timing_derate -late -cell_delay [expr {1 + $ocv_sram}] [get_lib_cells */fakeram_256x128]
repair_timing -hold -hold_margin 10
puts "hold buffers added: [expr {[hold_count] - $holds_before}]"

write_db $::env(OUTPUT)
