# Timing summary by corner

# Print the worst and total negative slack of setup and hold at each corner, one line each
proc report_corners {stage} {
    foreach corner {ss ff} {
        set line "$stage: $corner"
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set worst inf
            foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            append line [format ", %s worst %.1f ps, TNS %.1f ps (%d ends)" $check $worst $total [llength $paths]]
        }
        puts $line
    }
}

# Print the count and area of the cells, leaving out macros, taps and fillers
proc report_cells {stage} {
    global filler_masters tap_master
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $filler_masters || [$master getName] eq $tap_master} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "%s: %d cells, %.1f um2 without macros, taps and fillers" $stage $cells $area]
}
