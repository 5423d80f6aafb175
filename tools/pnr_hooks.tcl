# Steps of flow/ that need laypnr's own commands or options. The stage scripts
# call these procs by name; tools/pnr.mk names this file in PNR_HOOKS.

# CLOCK TREE
# Without a skew bound laypnr's tree builder spends skew on timing.
proc build_clock_tree {buffer max_skew sink_slew} {
  clock_tree_synthesis -root_buf $buffer -buf_list $buffer \
    -max_skew $max_skew -max_sink_slew $sink_slew
}

# REPAIR ON EXTRACTED WIRES
# Rounds of repair, routing and extraction, each undone if it loses.
proc repair_extracted {rules hold_margin bottom_layer top_layer} {
  set_extraction_rules_file $rules
  repair_routed_timing -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ROUTE FAULTS
# Markers of the router's checker, written to the report, and faults of the
# wiring by metal alone (opens, dead ends, rings)
proc route_faults {report} {
  detailed_route -check_only -output_drc $report
  return [expr {[marker_count $report] + [check_wiring]}]
}

# NOISE CURES
# laypnr buffers nets into and over hardened blocks for crosstalk, which
# sign-off does not time. At the top that took 16,000 buffers on global routes.
# The setting is kept in the database for the later stages.
proc skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# CLOCK ARRIVALS
# The clock's arrival at each register clock pin, for each corner loaded, as a
# dict of corners holding dicts of pins and picoseconds, from laypnr's own
# arrival table.
proc clock_sink_arrivals {clock} {
  return [::clock_arrival::sinks $clock]
}
