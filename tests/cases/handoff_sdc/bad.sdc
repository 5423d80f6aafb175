# A budget on a fifth link that the top does not have, then the sign-off helper as the flow reads it
create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay -clock core_clk -max 409 [get_ports link4_rx_valid]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
