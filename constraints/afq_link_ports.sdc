# Port budgets of the partition. Every register-to-register path between the partition and the top
# has 909 - 27 = 882 ps. Each budget below is the time outside the partition; the partition keeps
# 882 ps less that figure from the port to its register (or from its register to the port).
#
#   south link_*: the pins abut the top's link<i>_* pins, so the top's 409 ps plus 30 ps of top
#     wiring, 439 ps. Inside: 882 - 439 = 443 ps, the top's own 473 ps less that wire.
#   north inputs (tx_in_*, rx_credit_return, cfg_*, core_rst_n): launched by top registers placed
#     just above the partition, 400 ps for clock-to-output, wire and the skew between the two
#     trees. Inside: 482 ps to the partition's input registers.
#   north registered outputs (rx_out_*, rx_ack_*, stat_*): 400 ps for the wire and setup of the top
#     registers above. Inside: 482 ps from the output registers.
#   tx_credit, tx_replay_busy: the distributor's allocator computes on them before its link slice
#     register, so the top takes 550 ps. Inside: 332 ps.

# LOADS
set_load 10 [all_outputs]

# DRIVERS
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    source [file join [file dirname [info script]] afq_port_drivers.sdc]
}

source [file join [file dirname [info script]] afq_margins.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SOUTH LINK
set south_in [get_ports {link_rx_valid link_rx_flit* link_rx_hdr* link_rx_crc*}]
set south_out [get_ports {link_tx_valid link_tx_flit* link_tx_hdr* link_tx_crc*}]
set_input_delay {*}$outside -max 439 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 439 $south_out
set_output_delay {*}$outside -min 0 $south_out

# NORTH INPUTS
set north_in [get_ports {core_rst_n tx_in_valid tx_in_flit* rx_credit_return* cfg_*}]
set_input_delay {*}$outside -max 400 $north_in
set_input_delay {*}$outside -min 0 $north_in

# NORTH OUTPUTS
set north_out [get_ports {rx_out_valid rx_out_flit* rx_ack_valid* rx_ack_tag* stat_*}]
set_output_delay {*}$outside -max 400 $north_out
set_output_delay {*}$outside -min 0 $north_out

set credit_out [get_ports {tx_credit* tx_replay_busy}]
set_output_delay {*}$outside -max 550 $credit_out
set_output_delay {*}$outside -min 0 $credit_out
