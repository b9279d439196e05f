# Final database, netlist and timing of umve

source flow/settings.tcl
source flow/report.tcl
set stage_dir [file join $flow_dir final]
set views_dir [file join $stage_dir views]
file mkdir $views_dir
set_thread_count $threads

# Read the routed design with the slow and fast corners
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
read_db [file join $flow_dir route $top.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Write the database and the DEF first, since extraction drops the router's patches
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]

# Write the netlist without fillers and taps, and the constraints as timed on the tree
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $stage_dir $top.v]
write_sdc -no_timestamp [file join $stage_dir $top.sdc]
write_abstract_lef -bloat_occupied_layers [file join $views_dir $top.lef]

# Extract the routed wires
# The kit has one set of extraction rules, so both corners' files hold the same parasitics. Shorts that
# the router left only warn here, so that the timing of the rest is still reported.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -allow_connection_faults
foreach corner {ss ff} {
    write_spef [file join $views_dir ${top}_$corner.spef]
}
read_spef [file join $views_dir ${top}_ss.spef]

# Report routed timing at both corners
set report [file join $stage_dir timing.txt]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 50 -format end -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 50 -format end -digits 1 >> $report
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_corners final
report_cells final
