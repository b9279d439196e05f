# Placement of umve

source flow/settings.tcl
set stage_dir [file join $flow_dir place]
file mkdir $stage_dir
set_thread_count $threads

# Read the scan netlist in its floorplan
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_db [file join $flow_dir floorplan ${top}_scan.odb]
read_sdc $::env(SDC_FILE)
tighten_lane_stages
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place globally
# The test controls keep their loads through placement, so that their own trees are built afterwards.
set test_nets [list [[$block findBTerm scan_en] getNet] [[$block findBTerm scan_mode] getNet]]
set_dont_touch [get_nets [lmap net $test_nets {$net getName}]]
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets [lmap net $test_nets {$net getName}]]

# Add the spare cells in clusters
# Each group's clusters sit at the centres of its cells, split in halves across their longer side as
# many times as the group has clusters. Gates and ties are kept, with inputs tied low and outputs open.
# The flops stay free for the clock tree builder; they take the shift enable here and join the chains.
proc spread {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {$count <= 1} {
        return [list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
    concat [spread [lrange $sorted 0 $cut-1] $first] [spread [lrange $sorted $cut end] [expr {$count - $first}]]
}

set spare_cluster 0
set spare_cells 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach {group pattern count clock flop_count} $spare_groups {
    set points {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    if {[llength $points] < $count} {
        error "spares: group $group has [llength $points] cells for $count clusters"
    }
    set clock_net [[$block findBTerm $clock] getNet]
    foreach centre [spread $points $count] {
        set prefix [format "spare_%02d" $spare_cluster]
        set gates [expr {$clock eq "pclk" ? $spare_pclk_gates : $spare_gates}]
        set masters [concat [list $spare_tie] [lmap gate $gates {format "%s_ASAP7_75t_R" $gate}] [lrepeat $flop_count $spare_flop]]
        if {[llength $masters] != 10} {
            error "spares: group $group has clusters of [llength $masters] cells"
        }
        set width 0
        foreach master $masters {
            incr width [[$db findMaster $master] getWidth]
        }
        set x [expr {int([lindex $centre 0] * $dbu) - $width / 2}]
        set y [expr {int([lindex $centre 1] * $dbu)}]
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        set index 0
        foreach master $masters {
            set cell [$db findMaster $master]
            set kind [string tolower [lindex [split $master x] 0]]
            set inst [odb::dbInst_create $block $cell ${prefix}_${index}_$kind]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$cell getWidth]
            if {$master eq $spare_tie} {
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
            } elseif {$master eq $spare_flop} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable_net
                [$inst findITerm CLK] connect $clock_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
            incr index
            incr spare_cells
        }
        $tie_net setDoNotTouch 1
        incr spare_cluster
    }
    puts "spares: $count clusters among the $group cells, [expr {$count * $flop_count}] flops on $clock"
}
puts "spares: $spare_cells cells in $spare_cluster clusters"

# Sort the scan flops by clock
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# A chain must not end on a register that takes data from the other clock, as a synchronizer's first stage
# does, nor on one loaded from a reset port through buffers and inverters alone. The data cone is searched
# back through a few levels of logic, up to registers, ports and macros.
proc reset_port_behind {net} {
    foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] in {rst_n preset_n}}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return [reset_port_behind [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return 0
}
proc crossing_behind {net clock depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[regexp {^SDF} [$master getName]]} {
            return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne $clock}]
        }
        if {[$master isBlock] || $depth == 0} {
            return 0
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [crossing_behind [$input getNet] $clock [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
proc first_stage {flop clock} {
    set net [[$flop findITerm D] getNet]
    expr {$net ne "NULL" && ([reset_port_behind $net] || [crossing_behind $net $clock 6])}
}

# A spare flop may become a synchronizer's first stage in a later change in metal, so none ends a chain
proc may_end_chain {flop clock} {
    expr {![string match spare_* [$flop getName]] && ![first_stage $flop $clock]}
}

set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "scan: [llength $flops(clk)] flops on clk, [llength $flops(pclk)] on pclk"

# Order each clock's flops along a serpentine of 5 um strips, then cut the walk into chains
proc serpentine {items} {
    set strips {}
    foreach item $items {
        dict lappend strips [expr {int([lindex $item 2] / 5.0)}] $item
    }
    set walk {}
    set forward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set row [lsort -real -index 1 [dict get $strips $strip]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend walk {*}$row
        set forward [expr {!$forward}]
    }
    return $walk
}
proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Remove the cells that drove a net which nothing reads any more, back through their inputs
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# Stitch a chain from scan_in through each flop's SI and QN to scan_out
# The RTL ties scan_out low. The port moves onto the chain, and the tie is removed.
proc stitch {chain members clock} {
    set count [llength $members]
    for {set last [expr {$count - 1}]} {$last > 0 && ![may_end_chain [lindex $members $last 0] $clock]} {incr last -1} {}
    if {$last != $count - 1} {
        puts "scan: chain $chain ends on [[lindex $members $last 0] getName], as the flops after it are first stages or spares"
        set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach member $members {
        set flop [lindex $member 0]
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL"} {
        remove_unread $tie_net
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
}

set walk [serpentine $flops(clk)]
set length [expr {int(ceil(double([llength $walk]) / $chains_core))}]
for {set chain 0} {$chain < $chains_core} {incr chain} {
    stitch $chain [lrange $walk [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] clk
}
stitch $chains_core [serpentine $flops(pclk)] pclk

# Build the buffer trees of scan_en and scan_mode
# Loads are split in halves across their longer side until a group fits one buffer, level by level, and a
# root buffer sits at the port. Case analysis holds both ports, so the resizer would leave these nets alone.
proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}
proc place_buffer {name x y master} {
    global db block dbu
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc build_tree {port limit} {
    global block dbu
    set port_net [port_net $port]
    set loads {}
    foreach iterm [$port_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set level 0
    while {1} {
        set groups [split_groups $loads $limit]
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            if {[llength $groups] == 1} {
                lassign [[[$block findBTerm $port] getBBox] ll] px py
                set x [expr {double($px) / $dbu}]
                set y [expr {double($py) / $dbu}]
            }
            set master [expr {$level >= 2 ? $::scan_trunk_buffer : $::scan_buffer}]
            set buffer [place_buffer "${port}_tree_${level}_$index" $x $y $master]
            set net [odb::dbNet_create $block "${port}_tree_${level}_$index"]
            [$buffer findITerm Y] connect $net
            # Move kept cells' pins too, and keep the cells
            foreach load $group {
                set iterm [lindex $load 0]
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $inst setDoNotTouch $kept
            }
            [$buffer findITerm A] connect $port_net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "scan: $port tree level $level, [llength $groups] buffers"
        if {[llength $groups] == 1} {
            break
        }
        set loads $next
        incr level
    }
}
build_tree scan_en $scan_tree_fanout
build_tree scan_mode $scan_tree_fanout
global_connect

# Buffer the ports and repair slew, capacitance and fanout
# The kept reset bypass cells are released while the ports get their buffers, since they sit on rst_n
# and preset_n, which would otherwise stay unbuffered.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
buffer_ports
foreach inst $kept {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect

# Set each revision bit's open tie beside the one that drives the bit
# Placement takes the unconnected ties anywhere, while a change in metal alone needs each pair close. The
# open tie is the one whose output has no net or no load. They move once the rest is legal, so that the
# other cells keep their places.
proc tie_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
    }
    return $loads
}
set tie_pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
    set low [$block findInst u_apb.u_revision.u_bit${bit}_low]
    set high [$block findInst u_apb.u_revision.u_bit${bit}_high]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "place: revision bit $bit lacks a tie cell"
    }
    set low_loads [tie_loads $low]
    set high_loads [tie_loads $high]
    if {([llength $low_loads] > 0) == ([llength $high_loads] > 0)} {
        error "place: revision bit $bit has [llength $low_loads] loads on its low tie and [llength $high_loads] on its high tie"
    }
    if {[llength $low_loads]} {
        lassign [list $low $high $low_loads] driver open loads
    } else {
        lassign [list $high $low $high_loads] driver open loads
    }
    lassign [$driver getLocation] x y
    $open setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    lappend tie_pairs $bit $driver $open $loads
}
detailed_placement
check_placement

# Report each pair's gap and the distance from its driving tie to its farthest load
foreach {bit driver open loads} $tie_pairs {
    lassign [$driver getLocation] driver_x driver_y
    lassign [$open getLocation] open_x open_y
    set reach 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu)}]
    }
    puts [format "place: revision bit %d driven by %s, open tie %.2f um away, load %.2f um away" $bit \
        [lindex [split [$driver getName] _] end] [expr {double(abs($open_x - $driver_x) + abs($open_y - $driver_y)) / $dbu}] $reach]
}

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file join $stage_dir timing.txt]
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> [file join $stage_dir timing.txt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# Count the placed cells by threshold voltage flavor, and the utilization over the L
array set flavor_count {R 0 L 0 SL 0}
set taps 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        incr flavor_count($flavor)
    }
}
set placed [expr {$flavor_count(R) + $flavor_count(L) + $flavor_count(SL)}]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
puts [format "place: %d cells and %d taps, RVT %d LVT %d SLVT %d (%.1f%%), %.1f%% of the L used" $placed $taps \
    $flavor_count(R) $flavor_count(L) $flavor_count(SL) [expr {100.0 * $flavor_count(SL) / $placed}] \
    [expr {100.0 * $used_area / (0.75 * $side * $side)}]]

# Route globally to judge congestion
global_route -verbose -allow_congestion -congestion_report_file [file join $stage_dir congestion.rpt]

# Save
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
