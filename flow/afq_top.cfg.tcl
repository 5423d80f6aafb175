# DESIGN
set top afq_top
set level_kind top
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : "constraints/afq_top_func.sdc"}]
set partition_master afq_link

# The partitions by the views of the routed partition, one Liberty file a corner
set partition_views build/afq_link/views
set extra_lefs [list $ram_lef $partition_views/afq_link.lef]
set extra_libs [list $ram_lib $partition_views/afq_link_ss.lib]
set corner_extra_libs {}
foreach corner {ss tt ff} {
  dict set corner_extra_libs $corner [list $ram_lib $partition_views/afq_link_$corner.lib]
}

# FLOORPLAN
# The die is twice as wide as tall, and at least as wide as the row of partitions.
set die_aspect 2.0
set core_margin {4.32 4.32 4.32 4.32} ;# bottom top left right
set partition_pattern u_link*
set partition_channel 10.8
set partition_channel_max 12.0 ;# widened to this where the die leaves room
set partition_side_halo 0.216 ;# core straps stop this far from a partition's sides
# Global placement had put tracker logic into a channel's upper end, where the wires from the band
# enter it, and global routing left 346 gcell edges over there. The channels keep out placement.
set channel_blockage 1
set band_utilisation 0.55
# The wires that cross the band pass below the memories, where only the
# band's free height carries M2 and M4. Global routing overflowed over the
# memories with 29 um of it, and needs about 48.
set band_free_min 48.0
set core_utilisation 0.0 ;# sized by the partitions, not by utilisation
set utilisation_tolerance 1.0

# Hold queue banks as mirrored pairs with their pins facing a shared channel
set macro_pairs {*u_hq_bank0* *u_hq_bank1* *u_hq_bank2* *u_hq_bank3*}
set pair_channel 10.8
set macro_halo 1.08
set hold_strip_density 50
# Beside the upper corners of each pair the wires from the lane pins above the memories turn down.
# Logic packed there left 22 gcell edges over at the east corner of bank 1.
set corner_strip {width 6.48 depth 21.6}

# Link pins below their partition, lanes above it, AXI, clocks and test in the middle
set pin_layer M5
set centre_pin_span 60.0
set pin_edges {
  link0_* south u_link0  link1_* south u_link1  link2_* south u_link2  link3_* south u_link3
  fab_req0_* north u_link0  fab_rx0_* north u_link0
  fab_req1_* north u_link1  fab_rx1_* north u_link1
  fab_req2_* north u_link2  fab_rx2_* north u_link2
  fab_req3_* north u_link3  fab_rx3_* north u_link3
  * north centre
}
set pin_corner_space 2.0
set pin_length 0.5

# ROUTING
# A third of the M7 tracks is kept for the chip's buses, in even bands.
set signal_layers M2-M7
set clock_layers M4-M7
# The period is 165 M7 tracks, so that every band starts on a track, and divides
# the partitions' step of 95.04 um, so that every partition's centre falls at the
# same place between two bands, 0.99 um east of the gap's middle.
set m7_band_period 10.56
set m7_reserved_share [expr {1.0 / 3}]

# POWER
set rail_layers {M1 M2}
# Wider or twice as many M5 pairs would take the rails' drop beside the hold
# queue's memories, but both crowded the north pins at global route (18 and 19
# gcell edges over), so M5 stays as in the partition.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 pitch 10.8}
# The deck allows M7 up to 0.64 um wide (M7.W.2), in odd multiples of 32 nm
# (M7.W.3); 0.608 um straps left 14 gcell edges over at the north pins. The drop
# analysis feeds a partition's current into its M6 pins at their centre, so the
# pair stands on that line with each strap 0.4 um from it: with the VSS strap
# 1.86 um away, the pin alone took 7.4 mV of VSS drop (run top-ir-4).
set strap_m7 {width 0.544 spacing 0.256}
# M8 spreads each bump's current sideways to the M9 straps without a bump and to
# the M7 pairs, and held over half of the VDD drop at 0.96 um (run top-ir-4).
# At the layer's widest, the VSS strap sits halfway between two VDD straps.
set strap_m8 {width 2.0 pair_offset 5.4}
# M9 carries the bumps' current across the die to the partitions and the band.
# At 1.6 um on a 21.6 um pitch its straps left 2.95% of static drop at the band's
# north edge, against the top's 2%, before the partitions' own current was counted.
set strap_m9 {width 3.4 spacing 1.6 pitch 10.8 offset 2.7}
set supply_pin_layer M9
set placed_origin_y 0.0

# PLACEMENT
set tap_distance 20
set place_density 0.60
set setup_target -45

# SCAN
set scan_chains {
  {clock core_clk in scan_in[16] out scan_out[16]}
  {clock core_clk in scan_in[17] out scan_out[17]}
  {clock core_clk in scan_in[18] out scan_out[18]}
  {clock cfg_clk in scan_in[19] out scan_out[19]}
}
set scan_enable scan_en
set scan_enable_fanout 16
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_enable_port_buffer BUFx8_ASAP7_75t_R
set enable_tree_repair 1 ;# the tree spans the die, and its slew is mended after placement
set synchroniser_patterns {*sync*}
set input_buffer_master BUFx2_ASAP7_75t_R ;# between each switching port and its logic

# CLOCK TREE
# Both clocks are estimated on M5, like the partition's. The partitions' own
# insertion, as their views give it, is balanced against the top's registers.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_slew 45
set hold_margin 10
set balanced_clocks {cfg_clk core_clk} ;# delayed at its port to the second's latency

# ROUTE
# Horizontal wires cross the band only beside the memories and the partitions,
# which leave M2, M4 and M6 little room there, so less is kept back on the
# upper layers.
set route_adjustments {M2 0.15 M3 0.25 M4-M5 0.10 M6-M7 0.05}
set route_overflow_limit 10 ;# gcell edges one track over, left to detailed routing
# Buffers against crosstalk on the nets over the partitions serve no sign-off
# limit and took 16,000 cells.
set noise_cures 0
set route_setup_floor -9
set route_hold_floor 0

# FINISH
set filler_masters {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
