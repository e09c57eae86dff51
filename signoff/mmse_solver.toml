include = "signoff/mmse_solver.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after synthesis; scan_en is 0 in functional mode"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_12", "scan_lockup_15"]
reason = "lockup latches where scan chains 12 and 15 pass from the axi_clk flops to the core_clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of each AXI response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32 bits and word aligned, so the two low address bits are ignored"

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.5   # the floorplan's allowance for each SRAM, beyond its Liberty power
