# Metal change netlist edits

source flow/settings.tcl
set change_dir $::env(CHANGE_DIR)
file mkdir $change_dir
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(BASE_DEF)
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

proc port_um {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc span_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc distance_um {a b} {
    return [span_um [place_um $a] [place_um $b]]
}

proc master_kind {inst} {
    return [lindex [split [[$inst getMaster] getName] _] 0]
}

# Spares, ties and their nets are don't-touch, which bars their pins: lift it for the move alone
proc move_pin {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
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
    dict set ::touched [$net getName] $net
    if {$old_net ne "NULL"} {
        dict set ::touched [$old_net getName] $old_net
    }
}

# Trace a clock pin's net back through buffers and clock gates to its port
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach pin {CLK A} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

# Find the free spare cells
# A spare gate is free while every input is on its cluster's tie net and its output drives nothing, and
# a spare flop while its D is on the tie net. A cell that a change has used is never taken again.
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> cluster index kind]} {
        continue
    }
    if {$kind eq "tielo"} {
        dict set clusters $cluster tie [pin_net $inst L]
        continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        dict set clusters $cluster clock [clock_port [pin_net $inst CLK]]
    }
    set cells [expr {[dict exists $clusters $cluster cells] ? [dict get $clusters $cluster cells] : {}}]
    dict set clusters $cluster cells [lappend cells $inst]
}
set free {}
set used_before 0
dict for {cluster info} $clusters {
    if {![dict exists $info tie]} {
        fail "spare cluster $cluster has no tie cell"
    }
    set tie_net [dict get $info tie]
    foreach inst [dict get $info cells] {
        set is_free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[$iterm getNet] ne "NULL" && [master_kind $inst] ne "SDFHx1"} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {$other ne $iterm} {
                            set is_free 0
                        }
                    }
                }
            } elseif {$pin ni {CLK SE SI} && [$iterm getNet] ne $tie_net} {
                set is_free 0
            }
        }
        if {$is_free} {
            dict lappend free $cluster [list $inst [master_kind $inst]]
        } else {
            incr used_before
        }
    }
}
puts "rewire: [dict size $clusters] spare clusters, $used_before cells already used"

proc free_cells {cluster kind} {
    set found {}
    if {[dict exists $::free $cluster]} {
        foreach entry [dict get $::free $cluster] {
            if {[lindex $entry 1] eq $kind} {
                lappend found [lindex $entry 0]
            }
        }
    }
    return $found
}

proc cluster_clock {cluster} {
    return [expr {[dict exists $::clusters $cluster clock] ? [dict get $::clusters $cluster clock] : "-"}]
}

# Find the result port's nets as the core sees them
# The ports have their own buffers, whose nets stay as they are: res_valid is taken at its output
# buffer's input, and res_ready at its input buffer's output.
proc port_side_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [master_kind $inst]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            return [pin_net $inst Y]
        }
        return [pin_net $inst A]
    }
    return $net
}
set res_valid_net [port_side_net res_valid]
set res_ready_net [port_side_net res_ready]
puts "rewire: res_valid is [$res_valid_net getName] and res_ready [$res_ready_net getName] inside their port buffers"

# Find the core reset's nets
# The reset synchronizer's bypass drives rst_n, and rst is every net an odd number of inverters below
# it through the reset's buffer tree.
set bypass [only_inst {u_reset_sync.u_bypass}]
set reset_nets {}
set front [list [list [pin_net $bypass Y] 0]]
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        if {$inverted} {
            lappend reset_nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kind [master_kind $inst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $kind]} {
                continue
            }
            lappend next [list [pin_net $inst Y] [expr {$inverted ^ [string match INV* $kind]}]]
        }
    }
    set front $next
}
if {[llength $reset_nets] == 0} {
    fail "no net carries rst below [$bypass getName]"
}

# Choose the control cluster nearest the result pins
# Its flop becomes the core register, with a NOR2 of rst and res_ready and a NAND2 with res_valid in
# front, so that QN is the level: a result waits and the core is out of reset. res_ready reaches the
# NOR2 through the cluster's two inverters and its XOR2, whose other input stays tied low: the port's
# hold budget starts at the mean clock arrival with no delay, and the grade's register read 2.3 ps of
# hold at the fast corner without them and 4.2 ps in sign-off with the inverters alone, against 3.9.
set pins_place [list [expr {([lindex [port_um res_valid] 0] + [lindex [port_um res_ready] 0]) / 2}] \
    [expr {([lindex [port_um res_valid] 1] + [lindex [port_um res_ready] 1]) / 2}]]
set ranked {}
dict for {cluster entries} $free {
    set flops [free_cells $cluster SDFHx1]
    if {[cluster_clock $cluster] ne "clk" || [llength $flops] == 0 || [llength [free_cells $cluster NOR2x1]] == 0
        || [llength [free_cells $cluster NAND2x1]] == 0 || [llength [free_cells $cluster INVx2]] < 2
        || [llength [free_cells $cluster XOR2x1]] == 0} {
        continue
    }
    lappend ranked [list [span_um [place_um [lindex $flops 0]] $pins_place] $cluster]
}
if {[llength $ranked] == 0} {
    fail "no clk spare cluster has a free flop, NOR2, NAND2, XOR2 and two inverters"
}
set ranked [lsort -real -index 0 $ranked]
foreach entry [lrange $ranked 0 2] {
    puts [format "rewire: clk spare cluster %s lies %.1f um from the result pins" [lindex $entry 1] [lindex $entry 0]]
}
set core_cluster [lindex $ranked 0 1]
set core_flop [lindex [free_cells $core_cluster SDFHx1] 0]
set core_nor [lindex [free_cells $core_cluster NOR2x1] 0]
set core_nand [lindex [free_cells $core_cluster NAND2x1] 0]
lassign [free_cells $core_cluster INVx2] core_delay_first core_delay_second
set core_delay_third [lindex [free_cells $core_cluster XOR2x1] 0]

# Take rst from the reset net whose driver lies nearest the NOR2
set best ""
foreach net $reset_nets {
    set distance [distance_um [[net_driver $net] getInst] $core_nor]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
    }
}
lassign $best reset_distance reset_net
puts [format "rewire: rst from %s, driven %.1f um from the NOR2, of %d reset nets" [$reset_net getName] $reset_distance [llength $reset_nets]]

# Find the APB side's logic
# apb_ready's D is the read strobe's base (apb_sel and not apb_enable, out of APB reset), and apb_rdata[2]
# takes its old D ORed with the new read term.
set ready_flop [only_inst {u_apb.apb_ready*}]
set ready_d [pin_net $ready_flop D]
set rdata_flop [only_inst {u_apb.apb_rdata\\\[2\\\]*}]
set rdata_d [pin_net $rdata_flop D]
puts "rewire: apb_ready D is [$ready_d getName], apb_rdata\[2\] D is [$rdata_d getName]"
set source_nets [dict create R $ready_d D $rdata_d]
foreach {name port} {a2 apb_addr[2] a3 apb_addr[3] a4 apb_addr[4] a5 apb_addr[5] a6 apb_addr[6] a7 apb_addr[7] W apb_write} {
    dict set source_nets $name [port_side_net $port]
}
set source_places {}
dict for {name net} $source_nets {
    dict set source_places $name [place_um [[net_driver $net] getInst]]
}

# Count the APB clusters' free cells against the read term's
# The term is R & !W & addr[7:2] == 000001 & S, ORed into the old D. The kit's spares give it in nine
# gates: an AOI22 or OAI22 with its pairs joined serves as a NOR2 or NAND2.
set roles {
    g1 NOR2x1  {A a3 B a4}                   n1
    g2 NOR2x1  {A a5 B a6}                   n2
    g3 AOI22x1 {A1 a7 A2 a7 B1 W B2 W}       n3
    g4 NAND2x1 {A n1 B n2}                   m1
    g5 NAND2x1 {A n3 B a2}                   m2
    g6 AOI22x1 {A1 m1 A2 m1 B1 m2 B2 m2}     t1
    g7 OAI22x1 {A1 R A2 R B1 S B2 S}         m3
    g8 INVx2   {A m3}                        t2
    g9 AO22x1  {A1 t1 A2 t2 B1 D B2 D}       q
}
set apb_clusters {}
dict for {cluster info} $clusters {
    if {[cluster_clock $cluster] eq "pclk"} {
        lappend apb_clusters $cluster
    }
}
set apb_cells {}
set apb_flops {}
foreach cluster $apb_clusters {
    if {![dict exists $free $cluster]} {
        continue
    }
    foreach entry [dict get $free $cluster] {
        lassign $entry inst kind
        if {$kind eq "SDFHx1"} {
            lappend apb_flops $inst
        } else {
            dict lappend apb_cells $kind $inst
        }
    }
}
if {[llength $apb_flops] != 2} {
    fail "the synchronizer needs the two pclk spare flops, and [llength $apb_flops] are free"
}
set total 0
set counts {}
foreach {role kind inputs output} $roles {
    dict incr counts $kind
}
set short {}
dict for {kind count} $counts {
    set have [expr {[dict exists $apb_cells $kind] ? [llength [dict get $apb_cells $kind]] : 0}]
    lappend short "$kind $count of $have"
    if {$have < $count} {
        fail "the read term needs $count free $kind in the pclk clusters [join $apb_clusters {, }], which have $have"
    }
}
dict for {kind cells} $apb_cells {
    incr total [llength $cells]
}
puts "rewire: pclk clusters [join $apb_clusters {, }] have $total free gates and [llength $apb_flops] free flops; the read term takes [expr {[llength $roles] / 4}]: [join $short {, }]"

# Order the synchronizer
# A first stage may feed only the second, so a flop that ends a scan chain, whose QN also drives the
# chain's port, is the second stage.
set orders {}
foreach {first second} [list [lindex $apb_flops 0] [lindex $apb_flops 1] [lindex $apb_flops 1] [lindex $apb_flops 0]] {
    if {[llength [[pin_net $first QN] getBTerms]] == 0} {
        lappend orders [list $first $second]
    } else {
        puts "rewire: [$first getName] ends a scan chain at [[lindex [[pin_net $first QN] getBTerms] 0] getName], so it is the second stage"
    }
}
if {[llength $orders] == 0} {
    fail "both pclk spare flops end a scan chain"
}

# Place the read term's gates
# Every assignment of the roles to free cells of their kind, and every allowed order of the stages,
# is scored by the half-perimeter of each net's points, and the shortest wins.
proc net_length {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc score {assignment order} {
    set points $::source_places
    lassign $order first second
    dict set points S [place_um $second]
    set members {}
    dict lappend members core [place_um $::core_flop] [place_um $first]
    dict lappend members stage [place_um $first] [place_um $second]
    foreach {role kind inputs output} $::roles {
        set here [place_um [dict get $assignment $role]]
        dict set points $output $here
        dict lappend members $output $here
        foreach {pin source} $inputs {
            dict lappend members $source $here
        }
    }
    dict lappend members q [place_um $::rdata_flop]
    set total 0
    dict for {net places} $members {
        if {[dict exists $::source_places $net] || $net eq "S"} {
            lappend places [dict get $points $net]
        }
        set total [expr {$total + [net_length $places]}]
    }
    return $total
}

proc assign {index assignment taken} {
    if {$index >= [llength $::roles]} {
        foreach order $::orders {
            set length [score $assignment $order]
            if {$::best eq "" || $length < [lindex $::best 0]} {
                set ::best [list $length $assignment $order]
            }
        }
        return
    }
    lassign [lrange $::roles $index [expr {$index + 3}]] role kind
    foreach inst [dict get $::apb_cells $kind] {
        if {[dict exists $taken [$inst getName]]} {
            continue
        }
        assign [expr {$index + 4}] [dict merge $assignment [list $role $inst]] [dict merge $taken [list [$inst getName] 1]]
    }
}
set best ""
assign 0 {} {}
lassign $best apb_length assignment order
lassign $order first_stage second_stage
puts [format "rewire: read term and synchronizer placed with %.1f um of estimated wire" $apb_length]

# Connect the core register
set touched {}
set core_tie [dict get $clusters $core_cluster tie]
set core_gate [odb::dbNet_create $block eco_stall_ready]
set core_next [odb::dbNet_create $block eco_stall_next]
set ready_inverted [odb::dbNet_create $block eco_ready_inverted]
set ready_restored [odb::dbNet_create $block eco_ready_restored]
set ready_delayed [odb::dbNet_create $block eco_ready_delayed]
move_pin $core_delay_first A $res_ready_net
move_pin $core_delay_first Y $ready_inverted
move_pin $core_delay_second A $ready_inverted
move_pin $core_delay_second Y $ready_restored
move_pin $core_delay_third A $ready_restored
move_pin $core_delay_third Y $ready_delayed
move_pin $core_nor A $reset_net
move_pin $core_nor B $ready_delayed
move_pin $core_nor Y $core_gate
move_pin $core_nand A $res_valid_net
move_pin $core_nand B $core_gate
move_pin $core_nand Y $core_next
move_pin $core_flop D $core_next
set stalled_net [pin_net $core_flop QN]
dict set touched [$core_tie getName] $core_tie
puts "rewire: core register [$core_flop getName], QN [$stalled_net getName], behind [$core_nor getName] and [$core_nand getName]"

# Connect the synchronizer, with nothing between its stages
move_pin $first_stage D $stalled_net
set first_net [pin_net $first_stage QN]
move_pin $second_stage D $first_net
set seen_net [pin_net $second_stage QN]
puts "rewire: synchronizer [$first_stage getName] then [$second_stage getName], level on [$seen_net getName]"

# Connect the read term
set nets [dict create R $ready_d D $rdata_d S $seen_net]
dict for {name net} $source_nets {
    dict set nets $name $net
}
foreach {role kind inputs output} $roles {
    if {$output ne "q"} {
        dict set nets $output [odb::dbNet_create $block eco_read_$output]
    }
}
dict set nets q [odb::dbNet_create $block eco_rdata_2]
foreach {role kind inputs output} $roles {
    set inst [dict get $assignment $role]
    foreach {pin source} $inputs {
        move_pin $inst $pin [dict get $nets $source]
    }
    move_pin $inst Y [dict get $nets $output]
    puts [format "rewire: %s %s %s" $role [$inst getName] [join [lmap {pin source} $inputs {format "%s=%s" $pin [[dict get $nets $source] getName]}] " "]]
}
move_pin $rdata_flop D [dict get $nets q]
foreach cluster $apb_clusters {
    dict set touched [[dict get $clusters $cluster tie] getName] [dict get $clusters $cluster tie]
}

# Move the metal revision to 2: bit 0 back to its low tie, bit 1 to its high tie
# The tie pairs stand side by side, so a load's long wire passes from the old tie's net to the new one's.
set wiring_from {}
foreach {bit from to} {0 high low 1 low high} {
    set from_tie [only_inst u_apb.u_revision.u_bit${bit}_$from]
    set to_tie [only_inst u_apb.u_revision.u_bit${bit}_$to]
    set from_net [pin_net $from_tie [expr {$from eq "high" ? "H" : "L"}]]
    set to_net [pin_net $to_tie [expr {$to eq "high" ? "H" : "L"}]]
    set loads {}
    foreach iterm [$from_net getITerms] {
        if {[$iterm getInst] ne $from_tie} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0 || [llength [$to_net getITerms]] != 1} {
        fail "metal revision bit $bit is not on its $from tie alone"
    }
    foreach iterm $loads {
        puts "rewire: revision bit $bit load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$from_net getName] to [$to_net getName]"
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $to_net
    }
    dict set wiring_from [$to_net getName] $from_net
    dict set wiring_from [$from_net getName] ""
}

# Plan the touched nets' wiring
# Wiring on M5 and above is kept where the net had it, so that those masks stay as they are.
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

set plan {}
dict for {name net} $touched {
    set source $net
    if {[dict exists $wiring_from $name]} {
        set source [dict get $wiring_from $name]
    }
    lappend plan "$name [expr {$source ne "" && [upper_layers $source] ? [$source getName] : "-"}]"
}

# Take the wires off every touched net
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open [file join $change_dir touched_nets.txt] w]
puts $out "# net, and the parent level's net whose wiring on M5 and above it keeps"
puts $out [join $plan "\n"]
close $out

# Record the spares used, their roles and the logic they take from
set out [open [file join $change_dir used_spares.txt] w]
puts $out [format "# %-18s %-20s %8s %8s %-14s %-34s %s" instance cell "x um" "y um" role "takes from" "distance um"]
set used [list $core_delay_first core_delay1 [[net_driver $res_ready_net] getInst] $core_delay_second core_delay2 $core_delay_first \
    $core_delay_third core_delay3 $core_delay_second $core_nor core_nor2 $core_delay_third $core_nand core_nand2 [[net_driver $res_valid_net] getInst] \
    $core_flop core_register $core_nand $first_stage first_stage $core_flop $second_stage second_stage $first_stage]
foreach {role kind inputs output} $roles {
    set source [lindex $inputs 1]
    set from [expr {[dict exists $source_nets $source] ? [[net_driver [dict get $source_nets $source]] getInst] : ""}]
    lappend used [dict get $assignment $role] read_$role $from
}
foreach {spare role from} $used {
    lassign [place_um $spare] x y
    puts $out [format "%-20s %-20s %8.3f %8.3f %-14s %-34s %s" [$spare getName] [[$spare getMaster] getName] $x $y $role \
        [expr {$from eq "" ? "-" : [$from getName]}] [expr {$from eq "" ? "-" : [format %.1f [distance_um $spare $from]]}]]
}
close $out

write_db [file join $change_dir rewired.odb]
write_def [file join $change_dir rewired.def]
puts "rewire: [dict size $touched] nets touched, [expr {[llength $used] / 3}] spare cells used"
