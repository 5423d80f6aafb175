# Sourced by place.tcl after global placement.
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of about this height are walked in alternate directions
proc snake {items height} {
  set keyed {}
  foreach item $items {
    lassign [centre [lindex $item 0]] x y
    set row [expr {int($y / $height)}]
    lappend keyed [list $item $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# CLOCK OF EACH FLIP-FLOP
# The clock pin's net is traced back through buffers, inverters and clock
# gates to the port that drives it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend flops_by_clock $clock [list $inst]
  }
}

# CHAINS
# The flip-flops of a clock are split into vertical stripes, one per chain,
# and each stripe is walked row by row. A chain never ends on a synchroniser,
# whose first stage must not drive a scan output.
set chains_by_clock {}
foreach chain $scan_chains {
  dict lappend chains_by_clock [dict get $chain clock] $chain
}
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flip-flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  set flops [lsort -integer -command {apply {{a b} {
    expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
  }}} $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [snake [lrange $flops $first $last] [dbu 5.4]]
    set members [lmap item $members {lindex $item 0}]

    set tail [llength $members]
    while {$tail > 0} {
      incr tail -1
      set name [[lindex $members $tail] getName]
      set synchroniser 0
      foreach pattern $synchroniser_patterns {
        if {[string match $pattern $name]} {
          set synchroniser 1
        }
      }
      if {!$synchroniser} {
        break
      }
    }
    if {$tail != [llength $members] - 1} {
      set end [lindex $members $tail]
      set members [concat [lreplace $members $tail $tail] [list $end]]
    }

    set net [port_net [dict get $chain in]]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net [$flop findITerm QN] [$flop getName]_scan]
    }

    # The scan output is tied low in the netlist: give the port its own net
    set out [$block findBTerm [dict get $chain out]]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[$old isValid]} {
        odb::dbNet_destroy $old
      }
    }
    puts "chain [dict get $chain in] -> [dict get $chain out]: [llength $members] flip-flops on $clock"
  }
}

# SCAN ENABLE TREE
# Loads are grouped by location, a buffer drives each group from its centre,
# and the buffers are grouped again until the port drives few enough.
set enable [port_net $scan_enable]
set sinks {}
foreach iterm [$enable getITerms] {
  lappend sinks [list [$iterm getInst] $iterm]
}
set buffer_master [[ord::get_db] findMaster $scan_buffer_master]
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
  set ordered [snake $sinks [dbu 10.8]]
  set parents {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
    set name scan_enable_l${level}_[llength $parents]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set xs 0
    set ys 0
    foreach sink $group {
      [lindex $sink 1] disconnect
      [lindex $sink 1] connect $net
      lassign [centre [lindex $sink 0]] x y
      incr xs $x
      incr ys $y
    }
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend parents [list $buffer [$buffer findITerm A]]
  }
  puts "scan enable level $level: [llength $parents] buffers for [llength $sinks] loads"
  set sinks $parents
  incr level
}
foreach sink $sinks {
  [lindex $sink 1] disconnect
  [lindex $sink 1] connect $enable
}

# The repairs would merge the tree back into a few wide nets
set tree_cells [get_cells scan_enable_l*]
set_dont_touch $tree_cells
set_dont_touch [get_nets -of_objects $tree_cells]
