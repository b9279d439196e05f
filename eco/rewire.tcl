# Metal change netlist edits

source flow/settings.tcl
set base_dir $::env(BASE_DIR)
set change_dir $::env(CHANGE_DIR)
file mkdir $change_dir
read_db [file join $base_dir $top.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc fail {message} {
    puts "rewire: FAIL, $message"
    exit 1
}

proc only_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        fail "[llength $found] instances match $pattern"
    }
    return [$::block findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$net getName] has no driving cell"
}

proc place_um {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance_um {a b} {
    lassign [place_um $a] ax ay
    lassign [place_um $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Spares, ties and their nets are don't-touch, which bars their pins: lift it for the move alone
proc move_pin {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        set old_held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

# Find the invalid-candidate event register and the gate that drives it
# The counter adds one for each cycle in which this register is set. Its D net is the issue stage's
# strobe of a candidate that was not costed, an AND of the candidate register's inverted costed flag
# and the load strobe.
set event [only_inst {u_counters.invalid_event*}]
set event_d [pin_net $event D]
set strobe [net_driver $event_d]
set strobe_gate [$strobe getInst]
puts "rewire: [$event getName] D is [$event_d getName], driven by [$strobe_gate getName] ([[$strobe_gate getMaster] getName])"
if {![string match AND2* [[$strobe_gate getMaster] getName]]} {
    fail "the event register's D is driven by [[$strobe_gate getMaster] getName], not an AND"
}
set costed_input ""
foreach iterm [$strobe_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [[net_driver [$iterm getNet]] getInst]
        puts "rewire:   [[$iterm getMTerm] getName] from [[$iterm getNet] getName] from [$source getName] ([[$source getMaster] getName])"
        if {[string match {u_cand_gen.cand_costed*} [$source getName]]} {
            set costed_input [$iterm getNet]
        }
    }
}
if {$costed_input eq ""} {
    fail "no input of [$strobe_gate getName] comes from the costed flag register"
}

# Find the CU's framing register and its inverted output
# The candidate generator takes the framing at the CU's start and holds it for all 65 candidates, so it
# belongs to the CU of the candidate being issued. The costed flag's cone reads the same inverted
# output, which confirms its polarity: a candidate is costed only where that output is low.
set framing [only_inst {u_cand_gen.framed_held*}]
set framing_inverted [pin_net $framing QN]
set costed_register [[net_driver $costed_input] getInst]
set cone [list [pin_net $costed_register D]]
set seen {}
set reads_framing 0
for {set depth 0} {$depth < 12 && [llength $cone] > 0} {incr depth} {
    set next {}
    foreach net $cone {
        if {$net eq $framing_inverted} {
            set reads_framing 1
        }
        set driver [net_driver $net]
        set gate [$driver getInst]
        if {[dict exists $seen [$gate getName]] || [[$gate getMaster] isSequential]} {
            continue
        }
        dict set seen [$gate getName] 1
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
    }
    set cone $next
}
if {!$reads_framing} {
    fail "[$framing getName] QN is not in the costed flag's cone"
}
puts "rewire: [$framing getName] QN is [$framing_inverted getName], read by the costed flag's cone"

# Choose the spare cluster nearest the strobe gate with a free inverter and AO22
# The inverter turns the framing back to true polarity, and the AO22, with its second pair left tied
# low, ANDs it with the old strobe.
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_7_ao22$} [$inst getName] -> cluster]} {
        continue
    }
    set inverter [$block findInst spare_${cluster}_1_inv]
    set tie_net [pin_net $inst A1]
    if {$inverter eq "NULL" || [pin_net $inverter A] ne $tie_net || [[$inst findITerm Y] getNet] ne "NULL"
        || [[$inverter findITerm Y] getNet] ne "NULL"} {
        continue
    }
    set distance [expr {[distance_um $inst $strobe_gate] + [distance_um $inverter $framing]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cluster $inst $inverter $tie_net]
    }
}
if {$best eq ""} {
    fail "no spare cluster has a free inverter and AO22"
}
lassign $best distance cluster and_gate inverter tie_net
puts [format "rewire: spare cluster %s, %s %.1f um from %s, %s %.1f um from %s" $cluster \
    [$and_gate getName] [distance_um $and_gate $strobe_gate] [$strobe_gate getName] \
    [$inverter getName] [distance_um $inverter $framing] [$framing getName]]

# Rewire the strobe through the spares
set framing_true [odb::dbNet_create $block eco_framed]
set qualified [odb::dbNet_create $block eco_invalid_event]
move_pin $inverter A $framing_inverted
move_pin $inverter Y $framing_true
move_pin $and_gate A1 $event_d
move_pin $and_gate A2 $framing_true
move_pin $and_gate Y $qualified
move_pin $event D $qualified

# Move metal revision bit 0 from its low tie to its high tie
set low_tie [only_inst {u_apb.u_revision.u_bit0_low}]
set high_tie [only_inst {u_apb.u_revision.u_bit0_high}]
set low_net [pin_net $low_tie L]
set high_net [pin_net $high_tie H]
set revision_loads {}
foreach iterm [$low_net getITerms] {
    if {[$iterm getInst] ne $low_tie} {
        lappend revision_loads $iterm
    }
}
if {[llength $revision_loads] == 0 || [llength [$high_net getITerms]] != 1} {
    fail "metal revision bit 0 is not on its low tie alone"
}
foreach iterm $revision_loads {
    puts "rewire: revision bit 0 load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$low_net getName] to [$high_net getName]"
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $high_net
}

# Plan the touched nets' wiring
# Wiring on M5 and above is kept where it still serves, so that those masks stay as they are. The strobe
# net's long climb to the event register now belongs to the event net, since the strobe stops at the
# spare AND; every other touched net keeps its own.
proc upper_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= 5} {
            return 1
        }
    }
    return 0
}

set touched [list $event_d $framing_inverted $tie_net $framing_true $qualified $low_net $high_net]
set plan {}
foreach net $touched {
    set source -
    if {$net eq $qualified} {
        set source [$event_d getName]
    } elseif {$net ne $event_d && [upper_layers $net]} {
        set source [$net getName]
    }
    lappend plan "[$net getName] $source"
}

# Take the wires off every touched net
set names {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
}
set out [open [file join $change_dir touched_nets.txt] w]
puts $out "# net, and the release 1.1 net whose wiring on M5 and above it keeps"
puts $out [join $plan "\n"]
close $out

# Record the spares used and their distance from the logic they join
set out [open [file join $change_dir used_spares.txt] w]
puts $out [format "# %-18s %-20s %8s %8s %-24s %s" instance cell "x um" "y um" joins "distance um"]
foreach {spare logic} [list $inverter $framing $and_gate $strobe_gate $and_gate $event] {
    lassign [place_um $spare] x y
    puts $out [format "%-20s %-20s %8.3f %8.3f %-24s %.1f" [$spare getName] [[$spare getMaster] getName] $x $y \
        [$logic getName] [distance_um $spare $logic]]
}
close $out

write_db [file join $change_dir rewired.odb]
write_def [file join $change_dir rewired.def]
puts "rewire: [llength $names] nets touched: [join $plan {, }]"
