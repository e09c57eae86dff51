# A placed database given a stock clock tree and routed, clock nets only, with no layer rule for the trunk. The
# clock report and the trunk share must both fail on it.
source flow/libraries.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 0
read_sdc constraints/func.sdc

# STOCK TREE
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -apply_ndr none
detailed_placement

# CLOCK NETS ALONE
# Every other signal net is made special, so that neither router takes it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {CLOCK POWER GROUND}} {
        $net setSpecial
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
detailed_route -droute_end_iter 3

write_db $::env(OUTPUT)
