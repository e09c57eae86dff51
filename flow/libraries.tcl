set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY AT SS
suppress_message STA 1212

# Cell libraries go first: the session then works in their ps and fF.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

