source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_2_scan_swap.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]

proc lattice_offset {width pitch} {
  # Offset from the core's lower edge that puts the first strap's centre on the lattice
  set offset [expr {$::supply_phase - $::placed_origin_y - $::core_bottom - $width / 2}]
  return [format %.3f [expr {fmod($offset + 100 * $pitch, $pitch)}]]
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] \
  -spacing [dict get $strap_m5 spacing] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset]
set width [dict get $strap_m6 width]
add_pdn_stripe -grid core -layer M6 -width $width -pitch [dict get $strap_m6 pitch] \
  -spacing [expr {$supply_pair_offset - $width}] -offset [lattice_offset $width [dict get $strap_m6 pitch]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level_kind eq "top"} {
  # M7 straps run as pairs centred on the partitions' centre lines, where the drop analysis
  # feeds each partition; M8 follows the lattice, M9 takes the bumps
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set bands [lsort -real -index 0 $bands]
  set width [dict get $strap_m7 width]
  set spacing [dict get $strap_m7 spacing]
  set half_pair [expr {$width + $spacing / 2}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    }
  }
  set centres [lsort -real $centres]
  set first [expr {[lindex $centres 0] - $half_pair - [um [$core xMin]]}]
  set first [expr {fmod($first, $m7_band_period)}]
  foreach centre $centres {
    # Every centre must fall on the pattern and leave the pair clear of the bands
    set phase [expr {fmod($centre - [um [$core xMin]] - $half_pair - $first, $m7_band_period)}]
    if {min($phase, $m7_band_period - $phase) > 0.002} {
      error [format "partition centre %.3f is off the M7 pair pattern by %.3f um" $centre $phase]
    }
    foreach band $bands {
      if {[lindex $band 0] < $centre + $half_pair && $centre - $half_pair < [lindex $band 1]} {
        error [format "the M7 pair at %.3f meets the band %.3f to %.3f" $centre {*}$band]
      }
    }
  }
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $m7_band_period \
    -offset [format %.3f $first]
  set width [dict get $strap_m8 width]
  add_pdn_stripe -grid core -layer M8 -width $width -pitch $supply_pitch \
    -spacing [expr {[dict get $strap_m8 pair_offset] - $width}] -offset [lattice_offset $width $supply_pitch]
  add_pdn_stripe -grid core -layer M9 -width [dict get $strap_m9 width] \
    -spacing [dict get $strap_m9 spacing] -pitch [dict get $strap_m9 pitch] \
    -offset [dict get $strap_m9 offset]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions are joined from the M7 straps onto their M6 supply pins. The side halo keeps the
  # channel's M6 straps clear of a partition's edge, which moves by a site as its cell area changes.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $partition_side_halo 0 $partition_side_halo 0]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# MACRO GRID
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

stage_checkpoint 2_3_pdn
