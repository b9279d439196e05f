# Slack of the paths that the metal change touches

source flow/settings.tcl
set_thread_count $threads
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
read_db $::env(DESIGN_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] {*}$::extract_timing_options

# Read the used spares' roles from the change's table
set roles {}
set table [open $::env(USED_SPARES)]
foreach line [split [read $table] "\n"] {
    if {[string match "#*" $line] || [llength $line] < 5} {
        continue
    }
    dict set roles [lindex $line 4] [lindex $line 0]
}
close $table

proc role_pin {role pin} {
    foreach {joins inst} $::roles {
        if {[string match $role $joins]} {
            return [get_pins $inst/$pin]
        }
    }
    puts "paths: FAIL, no spare joins $role"
    exit 1
}

# Print the worst setup slack at SS and hold slack at FF of each group of paths
proc report_group {name args} {
    set line [format "paths: %-44s" $name]
    foreach {corner side} {ss max ff min} {
        set paths [find_timing_paths -path_delay $side -corner $corner {*}$args]
        if {[llength $paths] == 0} {
            append line [format " %10s" -]
            continue
        }
        append line [format " %10.1f" [get_property [lindex $paths 0] slack]]
    }
    puts $line
}

set core_d [role_pin core_register D]
set core_q [role_pin core_register QN]
set first_d [role_pin first_stage D]
set rdata_d [get_pins -of_objects [get_cells {u_apb.apb_rdata\[2\]*}] -filter "direction == input && name == D"]
set ready_in [get_ports res_ready]
puts [format "paths: %-44s %10s %10s" "group (ps)" "setup SS" "hold FF"]
report_group "to the core register" -to $core_d
report_group "from res_ready to the core register" -from $ready_in -to $core_d
report_group "from the core register to the first stage" -from $core_q -to $first_d
report_group "to the second stage" -to [role_pin second_stage D]
report_group "to apb_rdata\[2\]" -to $rdata_d
report_group "whole block" 
foreach corner {ss ff} side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay min -corner ff -fields {slew cap} -digits 1
