# Clock tree of umve

source flow/settings.tcl
source flow/report.tcl
set stage_dir [file join $flow_dir cts]
file mkdir $stage_dir
set_thread_count $threads

# Read the placement with the slow and fast corners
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
read_db [file join $flow_dir place $top.odb]
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAMs and their clock gates off the clock
# The tree builder would put them on a macro tree of their own, clocked well before the registers, which
# costs hold buffers at every SRAM input. Each SRAM's wrapper gates its clock, so the gate's clock input
# is taken off, and gate and SRAM are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gated [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "cts: [$inst getName] is not clocked through a clock gate"
    }
    set input [$gate findITerm CLK]
    lappend srams [list $inst $gate [$input getNet]]
    $gate setDoNotTouch 0
    $input disconnect
    $gate setDoNotTouch 1
}
puts "cts: [llength $srams] SRAM clock gates taken off the tree"

# Build the trees
set tree_options {}
if {[llength $clock_buffers]} {
    lappend tree_options -buf_list $clock_buffers
}
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_slew {*}$tree_options

# Order each scan chain along the clock tree
# A scan hop between two leaves loses the derates of both branches below their common buffer. Stitched by
# location alone, 6,244 hops joined two leaves, and every scan hop that needed a hold cell was one of them.
# Each chain keeps its flops and its last flop, and takes the branches of the tree one at a time, at every
# level, in the order that placement met them.

# List the clock nets from the port down to a net
proc clock_path {net} {
    global clock_paths
    set name [$net getName]
    if {![dict exists $clock_paths $name]} {
        set path {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
                error "cts: the clock net $name is driven by [$driver getName]"
            }
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            set path [clock_path [$input getNet]]
        }
        dict set clock_paths $name [concat $path [list $name]]
    }
    dict get $clock_paths $name
}

# Give the flop that drives a net, through buffers and inverters
proc scan_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return $driver
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            return [scan_source [[$driver findITerm A] getNet]]
        }
        error "cts: [$net getName] reaches a scan input from [$driver getName], a $master"
    }
    return ""
}

# Remove the buffers and inverters that drove a net which nothing reads any more, back through their inputs
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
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

# Count the hops between two leaves
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Find the chains from the scan inputs
set heads {}
set next_flop {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
        lappend heads $inst
    } else {
        dict set next_flop [$source getName] $inst
    }
}
if {[llength $heads] != $chains_core + 1} {
    error "cts: [llength $heads] scan chains found, against [expr {$chains_core + 1}]"
}

# Sort each chain by where placement first met each clock net on the way from the port, the last
# flop's nets last
set clock_paths {}
set changes_before 0
set changes_after 0
set ordered_flops 0
set unread {}
foreach head $heads {
    set members [list $head]
    while {[dict exists $next_flop [[lindex $members end] getName]]} {
        lappend members [dict get $next_flop [[lindex $members end] getName]]
    }
    incr ordered_flops [llength $members]
    incr changes_before [leaf_changes $members]
    set last [lindex $members end]
    set place {}
    foreach net [clock_path [[$last findITerm CLK] getNet]] {
        dict set place $net [llength $members]
    }
    set keys {}
    set index 0
    foreach flop [lrange $members 0 end-1] {
        set key {}
        foreach net [clock_path [[$flop findITerm CLK] getNet]] {
            if {![dict exists $place $net]} {
                dict set place $net $index
            }
            append key [format %06d. [dict get $place $net]]
        }
        lappend keys [list $flop [format %s%06d $key $index]]
        incr index
    }
    set order [concat [lmap item [lsort -index 1 $keys] {lindex $item 0}] [list $last]]
    incr changes_after [leaf_changes $order]

    # Stitch the chain again in its new order
    set previous [[$head findITerm SI] getNet]
    foreach flop $order {
        set input [$flop findITerm SI]
        set old [$input getNet]
        if {$old ne $previous} {
            $input disconnect
            $input connect $previous
            lappend unread [$old getName]
        }
        set previous [[$flop findITerm QN] getNet]
    }
}
if {$ordered_flops != $scan_flops} {
    error "cts: the scan chains hold $ordered_flops of the $scan_flops scan flops"
}
foreach name [lsort -unique $unread] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unread $net
    }
}
puts "cts: scan chains change clock leaf $changes_after times, against $changes_before in placement order"

# Hang each SRAM on the register tree
# Each SRAM's gate and a buffer after it are placed at its clock pin, and the gate is fed from the nearest
# leaf or from as far up the tree as gives the SRAM's inputs sram_hold_slack of hold at the fast corner,
# because they ask 50 ps of hold and have setup slack to spare. Tied straight to a leaf, an SRAM's 25 fF
# pin slowed that leaf's registers by 30 ps. The feed climbs no higher than it must, since its wire loads
# a trunk of the tree: fed from the trunks, the banks made the registers 41 ps later on average at the
# fast corner.

# Tell whether a net is reached from the port through buffers alone, with no clock gate or inverter
proc from_port {net port} {
    foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq $port}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                return 0
            }
            return [from_port [[$driver findITerm A] getNet] $port]
        }
    }
    return 0
}

# List the drivers of the leaf nets that the port reaches, with their places
proc leaf_drivers {port} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [from_port $net $port]} {
            lassign [$driver getAvgXY] found x y
            lappend leaves [list [$driver getInst] $x $y]
        }
    }
    return $leaves
}

# Give the worst hold slack at an SRAM's inputs, at the fast corner
proc input_hold {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend inputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    set worst inf
    foreach path [find_timing_paths -path_delay min -corner ff -to [get_pins $inputs] -group_path_count 1] {
        set worst [get_property $path slack]
    }
    return $worst
}

# Move a dont-touch cell's pin to another net
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Find the leaf nearest each SRAM's clock pin
estimate_parasitics -placement
set leaves_of {}
foreach sram $srams {
    lassign $sram inst gate net
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "cts: the clock of [$gate getName] came from no port"
    }
    set port [[lindex $bterms 0] getName]
    if {![dict exists $leaves_of $port]} {
        dict set leaves_of $port [leaf_drivers $port]
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found px py
    set leaf ""
    set best_distance 0
    foreach candidate [dict get $leaves_of $port] {
        lassign $candidate driver x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$leaf eq "" || $distance < $best_distance} {
            set leaf $driver
            set best_distance $distance
        }
    }

    # Place the gate and the SRAM's own buffer after it at its clock pin, fed from the leaf
    set name "sram_[string map {. _} [$inst getName]]"
    $gate setLocation [expr {int($px)}] [expr {int($py)}]
    $gate setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_$name]
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    set gated [$pin getNet]
    set sram_net [odb::dbNet_create $block clknet_$name]
    $sram_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set feed [[$leaf findITerm Y] getNet]
    reconnect [$gate findITerm CLK] $feed
    estimate_parasitics -placement

    # Climb the tree until the SRAM's inputs meet hold by sram_hold_slack, measured through the gate
    while {[input_hold $inst] < $sram_hold_slack && [llength [$feed getBTerms]] == 0} {
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
        reconnect [$gate findITerm CLK] $feed
        estimate_parasitics -placement
    }
    puts [format "cts: %s clocked through %s from %s, near %s, with %.1f ps of hold at its inputs" [$inst getName] \
        [$gate getName] [$feed getName] [$leaf getName] [input_hold $inst]]
}
# Hang each clock gate's test enable on the nearest first-level buffer of the scan_en tree
# The tree builder moves clock gates to their registers, far from where placement had them when the
# scan_en tree was built: a gather row gate's SE net spanned 150 um, and the sign-off read 342 ps of slew there.
set enable_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_en_tree_0_\d+$} [$inst getName]]} {
        lappend enable_buffers [list $inst {*}[$inst getLocation]]
    }
}
set moved_enables 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach entry $enable_buffers {
        lassign $entry buffer buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    set net [[$nearest findITerm Y] getNet]
    if {$net ne [$enable getNet] && [llength [[$enable getNet] getITerms]] > 2} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $enable disconnect
        $enable connect $net
        $inst setDoNotTouch $kept
        incr moved_enables
    }
}
puts "cts: [llength $enable_buffers] scan_en buffers, $moved_enables clock gates' test enables hung on a nearer one"

global_connect
detailed_placement

# Time the tree with port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
tighten_lane_stages
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners cts

# Repair setup, then hold at both corners, keeping the port nets as they are
# Setup repair removed the buffer of src_last and joined the port straight to logic, which the sign-off's
# electrical check fails, so the nets at the ports are held through the repair.
set port_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $port_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
unset_dont_touch $port_nets

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect

# Report timing after the tree at both corners
estimate_parasitics -placement
set report [file join $stage_dir timing.txt]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -digits 1
report_corners cts
report_cells cts
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Rename every net that shares its name with an instance
# Repair can hand a net its driver's name, and a netlist reader refuses a wire and a cell of one name.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "cts: $renamed nets renamed apart from their drivers"

# Save
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
