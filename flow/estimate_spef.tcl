source [file join [file dirname [info script]] setup.tcl]

# Placement estimates stand in for extraction until the level is routed
read_timing_views
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)]} {
  error "no SPEF written to $::env(SPEF_FILE)"
}
