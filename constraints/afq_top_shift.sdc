# CLOCKS
# The tester drives both clock ports with aligned edges, so paths between them keep the full period.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan inputs of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] afq_top_ports.sdc]

# SCAN
# Chains 0 to 18 shift on core_clk and chain 19 on cfg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[19]}]
