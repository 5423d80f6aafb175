# LOADS
set_load 10 [all_outputs]

# DRIVERS
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    source [file join [file dirname [info script]] afq_port_drivers.sdc]
}

source [file join [file dirname [info script]] afq_margins.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# LINKS
set link_in [get_ports {link*_rx_*}]
set link_out [get_ports {link*_tx_*}]
set_input_delay {*}$core_outside -max 409 $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max 409 $link_out
set_output_delay {*}$core_outside -min 0 $link_out

# FABRIC
set fabric_in [get_ports {fab_req*_valid fab_req*_flit* fab_rx*_credit*}]
set fabric_out [get_ports {fab_req*_ready* fab_rx*_valid fab_rx*_flit*}]
set_input_delay {*}$core_outside -max 455 $fabric_in
set_input_delay {*}$core_outside -min 0 $fabric_in
set_output_delay {*}$core_outside -max 455 $fabric_out
set_output_delay {*}$core_outside -min 0 $fabric_out

# REGISTER BUS
set axil_in [get_ports axil_* -filter "direction == input"]
set axil_out [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 727 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 727 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# RESETS
# Both resets come from outside with no relation to the clocks and enter two-stage synchronisers. A bound
# of one period of their clock keeps the wires short, and hold is not checked. The timer starts no path
# at an input without a delay, so each gets a delay of 0 on its own clock, which the bound then replaces.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
