# Final database and timing of umve

source flow/settings.tcl
source flow/report.tcl
set stage_dir [file join $flow_dir final]
file mkdir $stage_dir
set_thread_count $threads

# Read the design after the ECO with the slow and fast corners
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
read_db [file join $flow_dir eco $top.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Write the database and the DEF first, since extraction drops the router's patches
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]

# Extract the routed wires for the report
# The views step writes the netlist, parasitics, constraints and abstract from the database. Shorts that
# the router left only warn here, so that the timing of the rest is still reported.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] {*}$::extract_timing_options

# Read the constraints again, so that the port budgets count from the mean clock arrival on these wires
# Read only before extraction, the budgets took a reference register off the mean, and this report read
# an input port's setup 13.7 ps under the ECO stage's.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
