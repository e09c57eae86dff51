# SLEW BUFFERS AFTER THE VT ECO
# One SS session on the Vt ECO's database: each net with a pin still over the slew limit after the swaps gets a buffer
# halfway between its driver and its loads (flow/slew_buffers.tcl), and the changed nets lose their wires for the ECO
# route that follows. With no such pin it changes nothing. On the route of runs/19, 3 pins stayed over at SS (an
# output port buffer's input at 173.5 ps, its driver, and a scan enable buffer's input).
source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt
source flow/slew_buffers.tcl
puts "$step: [slew_buffers] slew buffers"
end_edits
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_OUTPUT)
