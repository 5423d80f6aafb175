# The partition's functional constraints and a budget on a port that the partition does not have
source [file join [file dirname [info script]] ../../../constraints/afq_link_func.sdc]
set_input_delay {*}$outside -max 400 [get_ports cfg_link_width*]
