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

# Take the SRAMs off the clock
# The tree builder would put them on a macro tree of their own, clocked well before the registers, which
# costs hold buffers at every SRAM input. They are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Build the trees
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_slew

# Hang each SRAM on the register tree
# Each SRAM gets its own buffer at its clock pin, fed sram_clock_lead ahead of the nearest leaf, because
# its inputs ask 50 ps of hold and have setup slack to spare. Tied straight to a leaf, its 25 fF pin
# slowed that leaf's registers by 30 ps.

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

# Give the early arrival at a buffer's output, the fast corner's
proc early_arrival {inst} {
    get_property [get_pins [$inst getName]/Y] arrival_min_rise
}

# Find the leaf nearest each SRAM's clock pin
estimate_parasitics -placement
set leaves_of {}
foreach sram $srams {
    lassign $sram inst net
    set port [[lindex [$net getBTerms] 0] getName]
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

    # Climb from the leaf until the feed leads it by sram_clock_lead
    set target [expr {[early_arrival $leaf] - $sram_clock_lead}]
    set feed [[$leaf findITerm A] getNet]
    while {[llength [$feed getBTerms]] == 0} {
        set above ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set above [$iterm getInst]
            }
        }
        if {[early_arrival $above] <= $target} {
            break
        }
        set feed [[$above findITerm A] getNet]
    }

    # Place the SRAM's own buffer at its clock pin
    set name "sram_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_$name]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    puts [format "cts: %s clocked by %s from %s, near %s" [$inst getName] [[$leaf getMaster] getName] [$feed getName] [$leaf getName]]
}
global_connect
detailed_placement

# Time the tree with port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners cts

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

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
