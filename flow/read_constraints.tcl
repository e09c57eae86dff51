# FUNCTIONAL CONSTRAINTS
# The flow stops on a constraint that matches nothing.
tee -quiet -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp -line {^.*(STA-\d+).*not found.*$} $sdc_messages unmatched]} {
    error "constraint matches nothing: $unmatched"
}
