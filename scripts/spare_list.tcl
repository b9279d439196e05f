# Spare cell list

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    puts "spare_list: FAIL, no design file, set DESIGN_FILE to a DEF or ODB"
    exit 1
}
if {[file extension $::env(DESIGN_FILE)] eq ".odb"} {
    read_db $::env(DESIGN_FILE)
} else {
    read_def $::env(DESIGN_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

# List each spare cell with its place, and the clock of each flop
set lines {}
set counts {}
set clocks {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set clock -
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        if {[$clock_pin getNet] eq "NULL" || [set clock [clock_port [$clock_pin getNet]]] eq ""} {
            puts "spare_list: FAIL, [$inst getName] has no clock from a port"
            exit 1
        }
    }
    if {![$inst isPlaced]} {
        puts "spare_list: FAIL, [$inst getName] is not placed"
        exit 1
    }
    lassign [$inst getLocation] x y
    if {$clock ne "-"} {
        dict incr clocks $clock
    }
    lappend lines [format "%-22s %-22s %8.3f %8.3f %-3s %-5s %s" [$inst getName] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $clock $cluster]
    dict incr counts $master
}
if {[llength $lines] == 0} {
    puts "spare_list: FAIL, no spare cells in $::env(DESIGN_FILE)"
    exit 1
}
set out [open $::env(SPARE_LIST) w]
puts $out "# Spare cells of $top, written by scripts/spare_list.tcl from $::env(DESIGN_FILE)"
puts $out "# Inputs are tied low by the cluster's tie cell and outputs are open; flops are in the scan chains."
puts $out [format "# %-20s %-22s %8s %8s %-3s %-5s %s" instance cell "x um" "y um" or clock cluster]
puts $out [join [lsort -dictionary $lines] "\n"]
close $out
foreach master [lsort [dict keys $counts]] {
    puts "spare_list: [dict get $counts $master] $master"
}
foreach clock [lsort [dict keys $clocks]] {
    puts "spare_list: [dict get $clocks $clock] flops on $clock"
}
puts "spare_list: [llength $lines] spare cells in $::env(SPARE_LIST)"
