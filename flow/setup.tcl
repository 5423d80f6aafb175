set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
set slow_libs {}
foreach tag $vt_tags {
  set vt [expr {$tag eq "R" ? "RVT" : ($tag eq "L" ? "LVT" : "SLVT")}]
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# SUPPLY LATTICE
# Partition M6 straps and top M8 straps share one pitch and phase in top
# coordinates, so the stacked vias through M7 land where the top's M7 straps run.
set supply_pitch 10.8
set supply_phase 2.7
set supply_pair_offset 1.92 ;# VSS to VDD centre distance in every strap pair

# MACROS
set ram_master fakeram_256x64
set ram_lef $platform/lef/$ram_master.lef
set ram_lib $platform/lib/NLDM/$ram_master.lib

source $flow_dir/$level.cfg.tcl

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_timing_views {} {
  foreach lib [concat $::slow_libs $::extra_libs] {
    read_liberty $lib
  }
}

# The messages of read_sdc are kept for the stage checks and echoed to the log.
proc read_constraints {} {
  sta::redirect_string_begin
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells

  # Slow-corner OCV, with the typical-only SRAM view derated further
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set ram_cells [get_lib_cells -quiet */$::ram_master]
  if {[llength $ram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $ram_cells
    set_timing_derate -late -cell_delay 1.10 $ram_cells
  }
}

proc is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc flop_masters {} {
  set flops {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(DFFHQN|SDFH)x} [$master getName]]} {
        lappend flops [$master getName]
      }
    }
  }
  return $flops
}

source $flow_dir/checks.tcl

proc stage_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
