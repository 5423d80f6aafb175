proc fail {message} {
  puts "handoff check: FAIL, $message"
  exit 1
}

# Runs a command with the timer's messages caught, shows them, and returns its warnings
proc caught {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$label: $message"
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# INPUTS
foreach name {HANDOFF_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set handoff [file normalize $::env(HANDOFF_DIR)]
set kit [file normalize $::env(PLATFORM_DIR)]
if {[info exists ::env(SDC_FILES)] && $::env(SDC_FILES) ne ""} {
  set sdc_files $::env(SDC_FILES)
} else {
  set sdc_files [list $handoff/afq_top/afq_top_func.sdc $handoff/afq_top/afq_top_shift.sdc]
}

set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] slow libraries of $group $vt in $kit/lib/NLDM, expected one"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $kit/lib/NLDM/fakeram_256x64.lib $handoff/afq_link/afq_link_ss.lib
set netlist $handoff/afq_top/afq_top.v
foreach file [concat $libraries [list $netlist] $sdc_files] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# DESIGN
# The kit's combinational libraries put timing groups on output pins, which the timer skips with a
# warning each.
suppress_msg 1212
foreach library $libraries {
  caught "reading $library" [list read_liberty $library]
}
caught "reading $netlist" [list read_verilog $netlist]
set warnings [caught "linking afq_top" {link_design afq_top}]
if {[llength $warnings]} {
  fail "linking afq_top gave [llength $warnings] warnings"
}

# CONSTRAINTS
# Each file is read as a mode of its own. A source command is refused while they are read, because
# the chip's session holds nothing but the hand-off folder and the kit.
rename ::source ::handoff_source
proc ::source {args} {
  error "sources [lindex $args end], which is not in the hand-off"
}
set scenes {}
foreach sdc $sdc_files {
  set mode [file rootname [file tail $sdc]]
  puts "reading $sdc as mode $mode"
  set warnings [caught "reading $sdc" [list read_sdc -mode $mode $sdc]]
  if {[llength $warnings]} {
    fail "reading $sdc gave [llength $warnings] warnings"
  }
  lappend scenes $mode
}
rename ::source {}
rename ::handoff_source ::source

# SETUP SLACK
set library_names [lmap library [get_libs *] {get_name $library}]
foreach scene $scenes {
  define_scene $scene -mode $scene -liberty $library_names
}
foreach scene $scenes {
  sta::redirect_string_begin
  report_checks -scenes $scene -path_delay max -format full
  set path [sta::redirect_string_end]
  if {![regexp {clock network delay \((\w+)\)} $path -> clocks]} {
    fail "$scene has no timed path"
  }
  report_checks -scenes $scene -path_delay max -format end
  set slack [sta::worst_slack_scene [sta::find_scene $scene] max]
  puts [format "handoff check: %s worst setup slack %.1f ps, clocks %s" $scene [expr {$slack * 1e12}] $clocks]
}
puts "handoff check: PASS, [llength $scenes] constraint files read without error or warning"
