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
