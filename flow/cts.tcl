source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages.tcl

read_corner_views {ss ff}
read_db $build_dir/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Left on the clock net, the memories would get a tree of their own that reaches
# them well ahead of the registers. They are taken off and joined to the
# register tree once it stands. Hardened partitions stay on the net, so that
# the tree balances their own insertion against the registers.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    set pin [$inst findITerm clk]
    dict set ram_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK TREE
build_clock_tree $clock_buffer $clock_max_skew $clock_sink_slew

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own beside its clock pin, driven by the net
# that feeds the nearest leaf buffer of its own clock without a clock gate
# above it. The memory then sees about the registers' latency, and no leaf
# takes its load.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    return ""
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match $clock_buffer [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in [flop_masters] && [[$iterm getMTerm] getName] eq "CLK"} {
      set root [clock_root $net]
      if {$root ne ""} {
        lappend leaves [$driver getInst] [$driver getAvgXY] $root
      }
      break
    }
  }
}
dict for {pin root} $ram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach {buffer place leaf_root} $leaves {
    if {$leaf_root ne $root} {
      continue
    }
    lassign $place found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf buffer of $root for [[$pin getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  $pin connect $feed
  set ram [[$pin getInst] getName]
  # The pins face east in a mirrored memory and west in an upright one
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1.0 : -2.0}]
  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $ram/clk] \
                -location [list [expr {[um $x] + $side}] [um $y]] \
                -buffer_name ${ram}_clock -net_name ${ram}_clock]
  [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts [format "%s/clk on %s, whose leaf buffer %s stands %.1f um away" $ram [$feed getName] [$best getName] [um $best_distance]]
}

# CLOCKS AT THEIR OWN PORTS
# A clock divided outside from another reaches its own port with edges aligned
# to it, but its tree, built alone, ends well ahead of the other's registers.
# Clock buffers at its port delay it to the other's mean latency at the slow
# corner, which spares the hold buffers on the paths between the two.
proc mean_latency {clock corner} {
  set pins [dict get [clock_sink_arrivals $clock] $corner]
  return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

if {[info exists balanced_clocks]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  foreach {clock reference} $balanced_clocks {
    set target [mean_latency $reference ss]
    set port [$block findBTerm [get_name [get_property [get_clocks $clock] sources]]]
    set pin_box [$port getBBox]
    set gap [expr {$target - [mean_latency $clock ss]}]
    set step $gap
    set count 0
    while {$gap > $step / 2} {
      set buffer [insert_buffer -buffer_cell $clock_buffer -net [[$port getNet] getName] \
                    -location [list [um [$pin_box xCenter]] [expr {[um [$pin_box yCenter]] - 2.0}]] \
                    -buffer_name ${clock}_delay -net_name ${clock}_delay]
      [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      # The first buffer can even shorten the latency, since it takes the port's wire off the
      # driver outside; only a later buffer that adds nothing stops the loop.
      set left [expr {$target - [mean_latency $clock ss]}]
      set added [expr {$gap - $left}]
      if {$added > 0} {
        set step $added
      } elseif {$count > 0} {
        error [format "a buffer at %s's port adds no latency (%.1f ps left of %.1f)" $clock $left $gap]
      }
      set gap $left
      incr count
    }
    puts [format "%s: %d buffers at its port, mean latency %.1f ps from %s's" $clock $count [expr {-$gap}] $reference]
  }
}

# SCAN ENABLE PORT
# The port drives the first level of the enable tree across the whole die,
# which breaks the slew limit once wired. A buffer at the pin takes that wire
# off the port's driver. The tree is kept from the repairs, and so is the new
# buffer.
set enable_pin [$block findBTerm $scan_enable]
set pin_box [$enable_pin getBBox]
unset_dont_touch [get_nets $scan_enable]
set port_buffer [insert_buffer -buffer_cell $scan_enable_port_buffer -net $scan_enable \
  -location [list [um [$pin_box xCenter]] [expr {[um [$pin_box yCenter]] - 2.0}]] \
  -buffer_name scan_enable_port -net_name scan_enable_port]
set_dont_touch [list $port_buffer [get_nets -of_objects $port_buffer]]

# INPUT BUFFERS
# Every input that switches meets a buffer or an inverter before any logic. The
# clock has its tree and the scan enable its own buffer above.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_name [get_property $clock sources]]
}
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} ||
      $name in $clock_ports || $name eq $scan_enable} {
    continue
  }
  # Repair would otherwise move loads back onto the port's net, or fold the buffer into its load
  set loads [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not -regexp $loads {^(BUF|INV)x}]] == 0} {
    set_dont_touch [get_nets -of_objects [get_ports $name]]
    continue
  }
  set pin_box [$bterm getBBox]
  insert_buffer -buffer_cell $input_buffer_master -net $name \
    -location [list [um [$pin_box xCenter]] [um [$pin_box yCenter]]] \
    -buffer_name input_port -net_name input_port
  set_dont_touch [get_nets -of_objects [get_ports $name]]
  incr buffered
}
puts "$buffered inputs get a buffer"

# OUTPUT BUFFERS
# An output driven straight by a hardened block, or whose net also feeds logic,
# gets a buffer of its own at its pin.
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV)x}]] == 0} {
    continue
  }
  set pin_box [$bterm getBBox]
  insert_buffer -buffer_cell $input_buffer_master -load_pins [get_ports [$bterm getName]] \
    -location [list [um [$pin_box xCenter]] [um [$pin_box yCenter]]] \
    -buffer_name output_port -net_name output_port
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  incr buffered
}
puts "$buffered outputs get a buffer"

# TIMING REPAIR
# Port delays count from the mean clock arrival, so the constraints are read
# again on the built tree. Their platform wire values are set over once more.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup
repair_design_with_enable_tree

# Shift paths get hold repair too, with the scan enable left free.
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
stage_report 4_cts

# CHECKS
global_connect
check_stage 4_cts

stage_checkpoint 4_cts
