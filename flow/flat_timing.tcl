source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set name ${corner}_$mode
file mkdir $report_dir

# INPUTS
# "none" in place of a SPEF leaves those wires ideal
set top_spef $::env(TOP_SPEF)
set link_spef $::env(LINK_SPEF)
foreach input [list $::env(LINK_NETLIST) $::env(TOP_NETLIST) $top_spef $link_spef] {
  if {$input ne "none" && ![file exists $input]} {
    error "missing input $input"
  }
}

# One corner a session, so that a generated clock's latency is never mixed between corners
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libs [list $ram_lib]] {
  if {![file exists $lib]} {
    error "missing Liberty $lib"
  }
  read_liberty $lib
}

# DESIGN
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes afq_top]} {
  error "a cell of the netlists is in no Liberty file"
}
set partitions [get_cells -filter "ref_name == afq_link"]
if {[llength $partitions] != 4} {
  error "[llength $partitions] partition instances, expected 4"
}

# PARASITICS
# Read ahead of the constraints, whose port budgets count from the clock arrivals.
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$link_spef ne "none"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $link_spef
  }
}
puts "parasitics: $top_spef at the top, $link_spef in each of [llength $partitions] partitions"

# A SPEF whose names miss the netlist would leave the wires ideal without an error, so every
# driver with a load must be annotated. Tie cells and unloaded outputs get no parasitics.
if {$top_spef ne "none" && $link_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
      continue
    }
    set driver [get_pins -quiet $pin_name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $pin_name]
    }
    if {$driver eq ""} {
      error "cannot find the unannotated driver $pin_name"
    }
    if {[get_ports -quiet $pin_name] eq ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend missing $pin_name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
  }
  puts "parasitics: every loaded driver is annotated"
}

# CONSTRAINTS
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc constraints/afq_top_$mode.sdc

# REPORTS
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$name.hold.rpt
set inner [get_cells u_link*/*]
report_checks -path_delay max -to $inner -format end -group_path_count 5 -digits 1 > $report_dir/$name.partitions.rpt
report_checks -path_delay min -to $inner -format end -group_path_count 5 -digits 1 >> $report_dir/$name.partitions.rpt
report_clock_skew -setup -digits 1 > $report_dir/$name.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/$name.skew.rpt
report_clock_latency -digits 1 > $report_dir/$name.latency.rpt

# CLOCK ARRIVALS BY LEVEL
# Register clock pins inside a partition against those of the top, macros left out
set out [open $report_dir/$name.clocks w]
puts $out "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set level [expr {[string match u_link*/* [get_full_name $pin]] ? "partition" : "top"}]
    dict lappend arrivals $level [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  dict for {level pairs} $arrivals {
    set early [lmap pair $pairs {lindex $pair 0}]
    set late [lmap pair $pairs {lindex $pair 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pairs])}]
    puts $out [format "clock %s %s registers %d early_min_ps %.1f mean_ps %.1f late_max_ps %.1f" \
      [get_name $clock] $level [llength $pairs] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
}
close $out

# CLOCK STAGES
# Each cell from a clock port to every partition clock pin and to the latest top register, with
# the arrival at its output, so that the insertion can be split between the levels.
proc clock_stages {pin} {
  set stages {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property [get_cells -of_objects $candidate] is_hierarchical]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] \
                                        [get_property $driver arrival_max_rise]]]
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return $stages
}

set out [open $report_dir/$name.tree w]
foreach clock [all_clocks] {
  set port [get_name [get_property $clock sources]]
  set sinks [all_registers -clock $clock -clock_pins]
  set latest ""
  foreach pin $sinks {
    if {[string match u_link*/* [get_full_name $pin]] ||
        [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$latest eq "" || [get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
      set latest $pin
    }
  }
  set ends [list $latest]
  if {$port eq "core_clk"} {
    set ends [concat [lmap partition $partitions {get_pins [get_full_name $partition]/core_clk}] $ends]
  }
  foreach end $ends {
    if {$end eq ""} {
      continue
    }
    puts $out [format "%s to %s: %.1f ps" $port [get_full_name $end] [get_property $end arrival_max_rise]]
    foreach stage [clock_stages $end] {
      puts $out [format "  %-48s %-24s %7.1f" {*}$stage]
    }
  }
}
foreach partition $partitions {
  set pin_arrival [get_property [get_pins [get_full_name $partition]/core_clk] arrival_max_rise]
  set inner [all_registers -clock [get_clocks core_clk] -clock_pins]
  set inner [lsearch -all -inline -glob [lmap pin $inner {get_full_name $pin}] [get_full_name $partition]/*]
  set late [lmap pin $inner {get_property [get_pins $pin] arrival_max_rise}]
  puts $out [format "%s: clock pin %.1f ps, registers %d, inside %.1f to %.1f ps after the pin" \
    [get_full_name $partition] $pin_arrival [llength $late] \
    [expr {[tcl::mathfunc::min {*}$late] - $pin_arrival}] [expr {[tcl::mathfunc::max {*}$late] - $pin_arrival}]]
}
close $out

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $report_dir/$name.rpt w]
puts $out [format "setup_wns_ps %.1f" $setup]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" $hold]
puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $out

# VERDICT
# Setup is judged at the slow corner only, hold at both.
set failed {}
if {$corner eq "slow" && $setup < 0} {
  lappend failed setup
}
if {$hold < 0} {
  lappend failed hold
}
set summary [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]
if {[llength $failed]} {
  puts "$summary: FAIL [join $failed { and }]"
  exit 1
}
puts "$summary: PASS"
