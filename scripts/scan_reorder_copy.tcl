set build $::env(BUILD)
source flow/backend_corners.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_rc -clock -layer M5

source flow/scan_reorder.tcl
write_db $::env(OUTPUT)
