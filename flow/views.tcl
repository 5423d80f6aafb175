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

  # The top's M7 obstruction covers the whole die once bloated, which would hide
  # the bands kept for the chip's buses. It is cut into the strips between them.
  set block [ord::get_db_block]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  if {[llength $bands]} {
    set die [$block getDieArea]
    set height [um [$die yMax]]
    set strips {}
    set left [um [$die xMin]]
    foreach band [lsort -real -index 0 $bands] {
      lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left [lindex $band 0] $height]
      set left [lindex $band 1]
    }
    lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left [um [$die xMax]] $height]
    set channel [open $view_dir/$top.lef]
    set text [read $channel]
    close $channel
    set whole [format "    LAYER M7 ;\n     RECT  0 0 %g %g ;\n" [um [$die xMax]] $height]
    if {[string first $whole $text] < 0} {
      error "the abstract holds no whole-die M7 obstruction to cut"
    }
    set text [string map [list $whole "    LAYER M7 ;\n[join $strips \n]\n"] $text]
    set channel [open $view_dir/$top.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: M7 obstruction cut around [llength $bands] bands"
  }
}
