# The place-and-route tool's own steps come from the hooks file that its make
# include names.
source $::env(PNR_HOOKS)

# CORNERS
# Library file stamps as the platform ships them; the fast corner holds a second
# SIMPLE view of a later date, which would define every cell twice.
set corner_files {
  AO nldm_211120.lib.gz
  INVBUF nldm_220122.lib.gz
  OA nldm_211120.lib.gz
  SIMPLE nldm_211120.lib.gz
  SEQ nldm_220123.lib
}

proc corner_libs {corner} {
  set libs {}
  foreach tag $::vt_tags {
    set vt [expr {$tag eq "R" ? "RVT" : ($tag eq "L" ? "LVT" : "SLVT")}]
    foreach {group stamp} $::corner_files {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_$stamp
    }
  }
  # The memory has a typical view only, which serves every corner. A level
  # with hardened blocks names their views for each corner.
  if {[info exists ::corner_extra_libs]} {
    return [concat $libs [dict get $::corner_extra_libs $corner]]
  }
  return [concat $libs $::extra_libs]
}

# Corners are named ss, tt and ff, in the order given.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# EXTRACTION
# The platform's rules hold one model, so one file serves every corner; each
# corner reads it on its own.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# ROUTER MARKERS
# The count of violations in a report of the router's checker
proc marker_count {file} {
  set count 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# SCAN ENABLE TREE
# The enable tree is kept from the repairs, which would merge it back into a
# few wide nets. Where the level asks for it, repair_design may mend the tree's
# slew: its cells and nets are let go for that call and held again with the
# buffers it added. The enable is left free meanwhile, or its nets count as
# constant and keep their slew.
proc enable_tree_cells {} {
  set cells {}
  set nets [list [[[ord::get_db_block] findBTerm $::scan_enable] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend cells [get_cells [$inst getName]]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc repair_design_with_enable_tree {} {
  if {![info exists ::enable_tree_repair] || !$::enable_tree_repair} {
    repair_design
    return
  }
  set cells [enable_tree_cells]
  unset_dont_touch $cells
  unset_dont_touch [get_nets -of_objects $cells]
  unset_case_analysis [get_ports $::scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $::scan_enable]
  set cells [enable_tree_cells]
  set_dont_touch $cells
  set_dont_touch [get_nets -of_objects $cells]
}

# PORT BUFFERS
# Sign-off wants a buffer or an inverter between each switching port and its
# logic. The clock and the scan enable, which has a buffer of its own, are left
# out.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getSigType] eq "CLOCK" ||
        [$bterm getName] eq $::scan_enable} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV|CKINVDC)x}]]} {
      lappend bare [$bterm getName]
    }
  }
  return $bare
}

# STAGE REPORT
# Slacks per corner in ps, clock arrivals at the registers as sign-off takes
# them (midway between early and late), and the core's use.
proc stage_report {name} {
  set base $::build_dir/$name
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${base}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > ${base}_hold_paths.rpt
  sta::redirect_string_begin
  report_clock_skew
  report_clock_skew -hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set checks [sta::redirect_string_end]

  set out [open $base.rpt w]
  foreach scene [sta::scenes] {
    puts $out [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    dict for {corner pins} [clock_sink_arrivals $clock] {
      set times [dict values $pins]
      puts $out [format "%s %s clock_latency_ps min %.1f mean %.1f max %.1f skew %.1f registers %d" $corner $clock \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    }
  }

  # Clock pins of the memories (clk) and of the partitions (core_clk)
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "core_clk"}]
    foreach scene [sta::scenes] {
      sta::redirect_string_begin
      report_arrival -scene [$scene name] -digits 1 [$inst getName]/$pin
      set text [sta::redirect_string_end]
      if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no core_clk arrival at [$inst getName]/$pin"
      }
      puts $out "[$scene name] [$inst getName]/$pin arrival_ps $early:$late"
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr count
    }
  }
  puts $out [format "cells %d cell_area_um2 %.1f macro_area_um2 %.1f utilisation_pct %.1f" $count $cell_area \
    $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [string trim $checks]
  close $out
  puts "$name report:"
  puts [exec cat $base.rpt]
}
