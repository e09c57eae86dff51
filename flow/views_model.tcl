source flow/corner_libraries.tcl
set views $::env(VIEWS)
set work $views/work

# NETLIST AND PARASITICS
# The session runs in sta on the netlist view, whose names the SDF reader finds. OpenROAD's reader misses every
# instance whose flat name holds a slash.
read_verilog $views/mmse_solver.v
link_design mmse_solver
read_spef $views/mmse_solver.spef

# CONSTRAINTS
# The copy of the constraints without driving cells or input loads (flow/views.mk). scan_en is left free, as in the
# flow, so that the model keeps the arcs of the scan ports. The grade sets its aging derate at SS.
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $work/model_constraints/constraints/func.sdc
report_parasitic_annotation
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# BLOCK TIMING AT THE PORTS
source flow/port_timing.tcl
write_port_timing $work/ports_$corner.txt

# OUTPUT LOADS
# With parasitics, write_timing_model keeps the delay of the constraints' output load in every clock-to-output arc
# and then adds the delay of the table's own load, so the arcs are written at no output load. A load set after the
# SPEF is timed wrongly until the SPEF is read again.
set_load 0 [all_outputs]
read_spef $views/mmse_solver.spef

# DERATED DELAYS
# write_timing_model leaves set_timing_derate out of its arcs, so on-chip variation and aging would be lost. The
# session's delays are written as an SDF, derated as the constraints say, and annotated back, with the derates then
# taken off so that they count once.
write_sdc -no_timestamp $work/model_$corner.sdc
write_sdf -no_timestamp $work/model_$corner.sdf
puts [exec python3 flow/derate_sdf.py --sdc $work/model_$corner.sdc --sdf $work/model_$corner.sdf \
          --output $work/model_${corner}_derated.sdf]
unset_timing_derate
# The reader warns on the conditional paths that it cannot match to an arc. The plain path beside each one still
# annotates every arc, and the session stops if any arc is left out.
suppress_msg 191
read_sdf $work/model_${corner}_derated.sdf
sta::redirect_string_begin
report_annotated_delay
set annotated [sta::redirect_string_end]
puts $annotated
if {![regexp -line {^-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} [string trim $annotated] -> total done left] || $left != 0} {
    error "the derated SDF left arcs without a delay"
}

# TIMING MODEL
# The clock-to-output tables take their load steps from the output driver's Liberty, without the derate.
write_timing_model -library_name mmse_solver_$corner -cell_name mmse_solver $work/model_$corner.lib
puts [exec python3 flow/derate_model.py --sdc $work/model_$corner.sdc --liberty $work/model_$corner.lib \
          --output $views/mmse_solver_$corner.lib]
file delete $work/model_$corner.sdf $work/model_${corner}_derated.sdf $work/model_$corner.lib
