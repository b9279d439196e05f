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
tighten_lane_stages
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

# Measure each tile's power per um2 of row
# The cells' power at the default activity, with the clock tree's own, stands for their switching current.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set power_file [file join $stage_dir power_by_cell.json]
report_power -corner ss -instances [get_cells *] -format json > $power_file
set channel [open $power_file]
set power_text [read $channel]
close $channel
set tile [expr {int($decap_tile * $dbu)}]
array set tile_power {}
array set tile_row_area {}
foreach {- name value} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"total": ([-0-9.e+]+)} $power_text] {
    set inst [$block findInst [string map [list "\\\\" "\\"] $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [expr {$x / $tile}],[expr {$y / $tile}]
    set tile_power($key) [expr {[info exists tile_power($key)] ? $tile_power($key) + $value : $value}]
}
set row_height_dbu [expr {int($row_height * $dbu)}]
set site_dbu [expr {int($site_width * $dbu)}]
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set x1 [expr {$x0 + [$row getSiteCount] * $site_dbu}]
    for {set x [expr {$x0 / $tile * $tile}]} {$x < $x1} {incr x $tile} {
        set key [expr {$x / $tile}],[expr {$y / $tile}]
        set width [expr {min($x1, $x + $tile) - max($x0, $x)}]
        set area [expr {double($width) * $row_height_dbu / $dbu / $dbu}]
        set tile_row_area($key) [expr {[info exists tile_row_area($key)] ? $tile_row_area($key) + $area : $area}]
    }
}
set total_power 0.0
set total_area 0.0
foreach key [array names tile_row_area] {
    set total_area [expr {$total_area + $tile_row_area($key)}]
    if {[info exists tile_power($key)]} {
        set total_power [expr {$total_power + $tile_power($key)}]
    }
}
set hot_density [expr {$decap_density_share * $total_power / $total_area}]
set hot {}
foreach key [array names tile_row_area] {
    if {[info exists tile_power($key)] && $tile_power($key) / $tile_row_area($key) >= $hot_density} {
        dict set hot $key 1
    }
}
puts [format "decap: %d of %d tiles at %.1f uW/um2 or more, the block's mean being %.1f" [dict size $hot] \
    [array size tile_row_area] [expr {1e6 * $hot_density}] [expr {1e6 * $total_power / $total_area}]]

# Add the tiles of the clock tree's upper levels
# The buffers of the first levels from each clock port drive the largest loads of the tree every cycle.
set clock_tiles 0
set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
for {set level 0} {$level < $decap_clock_levels} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || !([string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]])} {
                continue
            }
            lassign [$inst getLocation] x y
            set key [expr {$x / $tile}],[expr {$y / $tile}]
            if {![dict exists $hot $key]} {
                dict set hot $key 1
                incr clock_tiles
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
puts "decap: $clock_tiles more tiles for the clock tree's upper levels"

# Add the tiles where one group of units holds most cells
array set tile_cells {}
array set tile_group_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [expr {$x / $tile}],[expr {$y / $tile}]
    incr tile_cells($key)
    set name [string map [list "\\" ""] [$inst getName]]
    foreach {group pattern} $decap_unit_groups {
        if {[regexp $pattern $name]} {
            incr tile_group_cells($group,$key)
            break
        }
    }
}
foreach {group pattern} $decap_unit_groups {
    set unit_tiles 0
    foreach key [array names tile_cells] {
        if {![dict exists $hot $key] && [info exists tile_group_cells($group,$key)]
            && $tile_group_cells($group,$key) >= $decap_unit_share * $tile_cells($key)} {
            dict set hot $key 1
            incr unit_tiles
        }
    }
    puts "decap: $unit_tiles more tiles where the $group units hold most cells"
}

# Find the free sites of each row
array set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
        lappend row_cells($y) [list [$box xMin] [$box xMax] [regsub {^.*_ASAP7_75t_} [$master getName] {}]]
    }
}

# Fill the free sites of the hot tiles with decap, the widest cell first
# A decap cell takes the flavor of the cell on its left, so that the implant does not change inside a gap.
set decap_count 0
set decap_area 0.0
array set decap_kind {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set x1 [expr {$x0 + [$row getSiteCount] * $site_dbu}]
    set cells [list [list $x1 $x1 R]]
    if {[info exists row_cells($y)]} {
        foreach cell $row_cells($y) {
            if {[lindex $cell 1] > $x0 && [lindex $cell 0] < $x1} {
                lappend cells $cell
            }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set start $x0
    set flavor R
    foreach cell $cells {
        lassign $cell left right next_flavor
        set end [expr {$left - $decap_reserve * $site_dbu}]
        set x $start
        foreach {size width} $decap_sizes {
            set span [expr {$width * $site_dbu}]
            while {$x + $span <= $end} {
                set key [expr {$x / $tile}],[expr {$y / $tile}]
                set far_key [expr {($x + $span - 1) / $tile}],[expr {$y / $tile}]
                if {![dict exists $hot $key] || ![dict exists $hot $far_key]} {
                    break
                }
                set master ${size}_ASAP7_75t_$flavor
                set inst [odb::dbInst_create $block [$db findMaster $master] decap_$decap_count]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr decap_count
                incr decap_kind($size)
                set decap_area [expr {$decap_area + double($span) * $row_height_dbu / $dbu / $dbu}]
                incr x $span
            }
        }
        set start [expr {max($start, $right)}]
        set flavor $next_flavor
    }
}
global_connect
check_placement
puts [format "decap: %d cells, %.1f um2 (%s)" $decap_count $decap_area \
    [join [lmap size [lsort [array names decap_kind]] {format "%s %d" $size $decap_kind($size)}] ", "]]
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
