# Worst slack by path class

source flow/settings.tcl

# Read the design at one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
if {$corner ni {ss ff}} {
    puts "class_slack: FAIL, CORNER is $corner, not ss or ff"
    exit 1
}
foreach lib [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}] {
    read_liberty $lib
}
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    puts "class_slack: FAIL, no design file, set DESIGN_FILE to a DEF or ODB"
    exit 1
}
if {[file extension $::env(DESIGN_FILE)] eq ".odb"} {
    read_db $::env(DESIGN_FILE)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(DESIGN_FILE)
}

# Port budgets count from the registers' mean arrival once the tree is built
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set parasitics "$parasitics, propagated clocks"
}

# Read the constraints again, so that the port budgets take their reference register on these wires
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}
puts "class_slack: $::env(DESIGN_FILE) at $corner with $::env(SDC_FILE), $parasitics"

# Collect the registers of a class by the pattern of their names
proc registers_named {pattern} {
    set cells {}
    foreach register [all_registers -cells] {
        if {[regexp $pattern [get_full_name $register]]} {
            lappend cells $register
        }
    }
    if {[llength $cells] == 0} {
        puts "class_slack: FAIL, no register matches $pattern"
        exit 1
    }
    return $cells
}
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
    }
    return $pins
}

set lanes [registers_named {^u_datapath\.lane_block\[\d\]\.u_satd_lane\.s[2-6]_}]
set accumulate [registers_named {^u_datapath\.u_accumulate\.s(7|8|9|10|11)_}]
set alignment [registers_named {^u_datapath\.(pair\[\d\]\.u_align\.s1_row|lane_block\[\d\]\.u_row_rotate|u_source_array\.lane_select)}]
set history [registers_named {^u_(history|desc_queue)\.}]
set srams [get_cells {u_bank*.u_ram u_source_ram.u_ram}]
set descriptor_inputs [get_ports {cu_valid cu_data[*] dec_valid dec_data[*]}]
set write_inputs [get_ports {plane_valid plane_data[*] plane_last src_valid src_data[*] src_last}]
set core_outputs [get_ports {plane_ready src_ready cu_ready res_valid res_data[*] dec_ready}]

# Each class: a name, then the options of find_timing_paths that select it
set classes [list \
    "lane stages s2 to s6" [list -to [data_pins $lanes]] \
    "accumulate and compare s7 to s11" [list -to [data_pins $accumulate]] \
    "descriptor and decision inputs" [list -from $descriptor_inputs] \
    "inputs to the history and queue" [list -from $descriptor_inputs -to [data_pins $history]] \
    "result ready input" [list -from [get_ports res_ready]] \
    "plane and source inputs" [list -from $write_inputs] \
    "SRAM reads" [list -from $srams] \
    "column alignment and row rotation" [list -to [data_pins $alignment]] \
    "SRAM inputs" [list -to $srams] \
    "core outputs" [list -to $core_outputs] \
    "all core clock ends" [list -to [get_clocks clk]] \
]

# Report the worst path and the failing ends of each class
set check [expr {$corner eq "ss" ? "max" : "min"}]
set lines [list [format "%-36s %10s %6s  %s" class "slack ps" failing "worst path"]]
foreach {name options} $classes {
    set paths [find_timing_paths {*}$options -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        lappend lines [format "%-36s %10s %6s  %s" $name "-" 0 "no timed path"]
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set failing [find_timing_paths {*}$options -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    lappend lines [format "%-36s %10.1f %6d  %s -> %s" $name [get_property $worst slack] [llength $failing] $start $end]
}
foreach line $lines {
    puts "class_slack: $line"
}
if {[info exists ::env(CLASS_TABLE)]} {
    set out [open $::env(CLASS_TABLE) w]
    puts $out "# [expr {$check eq "max" ? "Setup" : "Hold"}] slack by class at $corner, $::env(SDC_FILE), $parasitics"
    puts $out [join $lines "\n"]
    close $out
}
