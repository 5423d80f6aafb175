source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages.tcl

read_corner_views {ss ff}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists noise_cures] && !$noise_cures} {
  skip_noise_cures
}

# GLOBAL ROUTE
# Overflow on more gcell edges than the level allows stops the run; a few
# single tracks over are left to detailed routing.
proc check_overflow {report limit} {
  set overflow [expr {[file exists $report] ? [marker_count $report] : 0}]
  puts "global route: $overflow gcell edges over capacity (at most $limit)"
  if {$overflow > $limit} {
    error "global route leaves $overflow gcell edges over capacity, see $report"
  }
}

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
set congestion_report $build_dir/5_1_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
check_overflow $congestion_report $overflow_limit

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_enable_tree
repair_timing -setup

# Shift paths get hold repair too, with the scan enable left free.
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement
global_route -end_incremental
check_overflow $congestion_report $overflow_limit
estimate_parasitics -global_routing
stage_report 5_1_global_route

if {[sta::worst_slack -max] < $route_setup_floor || [sta::worst_slack -min] < $route_hold_floor} {
  error [format "global route misses timing (setup %.1f ps, hold %.1f ps): no detailed routing" \
           [sta::worst_slack -max] [sta::worst_slack -min]]
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
unset_case_analysis [get_ports $scan_enable]
repair_extracted $platform/rcx_patterns.rules $hold_margin $bottom_layer $top_layer
set_case_analysis 0 [get_ports $scan_enable]

# ROUTE CHECKS
set fault_count [route_faults $build_dir/5_route_drc.rpt]
set antenna_count [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "router markers and wiring faults $fault_count, antenna violations $antenna_count"
if {$fault_count || $antenna_count} {
  error "routing left $fault_count router markers or wiring faults and $antenna_count antenna violations"
}

# Extraction drops the router's patches, so the checkpoint is written first.
global_connect
stage_checkpoint 5_route

# REPORT
read_extracted_parasitics $build_dir/5_route.spef
stage_report 5_route
check_stage 5_route
