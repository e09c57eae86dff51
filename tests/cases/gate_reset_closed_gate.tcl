# A gate whose enable is tied low is put in front of the request flop of lane 0, which has a core reset, so that
# the reset can no longer reach it.
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match {lane\[0\].solver/rsq_req*} [string map {\\ ""} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no request flop of lane 0 in the database"
}

set low ""
foreach inst [$block getInsts] {
    if {[regexp {^TIELO} [[$inst getMaster] getName]]} {
        set low [[$inst findITerm L] getNet]
        break
    }
}
if {$low eq "" || $low eq "NULL"} {
    error "no tie-low net in the database"
}

set clock [$flop findITerm CLK]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] fault_gate]
set gated [odb::dbNet_create $block fault_gated_clock]
[$gate findITerm CLK] connect [$clock getNet]
[$gate findITerm ENA] connect $low
[$gate findITerm SE] connect $low
[$gate findITerm GCLK] connect $gated
$clock disconnect
$clock connect $gated
puts "fault: [$flop getName] is clocked through fault_gate, whose enable is tied low"
