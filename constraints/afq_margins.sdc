# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macro has a typical view only, so its delays take twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# CLOCK GATING
set_clock_gating_check -setup 10 -hold 10

# DESIGN RULES
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]
