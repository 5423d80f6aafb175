source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages.tcl

# Worst setup and hold slack of the register paths between core_clk and cfg_clk at one corner.
# The constraints take the two clock ports as aligned, so the least of these is the skew between
# the ports that the block tolerates.
set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/6_final.spef

foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                 -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path from $launch to $capture at $corner"
    }
    set path [lindex $paths 0]
    puts [format "crossing %s %s -> %s %s slack_ps %.1f endpoint %s" $corner $launch $capture $check \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
