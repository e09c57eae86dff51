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
