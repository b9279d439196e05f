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

# Print the count and area of the cells, leaving out macros, taps, decap and fillers
proc report_cells {stage} {
    global filler_masters decap_masters tap_master
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in [concat $filler_masters $decap_masters] || [$master getName] eq $tap_master} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "%s: %d cells, %.1f um2 without macros, taps, decap and fillers" $stage $cells $area]
}

# Tell whether a router marker lies between a pin and the die's notch
# Such a marker names a net and the notch's obstruction, and its box touches one of the two notch edges.
# The router marks both ends of every notch pin so, and no wire can mend them.
proc is_notch_marker {sources box} {
    if {![string match *obstruction:* $sources] || ![string match *net:* $sources]} {
        return 0
    }
    lassign $box x1 y1 x2 y2
    set edge [expr {$::frozen_side / 2.0}]
    set slack 0.002
    set on_floor [expr {$y1 <= $edge + $slack && $y2 >= $edge - $slack && $x1 >= $edge - $slack}]
    set on_wall [expr {$x1 <= $edge + $slack && $x2 >= $edge - $slack && $y1 >= $edge - $slack}]
    return [expr {$on_floor || $on_wall}]
}

# Count a marker report's markers, those at the notch apart, and name the nets of the others
proc read_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set all 0
    set notch 0
    set nets {}
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        incr all
        if {[is_notch_marker $sources [list $x1 $y1 $x2 $y2]]} {
            incr notch
        } else {
            foreach {net_match net} [regexp -all -inline {net:(\S+)} $sources] {
                dict set nets $net 1
            }
        }
    }
    if {$all != [regexp -all {violation type:} $text]} {
        error "read_markers: $all of [regexp -all {violation type:} $text] markers in $report have sources and a box"
    }
    return [list [expr {$all - $notch}] $notch [dict keys $nets]]
}
