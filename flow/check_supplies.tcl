# UNCONNECTED SUPPLIES
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$pin getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
