# Coimbra-MMSE weight solver: the specification's limits for the one hardened level
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling at twice the planned 50,000 instances; three lanes synthesize to about 85,000
related_clocks = [["core_clk", "axi_clk"]]   # the AXI4-Lite clock is the core clock divided by two, in phase

[limits]
ir_drop_pct = 2                # static drop on each rail

[timing]
max_slew_ns = 0.150            # data transition at every corner; clock paths 70 ps, measured by the project

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352              # 425 MHz, synchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift on every clock port
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sigma2*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "comb_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"               # signals on M1-M7
top_supply_layer = "M9"        # M8 and M9 carry supply only

[power]
macro_mw = { fakeram_256x128 = 2.5 }   # each SRAM taken as accessed every cycle

# THROUGHPUT
[[goal]]
figure = "bench_solve_cycles"  # last channel beat accepted to last weight written, 352 tones
max = 20400                    # 24 us tracking interval at 850 MHz

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 88209                    # 297 x 297 um, near square, 52% utilization of cells, taps and macros
