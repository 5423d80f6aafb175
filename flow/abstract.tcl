source [file join [file dirname [info script]] setup.tcl]

# Views of the placed partition, an estimate until it is routed. The timing
# view is written at the slow corner alone, so no other corner leaks into it.
# The port drivers name a slow-library cell, whose delay would enter every arc of the view.
set ::skip_port_drivers 1
read_timing_views
read_db $build_dir/3_place.odb
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${top}_slow -corner [lindex [sta::corners] 0] $build_dir/${top}_slow.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
