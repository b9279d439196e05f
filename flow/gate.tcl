# Placed design gate

source flow/settings.tcl
set stage_dir [file join $flow_dir place]
set failures {}

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_db [file join $stage_dir $top.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the constraints with every object query held to a match
# A query without -quiet that finds nothing is a constraint that matches nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query gate_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [gate_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

# Find the endpoints that no mode times
# An endpoint may be untimed in one mode by its case analysis (scan inputs in functional mode) and timed
# in another. A reset synchronizer's first stage is bounded by set_max_delay alone, which check_setup
# counts as unconstrained, so an endpoint with a reported path counts as timed.
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
proc untimed_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^  (\S+)$} $line -> pin]} {
            report_checks -to [get_pins -quiet $pin] -path_delay max -format end > $report.path
            set channel [open $report.path]
            set path [read $channel]
            close $channel
            if {![regexp {MET|VIOLATED} $path]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
set modes {}
array set untimed {}
foreach mode_sdc [lsort [glob constraints/*.sdc]] {
    set mode [file rootname [file tail $mode_sdc]]
    lappend modes $mode
    read_sdc -mode $mode $mode_sdc
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    foreach query $unmatched {
        lappend failures "$mode_sdc: $query matches nothing"
    }
    set unmatched {}
    foreach pin [untimed_endpoints [file join $stage_dir gate_setup_$mode.txt]] {
        lappend untimed($pin) $mode
    }
    puts "gate: $mode read"
}
# Every endpoint must be timed in the functional mode, but a scan input, which that mode's case analysis
# turns off, may be timed in scan shift instead.
set never 0
foreach pin [lsort [array names untimed]] {
    if {"umve_func" ni $untimed($pin)} {
        continue
    }
    if {![regexp {/SI$} $pin] || [llength $untimed($pin)] == [llength $modes]} {
        incr never
        if {$never <= 5} {
            lappend failures "$pin is not timed"
        }
    }
}
if {$never > 5} {
    lappend failures "[expr {$never - 5}] more endpoints not timed"
}
puts "gate: [array size untimed] endpoints untimed in some mode, $never not timed as they must be"

# Hold every macro to its quadrant, orientation, site and track grid, and apart from the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set die [$block getDieArea]
set side [expr {[$die xMax] - [$die xMin]}]
set half [expr {[$die xMin] + $side / 2}]
set grid [expr {round($site_width * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    if {[$box xMax] > $half && [$box yMax] > $half && [$box xMin] < [$die xMax] && [$box yMin] >= $half} {
        lappend failures "$name lies in the cut-out quadrant"
    }
    if {[$box xMin] % $grid || [$box yMin] % [expr {round(0.048 * $dbu)}]} {
        lappend failures "$name is off the site or track grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "gate: [llength $macros] macros checked"

# Find supply pins on no supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
            }
        }
    }
}
if {$loose > 5} {
    lappend failures "[expr {$loose - 5}] more supply pins on no supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# Judge
if {[llength $failures]} {
    foreach failure $failures {
        puts "gate: $failure"
    }
    puts "gate: FAIL, [llength $failures] findings on the placed design"
    exit 1
}
puts "gate: PASS, constraints all match, every endpoint timed, macros legal, supplies connected"
