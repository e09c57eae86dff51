# VT ECO ON THE ROUTED LAYOUT
# One SS session, with the grade's aging, on the extraction of the routed layout: slew and setup are repaired by Vt
# swaps alone, which keep every cell's place and every wire (flow/vt_swaps.tcl), so the layout needs no new route
# and the extraction stays that of the written database. Slew goes first, then setup, then slew again for any pin
# that the setup swaps left over. Hold is not repaired here: it needs buffers, and the corner reports after the
# stage judge it.
source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt
source flow/vt_swaps.tcl
slew_swaps 3
setup_swaps 6 5
slew_swaps 3
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_SWAP_OUTPUT)
