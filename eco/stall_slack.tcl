# Worst slack of STALLED's paths, one corner at a time

source flow/settings.tcl

# Read the design at one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
if {$corner ni {ss ff}} {
    puts "stall_slack: FAIL, CORNER is $corner, not ss or ff"
    exit 1
}
foreach lib [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}] {
    read_liberty $lib
}
foreach name {DESIGN_FILE SPEF_FILE USED_SPARES} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "stall_slack: FAIL, set $name to an existing file"
        exit 1
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DESIGN_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "stall_slack: $::env(DESIGN_FILE) at $corner with $::env(SDC_FILE) and $::env(SPEF_FILE)"

# Take the used spares' roles from the change's table
set roles {}
set table [open $::env(USED_SPARES)]
foreach line [split [read $table] "\n"] {
    if {![string match "#*" $line] && [llength $line] >= 5} {
        dict set roles [lindex $line 4] [lindex $line 0]
    }
}
close $table
proc role_pin {role pin} {
    if {![dict exists $::roles $role]} {
        puts "stall_slack: FAIL, no spare has the role $role"
        exit 1
    }
    return [get_pins [dict get $::roles $role]/$pin]
}

set core_d [role_pin core_register D]
set core_q [role_pin core_register QN]
set first_d [role_pin first_stage D]
set second_d [role_pin second_stage D]
set second_q [role_pin second_stage QN]
set rdata_d [get_pins -of_objects [get_cells {u_apb.apb_rdata\[2\]*}] -filter "direction == input && name == D"]
set reset_flops [get_cells {u_reset_sync.second_stage*}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*]}]

# Each class: a name, then the options of find_timing_paths that select it
set classes [list \
    "res_ready to the core register" [list -from [get_ports res_ready] -to $core_d] \
    "res_valid to the core register" [list -through [role_pin core_nand2 A] -to $core_d] \
    "core reset to the core register" [list -through [role_pin core_nor2 A] -to $core_d] \
    "crossing to the first stage" [list -from $core_q -to $first_d] \
    "first to second stage" [list -to $second_d] \
    "read term, level to apb_rdata\[2\]" [list -from $second_q -to $rdata_d] \
    "APB inputs to apb_rdata\[2\]" [list -from $apb_inputs -to $rdata_d] \
    "all core clock ends" [list -to [get_clocks clk]] \
    "all pclk ends" [list -to [get_clocks pclk]] \
]

# Report the worst path of each class
set check [expr {$corner eq "ss" ? "max" : "min"}]
set lines [list [format "%-36s %10s %10s  %s" class "slack ps" "arrival ps" "worst path"]]
foreach {name options} $classes {
    set paths [find_timing_paths {*}$options -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        lappend lines [format "%-36s %10s %10s  %s" $name "-" "-" "no timed path"]
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    lappend lines [format "%-36s %10.1f %10.1f  %s -> %s" $name [get_property $worst slack] [get_property $worst arrival] $start $end]
}
foreach line $lines {
    puts "stall_slack: $line"
}
if {[info exists ::env(CLASS_TABLE)]} {
    set out [open $::env(CLASS_TABLE) w]
    puts $out "# [expr {$check eq "max" ? "Setup" : "Hold"}] slack of STALLED's paths at $corner, $::env(SDC_FILE), $::env(SPEF_FILE)"
    puts $out [join $lines "\n"]
    close $out
}
