# Hold cells by path group

source flow/settings.tcl
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    puts "hold_groups: no database, set DESIGN_FILE to an ODB after the clock tree"
    exit 1
}

# Read the design at both corners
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
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/umve_func.sdc"}]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)]} {
        puts "hold_groups: no SPEF file $::env(SPEF_FILE)"
        exit 1
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
    set parasitics "SPEF $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : [file tail [file dirname $::env(DESIGN_FILE)]]}]
puts "hold_groups: read $::env(DESIGN_FILE), parasitics from $parasitics"

# Find the cells that hold repair added or resized
# Repair names every cell it adds holdN, whether a delay cell or a buffer. The delay cells are barred
# from every other step, so a delay cell under another name is one that hold repair resized.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        if {![regexp {^(HB|BUF)} $master]} {
            puts "hold_groups: FAIL, $name is a $master, neither a delay cell nor a buffer"
            exit 1
        }
        dict set added $name $inst
    } elseif {[string match HB* $master]} {
        dict set resized $name $inst
    }
}
puts "hold_groups: [dict size $added] cells added by hold repair, [dict size $resized] other cells resized to delay cells"
if {![dict size $added]} {
    puts "hold_groups: FAIL, no hold cell found"
    exit 1
}

# Name the group of a path from its start and end
proc is_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
set chain_pattern {^u_datapath\.(u_accumulate\.s([0-9]|10)_|s[0-9]+_finish_)}
proc path_group {path} {
    global chain_pattern
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
        return crossing
    }
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    if {[llength [get_ports -quiet $end_name]]} {
        return port_output
    }
    set end_inst [get_full_name [get_cells -of_objects $end]]
    if {[is_macro $end_inst]} {
        return sram_input
    }
    if {[get_property $end lib_pin_name] eq "SI"} {
        return scan_hop
    }
    if {[regexp $chain_pattern $end_inst]} {
        return delay_chain
    }
    if {[llength [get_ports -quiet $start_name]]} {
        return port_input
    }
    if {[is_macro [get_full_name [get_cells -of_objects $start]]]} {
        return sram_output
    }
    return other
}

# Assign each hold cell to the worst early path through it, at either corner
# One search covers the worst path to each end. A cell that none of those paths passes is searched on
# its own, and a cell on no timed path at all stays untimed.
set outputs [lmap name [dict keys $added] {get_pins $name/Y}]
set group_of {}
set path_of {}
proc take_path {path} {
    global added group_of path_of
    set group ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $added $cell] || [dict exists $group_of $cell]} {
            continue
        }
        if {$group eq ""} {
            set group [path_group $path]
        }
        dict set group_of $cell $group
        dict set path_of $cell [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 -endpoint_path_count 1]
puts "hold_groups: [llength $paths] ends behind hold cells"
foreach path [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
    take_path $path
}
set searched 0
foreach name [dict keys $added] {
    if {[dict exists $group_of $name]} {
        continue
    }
    incr searched
    foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1] {
        take_path $path
    }
    if {![dict exists $group_of $name]} {
        dict set group_of $name untimed
        dict set path_of $name {{} {} {}}
    }
}
puts "hold_groups: $searched cells searched one by one"

# Sum count and area by group
set groups {sram_input scan_hop delay_chain port_input port_output sram_output crossing other untimed total}
foreach group $groups {
    set count($group) 0
    set area($group) 0.0
}
foreach {name inst} $added {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach group [list [dict get $group_of $name] total] {
        incr count($group)
        set area($group) [expr {$area($group) + $cell_area}]
    }
}
foreach group $groups {
    puts [format "hold_groups: %s %-12s %5d cells %7.1f um2" $stage $group $count($group) $area($group)]
}

# Write one line a cell, with its path, if asked
if {[info exists ::env(HOLD_TABLE)]} {
    set table [open $::env(HOLD_TABLE) w]
    puts $table "cell\tmaster\tgroup\tstart\tend\tslack"
    foreach {name inst} $added {
        puts $table [join [concat $name [[$inst getMaster] getName] [dict get $group_of $name] [dict get $path_of $name]] \t]
    }
    close $table
    puts "hold_groups: wrote $::env(HOLD_TABLE)"
}
