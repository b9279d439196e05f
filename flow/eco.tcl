# ECO of the routed umve

source flow/settings.tcl
source flow/report.tcl
set stage_dir [file join $flow_dir eco]
file mkdir $stage_dir
set_thread_count $threads

# Read the routed design with the slow and fast corners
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
read_db [file join $flow_dir route $top.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]

# Keep the cells that earlier stages placed on purpose
# The reset bypass, revision tie and spare cells and the port nets carry their mark from earlier stages.
# The clock gates and the SRAMs' clock buffers are marked here, or the repairs may size or remove them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_sram_* $name]} {
        $inst setDoNotTouch 1
    }
    incr kept [$inst isDoNotTouch]
}
puts "eco: $kept cells kept, the clock gates, SRAM clock buffers, reset bypass, revision ties and spare gates"

# Hold slews under the library's limit by the repair's slew margin
# The sign-off's extraction read the scan-enable tree's slews up to 3% above this stage's.
set_max_transition [expr {(1.0 - $slew_margin / 100.0) * $slew_limit}] [current_design]

# Extract the routed wires into both corners
set rules [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $rules
proc extract_routed {} {
    global rules stage_dir top slew_margin slew_limit
    set spef [file join $stage_dir $top.spef]
    extract_parasitics -ext_model_file $rules {*}$::extract_fault_options
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    file delete $spef

    # Read the constraints again, so that the port budgets count from the mean clock arrival on these wires
    # Read before extraction, the budgets took a reference register whose arrival sat off the mean once the
    # wires were extracted, and the flow read hold at the input ports up to 5.5 ps above the sign-off's.
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_max_transition [expr {(1.0 - $slew_margin / 100.0) * $slew_limit}] [current_design]
}

# Give the worst slack at one corner and the count of ends below the limit
proc slack_misses {corner side limit} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set ends 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        if {[get_property $path slack] < $limit} {
            incr ends
        }
    }
    return [list $worst $ends]
}

# Count the router's markers and name their nets, with those between pins and the die's notch, which no
# wire mends, apart
proc count_markers {report} {
    check_routing $report
    return [read_markers $report]
}

# Name the signal nets with two pins or more and no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Measure what is open: slack at both corners, limits, markers and unrouted nets
proc open_items {stage} {
    global eco_setup_limit eco_hold_limit stage_dir
    set items {}
    foreach {name corner side limit} [list ss_setup ss max $eco_setup_limit ff_setup ff max $eco_setup_limit \
                                           ss_hold ss min $eco_hold_limit ff_hold ff min $eco_hold_limit] {
        lassign [slack_misses $corner $side $limit] worst ends
        dict set items ${name}_worst $worst
        dict set items ${name}_ends $ends
    }
    dict set items slew [sta::max_slew_violation_count]
    dict set items cap [sta::max_capacitance_violation_count]
    lassign [count_markers [file join $stage_dir drc_[string map {" " _} $stage].rpt]] markers notch nets
    dict set items markers $markers
    dict set items notch $notch
    set unrouted [unrouted_nets]
    dict set items unrouted [llength $unrouted]
    dict set items wiring_nets [concat $nets $unrouted]
    puts [format "eco: %s, setup worst %.1f ps at ss and %.1f ps at ff, hold worst %.1f ps at ss and %.1f ps at ff" \
              $stage [dict get $items ss_setup_worst] [dict get $items ff_setup_worst] \
              [dict get $items ss_hold_worst] [dict get $items ff_hold_worst]]
    puts [format "eco: %s, %d setup and %d hold ends open, %d slew and %d capacitance violations, %d markers, %d nets unrouted" \
              $stage [expr {[dict get $items ss_setup_ends] + [dict get $items ff_setup_ends]}] \
              [expr {[dict get $items ss_hold_ends] + [dict get $items ff_hold_ends]}] \
              [dict get $items slew] [dict get $items cap] $markers [dict get $items unrouted]]
    return $items
}

# Add up the open items
proc open_count {items} {
    set count 0
    foreach name {ss_setup_ends ff_setup_ends ss_hold_ends ff_hold_ends slew cap markers unrouted} {
        incr count [dict get $items $name]
    }
    return $count
}

extract_routed
set before [open_items before]

# Pass the routed design through when nothing is open and no power is to be recovered
if {[open_count $before] == 0 && $eco_recover_power == 0} {
    puts "eco: nothing to do, the routed database goes through unchanged"
    # Date the copies now, since a copy keeps its source's date and make would take the step for stale
    foreach suffix {odb def} {
        set copy [file join $stage_dir $top.$suffix]
        file copy -force [file join $flow_dir route $top.$suffix] $copy
        file mtime $copy [clock seconds]
    }
    exit
}

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc snapshot {} {
    set block [ord::get_db_block]
    set masters {}
    set places {}
    set pins {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        dict set pins [$net getName] [net_pins $net]
    }
    return [list $masters $places $pins]
}

# Tell whether a master keeps the outline and pin shapes of another
proc footprint {master} {
    global footprints
    set name [$master getName]
    if {![info exists footprints($name)]} {
        set shape [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shape [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        set footprints($name) $shape
    }
    return $footprints($name)
}
proc same_footprint {old new} {
    set db [ord::get_db]
    expr {[footprint [$db findMaster $old]] eq [footprint [$db findMaster $new]]}
}

# Clear the wires of the nets on every cell within reach, in um, of the given cells
proc clear_around {names reach} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDefUnits])}]
    set areas {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set cleared {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    dict set cleared [$net getName] $net
                }
            }
            break
        }
    }
    return $cleared
}

# Undo the power recovery's resizes behind each setup end that it left under the margin
# The repair itself takes back every resize when a single end misses its margin, so it is given a lower
# one and the ends under the real margin get back the cells of their worst path first, then those of
# their whole fan-in cone if that is not enough.
proc end_slack {pin} {
    set slack inf
    foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
        set slack [get_property $path slack]
    }
    return $slack
}
proc undo_resizes {masters cells} {
    set undone 0
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $masters $name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        set old [dict get $masters $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $old && ![$inst isDoNotTouch]} {
            replace_cell $name $old
            incr undone
        }
    }
    return $undone
}
proc undo_recovery {masters margin} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
            incr resized
        }
    }
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set on_paths 0
    set in_cones 0
    set cone_ends 0
    set left {}
    foreach path $ends {
        set pin [get_property $path endpoint]
        if {[end_slack $pin] >= $margin} {
            continue
        }
        set cells {}
        foreach point [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] points] {
            lappend cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
        }
        incr on_paths [undo_resizes $masters $cells]
        if {[end_slack $pin] < $margin} {
            incr in_cones [undo_resizes $masters [get_fanin -to $pin -flat -only_cells]]
            incr cone_ends
        }
        if {[set slack [end_slack $pin]] < $margin} {
            lappend left [format "%s %.1f" [get_full_name $pin] $slack]
        }
    }
    puts "eco: power recovery resized $resized cells, and left [llength $ends] setup ends under its $margin ps margin"
    puts "eco: $on_paths resizes undone on those ends' worst paths, and $in_cones more in the fan-in cones of $cone_ends ends"
    puts "eco: [llength $left] ends still under the margin[expr {[llength $left] ? ": [join [lrange $left 0 9] {, }]" : ""}]"
    if {$resized == 0} {
        puts "eco: power recovery changed no cell"
    }
}

# Repair, place and route in rounds while anything is open
remove_filler_cells
lassign [snapshot] routed_masters
set items $before
set rerouted {}
for {set round 1} {$round <= $eco_rounds && ([open_count $items] || ($round == 1 && $eco_recover_power))} {incr round} {
    if {$round > 1} {
        remove_filler_cells
    }
    lassign [snapshot] masters places pins

    # Give the setup slack beyond eco_recover_margin back as smaller cells, outside the lane stages' cones
    # The lane stages are repaired to stand near the lighter stages, and sized down they would stretch the
    # stage spread again, so every cell in their fan-in is kept as it is.
    if {$round == 1 && $eco_recover_power} {
        set lane_inputs {}
        foreach register [all_registers -cells] {
            if {[regexp $recover_keep_pattern [get_full_name $register]]} {
                lappend lane_inputs [get_pins [get_full_name $register]/D]
            }
        }
        set lane_cone {}
        foreach cell [get_fanin -to $lane_inputs -flat -only_cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
                lappend lane_cone $inst
                $inst setDoNotTouch 1
            }
        }
        puts "eco: [llength $lane_cone] cells in the lane stages' cones kept from power recovery"
        set port_nets [get_nets -of_objects [get_ports *]]
        set_dont_touch $port_nets
        repair_timing -recover_power $eco_recover_power -setup_margin [expr {$eco_recover_margin - $eco_recover_guard}]
        undo_recovery $masters $eco_recover_margin
        unset_dont_touch $port_nets
        foreach inst $lane_cone {
            $inst setDoNotTouch 0
        }
    }

    # Repair limits and setup on the extracted wires
    global_route -start_incremental
    if {[dict get $items slew] + [dict get $items cap]} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {[dict get $items ss_setup_ends] + [dict get $items ff_setup_ends]} {
        repair_timing -setup -setup_margin [expr {$eco_setup_limit + $eco_setup_margin}] -sequence $eco_setup_moves
    }

    # Repair hold where it misses, also after setup repair
    # Only the ends that miss are padded, since padding every narrow end as well took 1,128 delay cells
    # for three ends that missed. The repair keeps setup at the setup repair's aim, since with no setup
    # margin it sized an input's shared buffer into a delay cell and left an end at 6.4 ps.
    lassign [slack_misses ss min $eco_hold_limit] worst ss_hold
    lassign [slack_misses ff min $eco_hold_limit] worst ff_hold
    if {$ss_hold + $ff_hold} {
        unset_dont_use [get_lib_cells $hold_delay_cells]
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin [expr {$eco_setup_limit + $eco_setup_margin}] \
            {*}$::hold_repair_options
        set_dont_use [get_lib_cells $hold_delay_cells]
    }

    # Legalize the new cells and those resized to another footprint while every other cell is locked
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]
            || ([dict get $masters $name] ne $master && ![same_footprint [dict get $masters $name] $master])} {
            dict set free $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $eco_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Clear the wires of the nets whose pins changed or moved, that carry markers or that have none
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $free $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
            && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
            dict set touched $name $net
        }
    }
    foreach name [dict get $items wiring_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # Route in detail
    # A placed cell can block the way into an untouched neighbour's pin, and the router then stops with
    # DRT-1231. The wires of every net on the cells around the placed ones are cleared too, each attempt
    # reaching further, and the route is run again.
    set route_report [file join $stage_dir drc_route_$round.rpt]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $route_report -verbose 1 -droute_end_iter $detail_route_iterations} message]} {
            break
        }
        if {$attempt >= $eco_route_attempts || ![string match *DRT-1231* $message]} {
            error $message
        }
        set cleared [clear_around [dict keys $free] [expr {$attempt * $eco_access_reach}]]
        puts "eco: round $round, DRT-1231 on attempt $attempt, [dict size $cleared] more nets cleared"
        set touched [dict merge $touched $cleared]
    }
    set rerouted [dict merge $rerouted $touched]

    # Fill every row and save before extraction, which drops the router's patches
    filler_placement $filler_masters
    global_connect
    check_placement
    write_db [file join $stage_dir $top.odb]
    write_def [file join $stage_dir $top.def]
    puts "eco: round $round, [dict size $free] cells placed, [dict size $touched] nets rerouted"

    extract_routed
    set items [open_items "round $round"]
}

# Check the antennas of the new wires
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "eco: $antenna_count antenna violations"

# List the changes against the routed design
set added {}
set swapped 0
set resized 0
set changes [open [file join $stage_dir changes.txt] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    if {![dict exists $routed_masters $name]} {
        dict incr added $master
        puts $changes "added $name $master"
    } elseif {[dict get $routed_masters $name] ne $master} {
        set old [dict get $routed_masters $name]
        if {[same_footprint $old $master]} {
            incr swapped
            puts $changes "swapped $name $old $master"
        } else {
            incr resized
            puts $changes "resized $name $old $master"
        }
    }
}
set removed 0
dict for {name master} $routed_masters {
    if {[$block findInst $name] eq "NULL"} {
        puts $changes "removed $name $master"
        incr removed
    }
}
foreach name [lsort [dict keys $rerouted]] {
    puts $changes "rerouted $name"
}
close $changes

# Report what changed and the figures before and after
set added_count 0
set masters_added {}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
    incr added_count $count
    lappend masters_added "$count $master"
}
puts "eco: $added_count cells added[expr {$added_count ? " ([join $masters_added {, }])" : ""}]"
puts "eco: $swapped cells swapped to another flavor or size in place, $resized resized to another footprint, $removed removed"
puts "eco: [dict size $rerouted] nets rerouted over [expr {$round - 1}] rounds, see [file join $stage_dir changes.txt]"
puts [format "eco: %-28s %10s %10s" figure before after]
foreach {name label} {ss_setup_worst "ss setup worst (ps)" ss_setup_ends "ss setup ends open" ff_setup_worst "ff setup worst (ps)"
                      ff_setup_ends "ff setup ends open" ss_hold_worst "ss hold worst (ps)" ss_hold_ends "ss hold ends open" ff_hold_worst "ff hold worst (ps)"
                      ff_hold_ends "ff hold ends open" slew "slew violations" cap "capacitance violations"
                      markers "router markers" notch "markers at the notch" unrouted "nets unrouted"} {
    set digits [expr {[string match *worst $name] ? "%10.1f" : "%10d"}]
    puts [format "eco: %-28s $digits $digits" $label [dict get $before $name] [dict get $items $name]]
}
report_cells eco
if {[open_count $items]} {
    puts "eco: [open_count $items] items are still open after $eco_rounds rounds"
}
