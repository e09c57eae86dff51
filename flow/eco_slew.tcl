# VT SWAP FOR THE LAST SLEW MISSES
# After the ECO route, the nets that it rerouted are timed from their wires for the first time, and a few can stand
# over the slew limit at SS: 3 pins of up to 154.1 ps on runs/16's layout, all on the output net of one weight-store
# scan flop, where the repair had left none with placement estimates. Their drivers move to a faster Vt
# (flow/vt_swaps.tcl), in at most three rounds; what is left is reported, and the corner reports after the session
# judge hold.
source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt
source flow/vt_swaps.tcl
slew_swaps 3
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_SWAP_OUTPUT)
