# SAMPLED PORTS
# Every interface of both clock domains, both ends of the wide buses, the resets and the scan ports. A search from a
# port takes about a second on the final layout, so the list is kept short.
set sampled_inputs {ch_valid ch_first ch_data[0] ch_data[127] sigma2[0] sigma2[15] comb_rd comb_addr[7]
                    sym_strobe core_rst_n axi_rst_n s_axi_awaddr[2] s_axi_wdata[31] s_axi_arvalid s_axi_rready scan_en
                    scan_in[0]}
set sampled_outputs {ch_ready comb_valid comb_data[0] comb_data[1023] s_axi_rdata[0] s_axi_bvalid s_axi_arready
                     scan_out[15]}

# Setup and hold at an input against the clock at its port, and the latest and earliest clock-to-output at an
# output, one line for each port, check and clock. The port's own input or output delay drops out of each figure, so
# the block's timing and a timing model of it give the same numbers. Arrivals are taken from the path, which counts
# from the first launching edge. The path end's arrival would add the offset of a later edge between related clocks.
proc write_port_timing {file} {
    global sampled_inputs sampled_outputs
    set out [open $file w]
    foreach port [concat $sampled_inputs $sampled_outputs] {
        set direction [expr {$port in $sampled_inputs ? "input" : "output"}]
        if {[get_property [get_ports $port] direction] ne $direction} {
            error "$port is not an $direction port"
        }
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
            }
            foreach end $ends {
                set path [$end path]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> launch mark]} {
                    error "no launching clock in the tag of the path at $port: [$path tag]"
                }
                if {$direction eq "input"} {
                    if {![$end is_check]} continue
                    set clock [get_full_name [$end target_clk]]
                    set inside [expr {[$path arrival] - [[$path start_path] arrival]}]
                    if {$side eq "max"} {
                        set check setup
                        set value [expr {$inside - [$end target_clk_delay] + [$end margin]}]
                    } else {
                        set check hold
                        set value [expr {[$end target_clk_delay] + [$end margin] - $inside}]
                    }
                } else {
                    if {![$end is_output_delay]} continue
                    set clock $launch
                    set check [expr {$side eq "max" ? "latest_output" : "earliest_output"}]
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set value [expr {[$path arrival] - [[sta::find_clock $launch] time $edge]}]
                }
                puts $out [format "%s %s %s %.3f" $port $check $clock [sta::time_sta_ui $value]]
            }
        }
    }
    close $out
}
