source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages.tcl

# One path of the routed level at one corner, with both clock trees expanded, for reading a path
# that the sign-off's report does not list. FROM and TO name the registers' instances.
set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/6_final.spef
report_checks -path_delay max -from [get_pins $::env(FROM)/CLK] -to [get_pins $::env(TO)/D] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
