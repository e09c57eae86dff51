name,figure,value
mmse_solver,bench_solve_cycles,19348
mmse_solver,cell_area_um2,12949.1
mmse_solver,core_area_um2,86930.6
mmse_solver,die_area_um2,88209
mmse_solver,excepted_endpoints,0
mmse_solver,exceptions,2
mmse_solver,hold_slack_ns,0.006392
mmse_solver,period_ns,1.176
mmse_solver,power_mw,149.2
mmse_solver,setup_slack_ns,0.001439
mmse_solver,synth_cells,85167
mmse_solver,timed_endpoints,51824
mmse_solver,wire_length_um,1.16543e+06
