source [file join [file dirname [info script]] setup.tcl]

read_timing_views
read_db $build_dir/2_3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# A first pass by wire length alone places the flip-flops for the chains. It
# adds no buffers, so the scan enable tree below starts from the bare net.
global_placement -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
set report $build_dir/3_place.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 1 -format end > $build_dir/3_place_groups.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set out [open $report w]
puts $out [format "setup_wns_ps %.1f" $wns]
puts $out [format "setup_tns_ps %.1f" $tns]
puts $out [format "setup_target_ps %.1f" $setup_target]
puts $out "instances [llength [[ord::get_db_block] getInsts]]"
close $out
puts [format "worst setup slack %.1f ps, total %.1f ps (target %.1f ps)" $wns $tns $setup_target]

# CHECKS
# Buffers added after the grid was built join the supply nets here.
global_connect
check_stage 3_place

stage_checkpoint 3_place
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
