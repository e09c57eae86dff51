set work $::env(WORK)
set corner $::env(CORNER)

# LIBERTY OF ONE CORNER
# Cell libraries go first, so that the session works in their ps and fF. The SRAM has one typical view.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DATABASE AND CONSTRAINTS
read_db $work/design.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# A SPEF is read when one is given. A routed database is extracted, and a placed one is estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "parasitics: SPEF $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/design.spef
    read_spef $work/design.spef
    puts "parasitics: extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
report_parasitic_annotation

# ACTIVITY AND POWER
# Each run's activity is set pin by pin from the simulation. The pins that the simulation does not reach keep the
# activity that the timer propagates, and their number is reported.
foreach run {idle workload} {
    set activity [open $work/$run.activity]
    set matched 0
    set unmatched 0
    while {[gets $activity line] >= 0} {
        lassign $line name density duty
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr unmatched
            continue
        }
        sta::set_power_pin_activity $pin $density $duty
        incr matched
    }
    close $activity
    puts "activity of the $run run: $matched pins set, $unmatched names that are not pins (internal nets)"
    report_activity_annotation
    report_power
    report_power -format json -digits 6 > $work/$run.$corner.power.json
}
