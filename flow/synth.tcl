yosys -import

set top $::env(DESIGN_NAME)
set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# UNITS KEPT APART
# Each unit keeps its own module, so that the cells can be counted by unit and the lanes are not merged.
synth -top $top -run :fine
foreach unit {mmse_axi_regs mmse_sequencer mmse_channel_store mmse_lane mmse_rsqrt mmse_weight_store} {
    if {[llength [tee -q -s result.string select -list-mod =$unit =$unit\$*]]} {
        setattr -mod -set keep_hierarchy 1 =$unit =$unit\$*
    }
}
synth -flatten -top $top -run coarse:fine {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Banks of at least eight flops on one enable get a gate. The test enable is tied here and joined to scan_en after synthesis.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
# Flops come from the LVT library alone, so that every register is LVT.
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# CHECK AND WRITE
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
