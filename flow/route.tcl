# Routing of umve

source flow/settings.tcl
source flow/report.tcl
set stage_dir [file join $flow_dir route]
file mkdir $stage_dir
set_thread_count $threads

# Read the clock tree with the slow and fast corners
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
read_db [file join $flow_dir cts $top.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route globally, M8 and M9 being left to the supply mesh
set congestion [file join $stage_dir congestion.rpt]
if {[catch {global_route -verbose -congestion_report_file $congestion} message]} {
    puts "route: global route overflows, see $congestion"
    error $message
}

# Repair slew, capacitance and timing on the global routes
estimate_parasitics -global_routing
report_corners global_route
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup repair removes no buffer, since removing them had joined two input ports straight to logic.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route
write_db [file join $stage_dir ${top}_global.odb]

# Route in detail, then mend what the router left
detailed_route -output_drc [file join $stage_dir drc_route.rpt] -verbose 1 -droute_end_iter $detail_route_iterations
finish_route

# Count the markers left
# The router takes the die's notch for an obstruction, so each pin on a notch edge shows markers that no
# wire can mend. They are counted apart.
set drc_report [file join $stage_dir drc.rpt]
check_routing $drc_report
lassign [read_markers $drc_report] other_count notch_count
puts "route: $other_count router violations and $notch_count between pins and the die's notch, see $drc_report"
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "route: $antenna_count antenna violations"

# Fill every row
filler_placement $filler_masters
global_connect
check_placement
report_cells route

# Save
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
