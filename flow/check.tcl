source [file join [file dirname [info script]] setup.tcl]

# Stage checks on a saved database, optionally after an edit script
read_timing_views
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
read_constraints
check_stage $::env(CHECK_NAME)
