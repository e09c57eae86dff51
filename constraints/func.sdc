# UNITS
# The SRAM's Liberty is in ns and pF. Its numbers would be taken as ours if it were read first.
set_units -time ps -capacitance fF
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    error "read the cell Liberty ahead of the SRAM's, so that this file is read in ps and fF"
}

# CLOCKS
create_clock -name core_clk -period 1176 -waveform {0 588} [get_ports core_clk]
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Sign-off holds the shift enable low in this mode. The flow leaves it free, so that the chains get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# CHANNEL
set_input_delay {*}[at_mean_arrival core_clk] -max 530 [get_ports {ch_valid ch_first ch_last ch_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {ch_valid ch_first ch_last ch_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 530 [get_ports ch_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports ch_ready]

# SIGMA2
set_input_delay {*}[at_mean_arrival core_clk] -max 640 [get_ports {sigma2[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {sigma2[*]}]

# COMBINER
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports {comb_rd comb_addr[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {comb_rd comb_addr[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports {comb_data[*] comb_valid}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {comb_data[*] comb_valid}]

# STROBE AND RESETS
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports {sym_strobe core_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {sym_strobe core_rst_n}]
set_input_delay {*}[at_mean_arrival axi_clk] -max 470 [get_ports axi_rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival axi_clk] -max 1180 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 1180 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# TEST
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[*]}]
