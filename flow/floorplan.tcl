source [file join [file dirname [info script]] setup.tcl]

# READ NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
read_timing_views
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Flip-flops are counted as the scan flip-flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
lassign $core_margin margin_bottom margin_top margin_left margin_right

proc instances_matching {pattern} {
  set found {}
  foreach inst $::blocks {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $found]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Lower-left corners of the blocks go on the row grid and the M4 track grid at once.
set block_grid 2.16

if {$level_kind eq "partition"} {
  # PARTITION SHAPE
  # The height follows from the taller macro stack and the pin bands; the
  # width then gives the utilisation.
  set stack_height 0.0
  set macro_width 0.0
  dict for {side stack} $macro_stacks {
    set height 0.0
    foreach inst [instances_matching [dict get $stack pattern]] {
      set height [expr {$height + [snap_up [um [[$inst getMaster] getHeight]] $block_grid]}]
      set macro_width [expr {max($macro_width, [um [[$inst getMaster] getWidth]])}]
    }
    set stack_height [expr {max($stack_height, $height)}]
  }
  set core_area [expr {($cell_area + $macro_area) / $core_utilisation}]
  set core_height [snap [expr {$stack_height + 2 * $pin_band}] $block_grid]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]

  # Hold strip depth from the buffer area that the macro inputs need
  set ram [$db findMaster $ram_master]
  set ram_inputs 0
  foreach mterm [$ram getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr ram_inputs
    }
  }
  set buffer [$db findMaster $hold_buffer_master]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set strip_depth [expr {$ram_inputs * $hold_buffers_per_input * $buffer_area /
                         ([um [$ram getHeight]] * (1.0 - $hold_strip_density / 100.0))}]
  set strip_depth [expr {max($strip_depth, $hold_strip_min)}]
  set endcap_width [um [[$db findMaster $tap_master] getWidth]]
  set logic_width [expr {$core_width - 2 * ($macro_width + $macro_halo + $endcap_width + $strip_depth)}]
  if {$logic_width < $min_logic_width} {
    error "core of [format %.1f $core_width] um leaves [format %.1f $logic_width] um between the macro stacks"
  }
  set die_width [expr {$core_width + $margin_left + $margin_right}]
  set die_height [expr {$core_height + $margin_bottom + $margin_top}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] \
                  [expr {$margin_bottom + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  set core_left $margin_left
  set core_right [expr {$margin_left + $core_width}]
  set core_bottom $margin_bottom
  set core_top [expr {$margin_bottom + $core_height}]

  # MACROS
  set stack_bottom [snap [expr {$core_bottom + ($core_height - $stack_height) / 2}] $block_grid]
  dict for {side stack} $macro_stacks {
    set y $stack_bottom
    foreach inst [instances_matching [dict get $stack pattern]] {
      set width [um [[$inst getMaster] getWidth]]
      set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
      place_block $inst $x $y [dict get $stack orient]
      # The strip starts behind the endcap that closes each row at the halo
      if {$side eq "west"} {
        set row_end [expr {$core_left + ceil(($x + $width + $macro_halo - $core_left) / $site_width) * $site_width}]
        set strip_x [expr {$row_end + $endcap_width}]
      } else {
        set row_end [expr {$core_left + floor(($x - $macro_halo - $core_left) / $site_width) * $site_width}]
        set strip_x [expr {$row_end - $endcap_width - $strip_depth}]
      }
      create_blockage -region [list $strip_x $y [expr {$strip_x + $strip_depth}] \
                                 [expr {$y + [um [[$inst getMaster] getHeight]]}]] \
        -max_density $hold_strip_density
      # The macro is 155.5 rows tall, so the next one starts on the following grid step
      set y [snap_up [expr {$y + [um [[$inst getMaster] getHeight]]}] $block_grid]
    }
  }
  set pin_ranges {}
} else {
  # TOP SHAPE
  # Partitions in a row along the south edge; the die is twice as wide as tall.
  set partitions [lreverse [instances_matching $partition_pattern]]
  set partition [[lindex $partitions 0] getMaster]
  set partition_width [um [$partition getWidth]]
  set partition_height [um [$partition getHeight]]
  set count [llength $partitions]
  # The partitions' origins stay on the block grid, so that the pins of every
  # partition, not only the first, lie on the top's M5 tracks. The channel is
  # rounded up to suit.
  set partition_step [snap_up [expr {$partition_width + $partition_channel}] $block_grid]
  set row_width [expr {($count - 1) * $partition_step + $partition_width}]
  # The band above the partitions must hold the top's cells at its utilisation
  # and the hold-queue macros, with room below them for the wires that cross
  # the band.
  set ram [$db findMaster $ram_master]
  set band_area [expr {$cell_area / $band_utilisation + $macro_area - $count * $partition_width * $partition_height}]
  set band_min [expr {[um [$ram getHeight]] + $band_free_min}]
  # The width steps by two grid steps so that the height stays on the grid at exactly 2:1.
  set width_step [expr {$die_aspect * $block_grid}]
  set die_width [snap_up [expr {$row_width + $margin_left + $margin_right}] $width_step]
  while 1 {
    set die_height [expr {$die_width / $die_aspect}]
    set band [expr {$die_height - $margin_top - $supply_pitch - $partition_height}]
    set width [expr {$die_width - $margin_left - $margin_right}]
    if {$band >= $band_min && $band * $width >= $band_area} {
      break
    }
    set die_width [expr {$die_width + $width_step}]
  }
  if {$die_width - $margin_left - $margin_right - $row_width > 2 * ($count - 1) * $partition_channel_max + 2 * $partition_channel} {
    set partition_step [snap_down [expr {$partition_width + $partition_channel_max}] $block_grid]
    set row_width [expr {($count - 1) * $partition_step + $partition_width}]
  }
  set core_left $margin_left
  set core_right [expr {$die_width - $margin_right}]
  set core_bottom $margin_bottom
  set core_top [expr {$die_height - $margin_top}]
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
  source $platform/openRoad/make_tracks.tcl

  # PARTITIONS
  # Their origin sits on the supply pitch so that their M6 straps meet the M8 straps.
  set partition_y [expr {ceil($core_bottom / $supply_pitch) * $supply_pitch}]
  set x [snap [expr {($die_width - $row_width) / 2}] $block_grid]
  set pin_ranges {}
  foreach inst $partitions {
    place_block $inst $x $partition_y R0
    $inst setPlacementStatus LOCKED
    dict set pin_ranges [$inst getName] [list $x [expr {$x + $partition_width}]]
    set x [expr {$x + $partition_step}]
  }
  set band_bottom [expr {$partition_y + $partition_height}]
  set band_height [expr {$core_top - $band_bottom}]

  # The channels between partitions carry the wires that leave the band downwards. Logic placed in
  # them crowds their upper end, where all those wires leave, so global placement keeps out of
  # them. The blockage is soft because the channels' rows hold taps and endcaps, and buffers may
  # still be legalized there.
  if {[info exists channel_blockage] && $channel_blockage} {
    set partition_x [lsort -real [lmap inst $partitions {um [lindex [$inst getLocation] 0]}]]
    foreach left [lrange $partition_x 0 end-1] right [lrange $partition_x 1 end] {
      create_blockage -region [list [expr {$left + $partition_width}] $partition_y $right $band_bottom] \
        -soft
    }
  }
  set band_needed [expr {($cell_area / $band_utilisation) + $macro_area - $count * $partition_width * $partition_height}]
  puts [format "band %.1f um2 for %.1f um2 of cells and macros at %.0f%%" \
          [expr {$band_height * $core_width}] $band_needed [expr {100 * $band_utilisation}]]

  # HOLD QUEUE MACROS
  # Each bank is a mirrored pair whose pins face a shared channel. The pairs
  # stand at the top of the band, so that the rows above the partitions, where
  # their pins are and where the wires cross the band, stay in one piece.
  set pair 0
  foreach pattern $macro_pairs {
    lassign [instances_matching $pattern] right left
    set width [um [[$left getMaster] getWidth]]
    set height [um [[$left getMaster] getHeight]]
    set centre [expr {$margin_left + $core_width * (2 * $pair + 1) / (2.0 * [llength $macro_pairs])}]
    set y [snap_down [expr {$core_top - $height}] $block_grid]
    set x_left [snap [expr {$centre - $pair_channel / 2 - $width}] $block_grid]
    set x_right [expr {$x_left + $width + $pair_channel}]
    place_block $left $x_left $y MY
    place_block $right $x_right $y R0
    # The strip for hold buffers lies between the endcaps that close the channel's rows
    set endcap_width [um [[$db findMaster $tap_master] getWidth]]
    set strip_left [expr {$core_left + ceil(($x_left + $width + $macro_halo - $core_left) / $site_width) * $site_width + $endcap_width}]
    set strip_right [expr {$core_left + floor(($x_right - $macro_halo - $core_left) / $site_width) * $site_width - $endcap_width}]
    create_blockage -region [list $strip_left $y $strip_right [expr {$y + $height}]] \
      -max_density $hold_strip_density
    # The lane pins above a pair are reached from beside it, round its upper corners. As in the
    # channels, the blockage is soft because its rows hold taps and endcaps.
    if {[info exists corner_strip]} {
      set strip_bottom [expr {$core_top - [dict get $corner_strip depth]}]
      set strip_width [dict get $corner_strip width]
      set pair_right [expr {$x_right + $width + $macro_halo}]
      set pair_left [expr {$x_left - $macro_halo}]
      foreach {from to} [list [expr {$pair_left - $strip_width}] $pair_left \
                              $pair_right [expr {$pair_right + $strip_width}]] {
        create_blockage -region [list $from $strip_bottom $to $core_top] -soft
      }
      # and cross the rows above it
      create_blockage -region [list $pair_left [expr {$y + $height}] $pair_right $core_top] -soft
    }
    incr pair
  }
  dict set pin_ranges centre [list [expr {$die_width / 2 - $centre_pin_span / 2}] \
                                [expr {$die_width / 2 + $centre_pin_span / 2}]]

  # M7 RESERVATION
  # Evenly spaced bands of M7 obstruction over the whole die, one third of the tracks. A die that
  # is no whole number of periods wide leaves a part period at its edges, so the bands are widened
  # to hold a third of the whole die's tracks between them.
  set m7 [[$db getTech] findLayer M7]
  set band_count [expr {int(floor($die_width / $m7_band_period))}]
  set band_width [snap_up [expr {$die_width * $m7_reserved_share / $band_count}] 0.064]
  set first [expr {($die_width - $band_count * $m7_band_period) / 2 + ($m7_band_period - $band_width) / 2}]
  for {set band 0} {$band < $band_count} {incr band} {
    set lx [snap [expr {$first + $band * $m7_band_period}] 0.064]
    odb::dbObstruction_create $block $m7 [dbu $lx] 0 [dbu [expr {$lx + $band_width}]] [dbu $die_height]
  }
}

# PINS
# Ports are grouped by edge, kept in port order and ascending bit order, and
# spread over the edge's tracks, skipping those under the M5 straps. A port
# that reaches a partition pin on the same edge stands straight below it.
set pin_layer_db [[$db getTech] findLayer $pin_layer]
set pin_width [um [$pin_layer_db getWidth]]
set track_grid [$block findTrackGrid $pin_layer_db]
set track_origin [um [lindex [$track_grid getGridPatternX 0] 0]]
set track_pitch [um [lindex [$track_grid getGridPatternX 0] 2]]
set strap_free {}
set strap_pair [expr {2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
set strap_reach [expr {[dict get $strap_m5 spacing] + $track_pitch}]

proc on_strap {x} {
  set pitch [dict get $::strap_m5 pitch]
  set from [expr {$::core_left + [dict get $::strap_m5 offset]}]
  set phase [expr {fmod($x - $from + 10 * $pitch, $pitch)}]
  return [expr {$phase > $pitch - $::strap_reach || $phase < $::strap_pair + $::strap_reach}]
}

proc bus_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

set ports {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [bus_key [$bterm getName]] base bit
  if {![dict exists $order $base]} {
    dict set order $base [dict size $order]
  }
  lappend ports [list [dict get $order $base] $bit [$bterm getName] $bterm]
}
set ports [lsort -integer -index 1 $ports]
set ports [lsort -integer -index 0 $ports]

set pins_by_edge {south {} north {} east {} west {}}
set placed_groups {}
foreach port $ports {
  set name [lindex $port 2]
  foreach {pattern edge range} $pin_edges {
    if {[string match $pattern $name]} {
      dict lappend placed_groups [list $edge $range] $port
      dict lappend pins_by_edge $edge $name
      break
    }
  }
}

# The centre span overlaps the partitions beside the middle of the die. Its
# group is placed first, and the partitions' groups on that edge keep out of
# its span, or their pins land on or next to the centre pins.
set group_keys [lsort -command {apply {{a b} {
  expr {([lindex $b 1] eq "centre") - ([lindex $a 1] eq "centre")}
}}} [dict keys $placed_groups]]
set taken {south {} north {} east {} west {}}
foreach key $group_keys {
  lassign $key edge range
  set group [dict get $placed_groups $key]
  if {$range eq "all"} {
    set from [expr {$pin_corner_space}]
    set to [expr {$die_width - $pin_corner_space}]
  } else {
    lassign [dict get $pin_ranges $range] from to
  }
  set tracks {}
  for {set x [expr {$track_origin + ceil(($from - $track_origin) / $track_pitch) * $track_pitch}]} \
      {$x <= $to} {set x [expr {$x + $track_pitch}]} {
    set free [expr {![on_strap $x]}]
    foreach span [dict get $taken $edge] {
      if {$x >= [lindex $span 0] - 2 * $track_pitch && $x <= [lindex $span 1] + 2 * $track_pitch} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks [format %.3f $x]
    }
  }
  set count [llength $group]
  if {[llength $tracks] < 2 * $count} {
    error "$count pins on the $edge edge ($range) have only [llength $tracks] tracks"
  }
  set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  set index 0
  foreach port $group {
    set x [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name [lindex $port 2] -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_length]
    incr index
  }
  dict lappend taken $edge [list [lindex $tracks 0] [lindex $tracks end]]
}
foreach edge {south north east west} {
  puts "$edge edge: [llength [dict get $pins_by_edge $edge]] pins"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set report [open $build_dir/2_1_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilisation_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach edge {south north east west} {
  puts $report "pins_$edge [llength [dict get $pins_by_edge $edge]]"
}
close $report

stage_checkpoint 2_1_floorplan
