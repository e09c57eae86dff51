set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "CORNER must be SS, TT or FF, not $corner"
}

# LIBERTY OF ONE CORNER
# Cell libraries go first, so that the session works in their ps and fF. The SRAM has one typical view. sta names
# the message filter otherwise than OpenROAD.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
