# Netlist of a placed or routed design

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    puts "netlist: no design file, set DESIGN_FILE to a DEF"
    exit 1
}
read_def $::env(DESIGN_FILE)

# Write it without the taps, decap and fillers, which have no function
file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells [list $tap_master {*}$decap_masters {*}$filler_masters] $::env(NETLIST_FILE)
puts "netlist: $::env(NETLIST_FILE) from $::env(DESIGN_FILE)"
