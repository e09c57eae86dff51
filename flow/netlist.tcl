source flow/libraries.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_verilog build/flow/1_synth.v
link_design mmse_solver
set block [ord::get_db_block]

# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of the gates that it infers. Every gate is joined to scan_en here.
set scan_en [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $scan_en} continue
    $pin disconnect
    $pin connect $scan_en
    incr joined
}
puts "clock gates joined to scan_en: $joined"

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && ([$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] == 1
                                      && [llength [[$pin getNet] getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

# CELLS BY UNIT
# The unit is the first level of an instance's name. Areas are the LEF outlines.
set dbu [$block getDbUnitsPerMicron]
set cells {}
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {[$master isBlock]} {
        set unit "$unit (macros)"
    }
    dict incr cells $unit
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open build/flow/reports/cells_by_unit.txt w]
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-28s %8d cells %10.1f um2" $unit [dict get $cells $unit] [dict get $area $unit]]
}
puts $report [format "%-28s %8d cells" total [llength [$block getInsts]]]
close $report

# CONSTRAINTS
source flow/read_constraints.tcl
source flow/check_constraints.tcl

write_db build/flow/1_synth.odb
