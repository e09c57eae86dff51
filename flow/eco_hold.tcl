source flow/eco_session.tcl
corner_report $build/reports/11_${step}_before.rpt

# HOLD
# The resizer weighs each buffer against this corner's setup slack only. The last SS session repairs what the buffers
# cost at SS, and the margin leaves room for the cells that it speeds up.
repair_timing -hold -hold_margin 5

end_edits
corner_report $build/reports/11_$step.rpt
write_db $::env(ECO_OUTPUT)
