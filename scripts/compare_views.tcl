# Boundary timing of the hand-off netlist

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set table_file $::env(COMPARE_TABLE)
set model_sdc $::env(MODEL_SDC)

# Read the netlist and parasitics of the views with this corner's libraries and the mode's model constraints
foreach file [list $top.v ${top}_$corner.spef $model_sdc] {
    if {![file exists [file join $views_dir $file]]} {
        puts "compare_views: FAIL, no $file in $views_dir"
        exit 1
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [dict get [dict create ss $liberty_files ff $fast_liberty_files] $corner] {
    read_liberty $lib
}
read_verilog [file join $views_dir $top.v]
link_design $top
set ::clock_tree_built 1
read_sdc [file join $views_dir $model_sdc]
set_propagated_clock [all_clocks]
read_spef [file join $views_dir ${top}_$corner.spef]
puts "compare_views: $corner, [file join $views_dir $top.v] with $model_sdc and ${top}_$corner.spef"

# Leave the uncertainty to the top, as the models do
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Launch every input that has no clock on each clock, so that all its paths are timed
# The models give each input a check against every clock that it reaches, whatever its input delay. The
# ports are gathered before any delay is set, since each new delay makes the next query time the block again.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set data_inputs {}
set unclocked {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    lappend data_inputs $port
    if {![llength [get_property $port clock_domains]]} {
        lappend unclocked $port
    }
}
if {[llength $unclocked]} {
    set add {}
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock {*}$add $unclocked
        set add -add_delay
    }
}
puts "compare_views: [llength $data_inputs] data inputs, [llength $unclocked] of them launched on every clock"

# List the clocks with their slews at the ports
set lines {}
foreach clock [all_clocks] {
    lappend lines [format "clock %s period %.3f slew %.3f %.3f" [get_name $clock] [get_property $clock period] \
        [get_property [lindex [get_property $clock sources] 0] slew_max_rise] \
        [get_property [lindex [get_property $clock sources] 0] slew_max_fall]]
}

# Measure each input's setup and hold against the clock edge at the clock port
# The latest arrival that meets setup is the port's arrival plus its slack, and the earliest that meets
# hold is its arrival less its slack. Paths into another clock's registers are crossings, and paths to
# ports are measured from the outputs.
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set found {}
        foreach {side check} {max setup min hold} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
                set start_clock [get_property $end startpoint_clock]
                set end_clock [get_property $end endpoint_clock]
                if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne [get_name $end_clock]} {
                    continue
                }
                if {[get_property [get_property $end endpoint] is_port]} {
                    continue
                }
                set first [lindex [get_property $end points] 0]
                if {[get_full_name [get_property $first pin]] ne $name} {
                    puts "compare_views: FAIL, a path from $name starts at [get_full_name [get_property $first pin]]"
                    exit 1
                }
                set value [expr {[get_property $first arrival] - [get_property $end slack]}]
                if {$check eq "setup"} {
                    set value [expr {[get_property $end_clock period] - [get_property $first arrival] - [get_property $end slack]}]
                }
                set key [list [get_name $end_clock] $check]
                if {![dict exists $found $key] || $value > [dict get $found $key]} {
                    dict set found $key $value
                }
            }
        }
        foreach clock [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]] {
            set line [format "input %s %s %s slew %.3f" $name $clock $edge [get_property $port slew_max_$edge]]
            foreach check {setup hold} {
                if {[dict exists $found [list $clock $check]]} {
                    append line [format " %s %.3f" $check [dict get $found [list $clock $check]]]
                } else {
                    append line " $check none"
                }
            }
            lappend lines $line
        }
    }
}

# Measure each output's clock-to-output, late and early, and the delays from inputs straight to it
foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable report {report_net -digits 4 [get_nets -of_objects $port]}
    if {![regexp {output port pin\s+([0-9.]+)} $report -> load]} {
        puts "compare_views: FAIL, no load found on $name"
        exit 1
    }
    foreach edge {rise fall} {
        set found {}
        foreach {side check} {max late min early} {
            foreach end [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained -group_path_count 100 -endpoint_path_count 100] {
                set start_clock [get_property $end startpoint_clock]
                if {$start_clock eq ""} {
                    continue
                }
                set arrival [get_property $end arrival]
                set start [get_property $end startpoint]
                if {[get_property $start is_port]} {
                    set key [list through [get_full_name $start] $check]
                    set arrival [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
                } else {
                    set key [list output [get_name $start_clock] $check]
                }
                if {![dict exists $found $key] || ($side eq "max" ? $arrival > [dict get $found $key] : $arrival < [dict get $found $key])} {
                    dict set found $key $arrival
                }
            }
        }
        foreach pair [lsort -unique [lmap key [dict keys $found] {lrange $key 0 1}]] {
            lassign $pair kind from
            if {$kind eq "output"} {
                set slew [get_property [lindex [get_property [get_clocks $from] sources] 0] slew_max_rise]
                set line [format "output %s %s %s slew %.3f load %s" $name $from $edge $slew $load]
            } else {
                set input [get_ports $from]
                set slew [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
                set line [format "through %s %s %s slew %.3f load %s" $from $name $edge $slew $load]
            }
            foreach check {late early} {
                if {[dict exists $found [list $kind $from $check]]} {
                    append line [format " %s %.3f" $check [dict get $found [list $kind $from $check]]]
                } else {
                    append line " $check none"
                }
            }
            lappend lines $line
        }
    }
}

# Write the table
file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel "# Boundary timing of [file join $views_dir $top.v] with $model_sdc at $corner, in ps, without clock uncertainty"
puts $channel [join $lines "\n"]
close $channel
puts "compare_views: [llength $lines] lines in $table_file"
