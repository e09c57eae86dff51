# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set ocv_cell 0.05
set ocv_net 0.05
set ocv_sram 0.10
set_timing_derate -early -cell_delay [expr {1 - $ocv_cell}]
set_timing_derate -late -cell_delay [expr {1 + $ocv_cell}]
set_timing_derate -early -net_delay [expr {1 - $ocv_net}]
set_timing_derate -late -net_delay [expr {1 + $ocv_net}]

# The SRAM has only a typical view, so it gets twice the cell margin at every corner.
set_timing_derate -early -cell_delay [expr {1 - $ocv_sram}] [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay [expr {1 + $ocv_sram}] [get_lib_cells */fakeram_256x128]

# GRADE
source [file join [file dirname [info script]] .. grade long_life.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
