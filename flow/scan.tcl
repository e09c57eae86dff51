source flow/libraries.tcl
read_db build/flow/5_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt, under the same name. The kit has no way to swap masters
# with other pins, so the flop is made anew. SE goes to scan_en here and SI is joined when the chains are stitched.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
puts "flops swapped for scan: $swapped"

source flow/check_supplies.tcl

write_db build/flow/6_scan.odb
