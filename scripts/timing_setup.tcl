# Timing setup for the checks

source flow/settings.tcl

# Read the design
foreach lib $liberty_files {
    read_liberty $lib
}
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    puts "timing: no design file, set DESIGN_FILE to a DEF or ODB"
    exit 1
}
set design_file $::env(DESIGN_FILE)
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $design_file
}
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/umve_func.sdc"}]
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]
puts "timing: read $design_file with $sdc_file"

# Take parasitics from a SPEF if one is given, else from the placement
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)]} {
        puts "timing: no SPEF file $::env(SPEF_FILE)"
        exit 1
    }
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Propagate the clocks once the tree is built
if {[llength [get_cells -quiet clkbuf_*]] || [info exists ::env(PROPAGATED_CLOCKS)]} {
    set_propagated_clock [all_clocks]
    set parasitics "$parasitics, propagated clocks"
}
puts "timing: parasitics from $parasitics"
