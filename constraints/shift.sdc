# UNITS
# The SRAM's Liberty is in ns and pF. Its numbers would be taken as ours if it were read first.
set_units -time ps -capacitance fF
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    error "read the cell Liberty ahead of the SRAM's, so that this file is read in ps and fF"
}

# CLOCKS
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival axi_clk] -max 5000 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 5000 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# CORE PORTS AND TEST
set core_inputs [get_ports {core_rst_n ch_valid ch_first ch_last ch_data[*] sigma2[*] comb_rd comb_addr[*] sym_strobe
                            scan_en scan_in[*]}]
set core_outputs [get_ports {ch_ready comb_data[*] comb_valid scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 5000 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 5000 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs
