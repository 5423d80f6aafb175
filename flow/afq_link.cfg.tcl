# DESIGN
set top afq_link
set level_kind partition
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : "constraints/afq_link_func.sdc"}]
set extra_lefs [list $ram_lef]
set extra_libs [list $ram_lib]

# FLOORPLAN
# Netlist cells, counted with their scan twins, plus the four macros fill this
# share of the core. Taps, scan buffers and repairs come on top.
set core_utilisation 0.53
set utilisation_tolerance 0.01
set core_margin {2.16 2.16 1.998 1.998} ;# bottom top left right

# One retransmit bank stands at each side edge, its two macros stacked and
# mirrored so that the pins face the logic between the stacks.
set macro_stacks {
  west {pattern *retx_bank0* orient MY}
  east {pattern *retx_bank1* orient R0}
}
set pin_band 12.0 ;# rows above and below the stacks for the pin registers
set min_logic_width 12.0 ;# between the hold strips of the two stacks
set macro_halo 1.08 ;# rows cut around each macro

# Hold buffers at the macro inputs get a partly blocked strip on the pin side
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_strip_density 50
set hold_strip_min 4.0

# Signal pins on M5, link pins on the south edge and the rest on the north
set pin_layer M5
set pin_edges {link_* south all * north all}
set pin_corner_space 2.0
set pin_length 0.5
set input_buffer_master BUFx2_ASAP7_75t_R ;# between each switching input and its logic

# ROUTING
# M1 holds only cell pins and rails; M6 carries supply straps and pins.
set signal_layers M2-M6
set clock_layers M4-M6

# POWER
set rail_layers {M1 M2}
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 pitch 10.8}
set supply_pin_layer M6
# South edge of the partitions in top coordinates; the top snaps the row of
# partitions to the supply pitch, so only the phase is needed here.
set placed_origin_y 0.0

# PLACEMENT
set tap_distance 20
set place_density 0.62
set setup_target -45

# SCAN
set scan_chains {
  {clock core_clk in scan_in[0] out scan_out[0]}
  {clock core_clk in scan_in[1] out scan_out[1]}
  {clock core_clk in scan_in[2] out scan_out[2]}
  {clock core_clk in scan_in[3] out scan_out[3]}
}
set scan_enable scan_en
set scan_enable_fanout 16
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_enable_port_buffer BUFx8_ASAP7_75t_R
set synchroniser_patterns {*sync*}

# CLOCK TREE
# The tree is estimated on M5, the layer it is routed on, instead of the
# platform's mean clock wire, which is nearly three times as resistive.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_slew 45
set hold_margin 10

# ROUTE
# Share of each layer's tracks kept back from global routing for pin access and
# detailed detours.
set route_adjustments {M2-M6 0.25}
# Detailed routing starts only from a global route that meets these, in ps.
set route_setup_floor -9
set route_hold_floor 0

# FINISH
# Plain fillers of each threshold close every row; decap cells laid after
# routing can break spacing to the wires over them.
set filler_masters {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
