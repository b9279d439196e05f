# Layout picture

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def [file join $flow_dir $stage $top.def]

# Draw the cells, macros and pins without the supply nets
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $flow_dir $stage $top.png]

# Draw the inner corner of the routed L closer, where the source buffer, both notch edges' pins and the
# wires between the south-east and south-west quadrants meet
if {$stage ne "place"} {
    set block [ord::get_db_block]
    set corner [expr {double([[$block getDieArea] xMax]) / [$block getDefUnits] / 2}]
    set area [list [expr {$corner - 24}] [expr {$corner - 30}] [expr {$corner + 24}] [expr {$corner + 18}]]
    save_image -resolution 0.03 -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        [file join $flow_dir $stage ${top}_corner.png]
}
