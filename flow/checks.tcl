# Stage checks, sourced after a stage has loaded its database and constraints.
# Each proc returns a list of faults; check_stage stops the run on any.

# UNCONSTRAINED ENDPOINTS
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  # An input port that reaches nothing is listed once its delay counts from a
  # reference pin on the built tree. It has no path to check and is passed.
  set faults {}
  set unloaded 0
  foreach line [split [string trim $text] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are *" $name] || [regexp {^\[(INFO|WARNING) } $name]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr unloaded
      continue
    }
    lappend faults "timing: $name"
  }
  if {$unloaded} {
    puts "$unloaded input ports reach no cell and are no endpoints"
  }
  return $faults
}

# UNMATCHED CONSTRAINTS
# read_constraints keeps the messages of read_sdc. An object query that finds
# nothing, or a command left with an empty list, is a fault.
proc unmatched_constraints {} {
  set faults {}
  foreach line [split $::sdc_messages "\n"] {
    if {[regexp {STA-\d+\].*(not found|does nothing|matched no)} $line]} {
      lappend faults "constraints: [string trim $line]"
    }
  }
  return $faults
}

# MACRO PLACEMENT
# Blocks must be placed and fixed, inside the core, on the row grid, in an
# orientation without rotation, and clear of each other.
proc macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set origin_y [$core yMin]
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "macro $name stands [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name reaches out of the core"
    }
    if {([$box yMin] - $origin_y) % $row_step} {
      lappend faults "macro $name is off the row grid at [um [$box xMin]] [um [$box yMin]]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# SUPPLY PINS
# Every supply pin of every instance must sit on a supply net.
proc open_supply_pins {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$mterm getSigType]} {
        incr count
        if {$count <= 20} {
          lappend faults "supply: [$inst getName]/[$mterm getName] is not on a [string tolower [$mterm getSigType]] net"
        }
      }
    }
  }
  if {$count > 20} {
    lappend faults "supply: [expr {$count - 20}] more open supply pins"
  }
  return $faults
}

proc check_stage {name} {
  set faults [concat [unconstrained_endpoints] [unmatched_constraints] [macro_placement] [open_supply_pins]]
  set report [open $::build_dir/$name.checks w]
  foreach fault $faults {
    puts $report $fault
  }
  close $report
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "CHECK FAIL $fault"
    }
    error "$name: [llength $faults] check faults, see $::build_dir/$name.checks"
  }
  puts "$name: checks passed (endpoints, constraints, macros, supply pins)"
}
