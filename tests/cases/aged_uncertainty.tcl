# Bad input for scripts/aged_timing.tcl: 200 ps more setup uncertainty on every clock leaves the placed block short.
set_clock_uncertainty -setup 235 [all_clocks]
