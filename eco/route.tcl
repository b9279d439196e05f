# Metal change routing of the touched nets alone

source flow/settings.tcl
set change_dir $::env(CHANGE_DIR)
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def [file join $change_dir session.def]
set block [ord::get_db_block]

set touched {}
set channel [open [file join $change_dir session_nets.txt]]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set touched $name 1
}
close $channel

# Hold every other wire as special wiring
# The router rips up and reroutes any regular net near a change, clock trunks included, so each routed
# net that the change leaves alone becomes special for this session, as does the touched nets' kept
# wiring. Its shapes then stand as obstacles, and only the touched nets are routed, each part of one
# to a port at its kept wiring's landing. This session's database is thrown away afterwards.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            set x [expr {[$shape xMin] - [$origin xMin]}]
            set y [expr {[$shape yMin] - [$origin yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# Route the touched nets on M4 and below
# The wiring kept above M4 lands on M4 through its own vias, so the new wires change no mask above V3.
set change_top_layer M4
set_routing_layers -signal $min_routing_layer-$change_top_layer
global_route -verbose
detailed_route -output_drc [file join $change_dir drc_route.rpt] -verbose 1 -droute_end_iter $detail_route_iterations
write_def [file join $change_dir routed_nets.def]

# Report the touched nets' wires
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDefUnits])}]
    puts [format "route: %-28s %3d pins %8.2f um" $name [llength [$net getITerms]] $length]
}
