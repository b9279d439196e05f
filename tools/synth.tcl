# Synthesis of umve

source flow/settings.tcl
set synth_dir [file join $flow_dir synth]
file mkdir $synth_dir
set_thread_count $threads

# Read the libraries
foreach lib $liberty_files {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low

# Keep every register and its polarity, so that copies made for fanout survive and checks can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the modules for the counts, with logic optimized across their borders
set_keep_hierarchy -all -across

# Read the design and the functional constraints
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build against the late derate of the settings
set_timing_derate -late $synth_late_derate -cell_delay

# Keep the clock gates that the RTL instantiates, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep the reset bypass cells that the RTL instantiates
set bypass [get_cells -hierarchical -quiet {u_bypass u_select_inverter}]
if {[llength $bypass] != 4} {
    puts "synth: FAIL, found [llength $bypass] of the 4 reset bypass cells"
    exit 1
}
set_dont_touch $bypass
puts "synth: [llength $bypass] reset bypass cells kept"

# Keep the revision tie cells, the unconnected high ones too
set ties [get_cells -hierarchical -quiet {u_bit*_low u_bit*_high}]
if {[llength $ties] != 16} {
    puts "synth: FAIL, found [llength $ties] of the 16 revision tie cells"
    exit 1
}
set_dont_touch $ties
puts "synth: [llength $ties] revision tie cells kept"

# Keep the stages and write them as hints for the equivalence check, whose search for a relation between
# the RTL's registers and the netlist's often ends without an answer when its threads are slowed
synthesize -effort $synth_effort -stages [file join $synth_dir stages]
write_hints [file join $synth_dir hints]
report_results
report_results > [file join $synth_dir results.txt]
report_cell_usage > [file join $synth_dir cells_by_module.txt]
report_estimate > [file join $synth_dir estimate.txt]

# Count cells by threshold voltage flavor
array set flavor_count {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        incr flavor_count($flavor)
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    } else {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
}
set cell_total [expr {$flavor_count(R) + $flavor_count(L) + $flavor_count(SL)}]
set summary [format "cells %d area %.1f um2, RVT %d LVT %d SLVT %d (%.1f%%), macro area %.1f um2" \
    $cell_total $cell_area $flavor_count(R) $flavor_count(L) $flavor_count(SL) \
    [expr {100.0 * $flavor_count(SL) / max(1, $cell_total)}] $macro_area]
puts "synth: $summary"
set out [open [file join $synth_dir summary.txt] w]
puts $out $summary
close $out

write_netlist -flat -paths [file join $synth_dir $top.v]
