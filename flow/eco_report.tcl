source flow/eco_session.tcl
corner_report $build/reports/11_$step.rpt
