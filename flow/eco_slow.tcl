source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt

# CLOCK NETS
# The two read-tree leaf inputs that see 156 and 163 ps at SS stay as they are. Sizing their driver from BUFx12 to
# BUFx24 rerouted its net (clknet_3_4_0_read_clk) further on M2 and M3, which put both leaves 13 ps later at FF and
# broke hold on the weight store's scan hops into them, while the repair still timed the net from its old extraction.

# SLEW AND SETUP
# The second setup repair met two lane[2] operand_sum endpoints in runs/04, where the first had stopped at -4.7 ps.
# Buffer removal stays off: with it, the repair stopped in its first pass on runs/03's layout (GRT-0703, no route
# segment at a pin), and it would take out the tree stage's hold buffers.
repair_design

source flow/slew_buffers.tcl
slew_buffers
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6 -skip_buffer_removal
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6 -skip_buffer_removal

# HOLD
repair_timing -hold -hold_margin 5

end_edits
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_OUTPUT)
