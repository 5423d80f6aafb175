source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages.tcl

read_corner_views {ss ff}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints

# FILL
filler_placement $filler_masters
global_connect
check_placement

# CHECKS
# The router's checker runs again over the fillers before anything is written.
set fault_count [route_faults $build_dir/6_final_drc.rpt]
if {$fault_count} {
  error "6_final: $fault_count router markers or wiring faults after fill"
}
estimate_parasitics -placement
check_stage 6_final

# PORT BUFFERS
set bare [bare_ports]
if {[llength $bare]} {
  error "6_final: [llength $bare] ports meet logic without a buffer: [lrange $bare 0 9]"
}

# FINAL VIEWS
# Extraction drops the router's patches, so the layout is written first. The
# plain netlist leaves out taps and fillers, which have no logic.
stage_checkpoint 6_final
set physical_masters [concat [list $tap_master] $filler_masters]
write_verilog -remove_cells $physical_masters $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# REPORT
read_extracted_parasitics $build_dir/6_final.spef
stage_report 6_final
