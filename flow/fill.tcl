# FILL
# Each row takes fill of its own threshold flavour, so all three are listed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
tee -quiet -variable placement_messages {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_messages]} {
    puts $placement_messages
    error "placement is not legal"
}
