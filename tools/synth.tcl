lassign $argv level out
set sources [lrange $argv 2 end]
set kit $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# LIBRARIES
# Standard cells of the slow corner in every threshold flavour named; the macro comes last, because
# the first file sets the units (ps, fF) and the macro's view is in ns and pF.
foreach vt $::env(SYNTH_VTS) {
    foreach group {AO INVBUF OA SIMPLE} {
        set version [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib.gz
    }
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/fakeram_256x64.lib
foreach lib $::env(SYNTH_EXTRA_LIBS) { read_liberty $lib }

# Weak cells as in the platform, scan flip-flops (the layout flow swaps them in), and the
# flip-flops with a Q output, which have no scan twin.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and stored values, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set options [list -top $level]
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources
link_design $level

# Clock gates placed in the RTL stay, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_DIR) constraints/${level}_func.sdc

# Port budgets count from the registers' mean clock arrival; with a latency of 0 on every clock
# they count from the register edge here too, not from the source of an estimated tree.
set_clock_latency 0 [all_clocks]

# Synthesis aims at the clock with no slack of its own, so its late derate stands 5% over the
# layout's: room for the scan multiplexers swapped in later and for placement.
set_timing_derate -late -cell_delay $::env(SYNTH_LATE_DERATE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages
write_hints $out/synth_hints
write_netlist $out/1_synth.v

# REPORTS
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_usage.txt

# CELL COUNTS
set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 gates 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    if {[string match *_SL $master]} { dict incr counts slvt }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts gates }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set share [expr {$standard ? 100.0 * [dict get $counts slvt] / $standard : 0.0}]
set summary [open $out/synth_cells.txt w]
dict for {name value} $counts { puts $summary "$name $value" }
puts $summary [format "slvt_pct %.2f" $share]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary

if {$share > $::env(SLVT_LIMIT_PCT)} {
    puts stderr [format "SLVT cells are %.1f%% of the standard cells, over the limit of %s%%" $share $::env(SLVT_LIMIT_PCT)]
    file delete $out/1_synth.v
    exit 1
}
