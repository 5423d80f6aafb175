source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages.tcl

# One corner a session: with several loaded, every view would take the slow
# clock-to-output. The port drivers name a slow-library cell, whose delay would
# enter every arc of the view.
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
set ::skip_port_drivers 1
read_corner_views [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints

# TIMING VIEW
# The final stage's parasitics serve every corner, since the platform's rules
# hold one model.
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
report_checks -path_delay min_max -format end > $view_dir/${top}_$corner.rpt

# ABSTRACT AND PARASITICS
# Both are the same at every corner and are written once.
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  file copy -force $build_dir/6_final.spef $view_dir/$top.spef
}
