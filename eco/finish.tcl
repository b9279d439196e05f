# Metal change database and checks

source flow/settings.tcl
source flow/report.tcl
set change_dir $::env(CHANGE_DIR)
set stage_dir [file join $change_dir final]
file mkdir $stage_dir
set_thread_count $threads

# Read the spliced layout with the slow and fast corners
define_corners ss ff
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty -corner ss $lib
}
foreach lib $fast_liberty_files {
    read_liberty -corner ff $lib
}
read_def [file join $change_dir spliced.def]
check_placement

# Count the router's markers and antenna violations on the whole layout
set drc_report [file join $stage_dir drc.rpt]
check_routing $drc_report
lassign [read_markers $drc_report] other_count notch_count
puts "metal: $other_count router violations and $notch_count between pins and the die's notch, see $drc_report"
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "metal: $antenna_count antenna violations"

write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]

# Report routed timing at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] {*}$::extract_timing_options
report_corners metal
report_cells metal
report_check_types -max_slew -max_capacitance -max_fanout
if {$other_count > 0 || $antenna_count > 0} {
    puts "metal: FAIL, the layout has router markers or antenna violations"
    exit 1
}
