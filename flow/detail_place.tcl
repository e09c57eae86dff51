source flow/libraries.tcl
read_db build/flow/7_global.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
source flow/read_constraints.tcl
source flow/check_constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLL* DHL*}

# PLACEMENT REGIONS
# The regions have shaped the global placement and come off here. Repair and clock buffers join no group, and the
# legalizer would push each one that lands inside a region out of it.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCHEDULE ROMS
# Each lane's schedule ROM, the combinational fan-in of its word and operand-select registers (about 560 cells), comes
# out of global placement packed into about 5 x 8 um, twice the pin density of the lane around it, and the detailed
# route of runs/14 spent its last rounds there. Two sites of padding on each side make the legalizer spread it.
set rom_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^lane\\\[\d\\\]\.solver/(word|operand_a_select)} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set frontier {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] eq "D"} {
            lappend frontier $term
        }
    }
    while {[llength $frontier] > 0} {
        set term [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[set net [$term getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {![$driver isOutputSignal] || [[$cell getMaster] isSequential] || [dict exists $rom_cells [$cell getName]]} {
                continue
            }
            dict set rom_cells [$cell getName] 1
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend frontier $input
                }
            }
        }
    }
}
if {[dict size $rom_cells] < 1000} {
    error "the schedule ROMs' cones hold [dict size $rom_cells] cells, fewer than expected"
}
set_placement_padding -instances [lmap name [dict keys $rom_cells] {sta::find_instance $name}] -left 2 -right 2
puts "schedule ROMs: [dict size $rom_cells] cells padded by 2 sites on each side"

# ELECTRICAL REPAIR
# Every output gets a buffer at its pin first. Without it the repair leaves the long wires to the scan outputs
# and the combiner pins over the slew limit.
buffer_ports -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -verbose

# Timing repair takes out buffers where that shortens a path, which can leave a long wire over the slew limit.
repair_design
detailed_placement
optimize_mirroring

# LEGALITY AND SUPPLIES
tee -quiet -variable placement_messages {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_messages]} {
    puts $placement_messages
    error "placement is not legal"
}
source flow/check_supplies.tcl

write_db build/flow/8_placed.odb
