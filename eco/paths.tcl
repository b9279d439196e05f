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

proc only_pin {pattern pin} {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        puts "paths: FAIL, [llength $cells] cells match $pattern"
        exit 1
    }
    return [get_pins [get_full_name $cells]/$pin]
}

# Print the worst setup slack at SS and hold slack at FF of each group of paths
proc report_group {name args} {
    set line [format "paths: %-34s" $name]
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

set event_d [only_pin {u_counters.invalid_event*} D]
set framing_out [only_pin {u_cand_gen.framed_held*} QN]
set costed_d [only_pin {u_cand_gen.cand_costed*} D]
puts [format "paths: %-34s %10s %10s" "group (ps)" "setup SS" "hold FF"]
report_group "to the invalid event register" -to $event_d
report_group "from the framing register" -through $framing_out
report_group "from the framing to the event" -through $framing_out -to $event_d
report_group "from the framing to the costed flag" -through $framing_out -to $costed_d
report_group "to the costed flag register" -to $costed_d
