source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt

# SETUP AFTER THE HOLD BUFFERS
# The TT and FF buffers were weighed against their own corner's setup slack. Setup repair here removes no buffer, so
# that every hold buffer stays, and the hold repair after it restores SS hold with the same margin as before. What
# its resizes take from hold at TT and FF comes out of those sessions' margin.
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 6 -skip_buffer_removal
repair_timing -hold -hold_margin 5

end_edits
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_OUTPUT)
