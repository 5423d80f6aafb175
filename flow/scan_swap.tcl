source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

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

# SCAN FLIP-FLOPS
# Each DFFHQN is rebuilt as the SDFH of its drive and flavour under the same
# name. Both have only QN, so the logic is unchanged. The masters differ in
# pins, which swapMaster refuses, hence the rebuild. A flop without a scan
# twin stops the run.
set enable [port_net $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      error "[$inst getName] ($name) has no scan flip-flop to become"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan flip-flops: $swapped swapped"

stage_checkpoint 2_2_scan_swap
