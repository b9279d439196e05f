# Timing view of umve at one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views_dir [file join $flow_dir final views]

# Read the final database with this corner's libraries alone
# With both corners loaded, the fast view took the slow clock-to-output and hid hold at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set libraries [dict get [dict create ss $liberty_files ff $fast_liberty_files] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db [file join $flow_dir final $top.odb]

# Read the constraints without set_driving_cell
# The model would count the clock port's driving cell into every arc, about 25 ps, which the top
# then reads as hold margin that it does not have.
set source [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $source
set view_sdc [file join $views_dir ${top}_$corner.sdc]
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [file join $views_dir ${top}_$corner.spef]

# Write the model
write_timing_model -library_name ${top}_$corner [file join $views_dir ${top}_$corner.lib]
puts "views: [file join $views_dir ${top}_$corner.lib]"
