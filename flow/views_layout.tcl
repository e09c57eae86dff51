set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is obstructed over the whole block, as the platform's abstracts are.
write_abstract_lef -bloat_occupied_layers $views/mmse_solver.lef

# PHYSICAL CELLS
# Taps, fill and decap have no function. The kit's empty modules cover only the RVT masters, so the netlist with
# these cells comes with empty modules of its own.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [$master getName]]} {
        dict incr physical [$master getName]
    }
}
set models [open $views/mmse_solver_physical_cells.v w]
foreach name [lsort [dict keys $physical]] {
    puts $models "module $name ();\nendmodule"
    puts "physical cells: [dict get $physical $name] $name"
}
close $models

# NETLISTS
write_verilog -remove_cells [dict keys $physical] $views/mmse_solver.v
write_verilog $views/mmse_solver_physical.v

# PARASITICS
# ASAP7 has one set of extraction rules, and sign-off reads the same extraction at SS, TT and FF. M8 and M9 carry
# supply only, so their missing resistance changes no signal net.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mmse_solver.spef
