# Route guides for the congestion map

source flow/settings.tcl

# Check the inputs
if {![info exists ::env(GUIDE_FILE)] || $::env(GUIDE_FILE) eq ""} {
    error "congestion_guides: set GUIDE_FILE to the guide file to write"
}
set guide_file $::env(GUIDE_FILE)
set database [file join $flow_dir cts $top.odb]
foreach input [list $tech_lef {*}$cell_lefs $database] {
    if {![file isfile $input]} {
        error "congestion_guides: no file $input"
    }
}
set guide_dir [file dirname $guide_file]
if {![file isdirectory $guide_dir]} {
    error "congestion_guides: no folder $guide_dir for the guides"
}
set_thread_count [expr {min($threads, 4)}]

# Read the clock tree
puts "congestion_guides: reading $database ($level)"
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $database
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route globally
# Overflow is allowed, since the map is most wanted where the route does not fit. The old guide file goes
# first, so that a failed route cannot leave a stale one behind.
file delete -force $guide_file
global_route -allow_congestion -guide_file $guide_file
if {![file isfile $guide_file] || [file size $guide_file] == 0} {
    error "congestion_guides: global route wrote no guides to $guide_file"
}
puts "congestion_guides: wrote $guide_file, [file size $guide_file] bytes"
