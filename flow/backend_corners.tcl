set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY AT SS AND FF
# Cell libraries go first, so that the session works in their ps and fF. The SRAM has one typical view, read at both.
suppress_message STA 1212
define_corners slow fast
# The FF view of each group is the one of the same release as the SS view.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
        read_liberty -corner slow $slow
        read_liberty -corner fast [string map {_SS_ _FF_} $slow]
    }
}
foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
