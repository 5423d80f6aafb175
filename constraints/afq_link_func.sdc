# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan multiplexers and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] afq_link_ports.sdc]

# SCAN
# The chains are timed in this mode too, against the north budget, so that no exception is needed
# before they are stitched.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
