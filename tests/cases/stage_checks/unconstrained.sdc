# The partition's functional constraints with the north input budgets left out
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 439 [get_ports link_rx_*]
set_output_delay {*}$outside -max 439 [get_ports link_tx_*]
set_output_delay {*}$outside -max 400 [get_ports {rx_out_* rx_ack_* stat_* tx_credit* tx_replay_busy scan_out*}]
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
