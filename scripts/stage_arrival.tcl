# Stage arrival table

source scripts/timing_setup.tcl

# Group the datapath registers by the cycle in their names
set first_stage 2
set last_stage 11

# Cycles 8 to 10 only delay the total of an 8-tall candidate and the candidate's index and vector to the
# compare, so that every shape reaches it in cycle 11. They hold no arithmetic and stay out of the spread.
# Each of their registers is checked to be a plain delay: within six cells of its input, at most two
# (a reset gate) are neither buffers nor inverters.
set delay_stages {8 9 10}
set delay_cells_max 2
proc is_plain_delay {pin} {
    set cone [get_fanin -to $pin -flat -only_cells -levels 6]
    set logic 0
    foreach cell $cone {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            continue
        }
        if {![get_property [get_property $cell liberty_cell] is_sequential]} {
            incr logic
        }
    }
    return [expr {$logic <= $::delay_cells_max}]
}
array set worst {}
array set worst_register {}
array set count {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp {^u_datapath\.(?:.*\.)?s(\d+)_[^.]*$} $name -> stage]} {
        continue
    }
    if {$stage < $first_stage || $stage > $last_stage} {
        continue
    }
    set pin [get_pins -quiet "$name/D"]
    if {[llength $pin] == 0} {
        puts "stage_arrival: FAIL, $name has no D pin"
        exit 1
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || ![string is double $arrival]} {
        puts "stage_arrival: FAIL, no arrival at $name/D"
        exit 1
    }
    if {[lsearch -exact $delay_stages $stage] >= 0 && ![is_plain_delay $pin]} {
        puts "stage_arrival: FAIL, $name in delay stage s$stage has logic before it"
        exit 1
    }
    incr count($stage)
    if {![info exists worst($stage)] || $arrival > $worst($stage)} {
        set worst($stage) $arrival
        set worst_register($stage) $name
    }
}

# Write the table
set period [get_property [get_clocks clk] period]
set window [expr {0.15 * $period}]
set table_file [expr {[info exists ::env(STAGE_TABLE)] ? $::env(STAGE_TABLE) : ""}]
set lines [list [format "%-6s %-10s %9s %12s  %s" stage kind registers "arrival ps" "worst register"]]
set missing {}
for {set stage $first_stage} {$stage <= $last_stage} {incr stage} {
    if {![info exists worst($stage)]} {
        lappend missing $stage
        continue
    }
    set kind [expr {[lsearch -exact $delay_stages $stage] >= 0 ? "delay" : "arithmetic"}]
    lappend lines [format "%-6s %-10s %9d %12.1f  %s" s$stage $kind $count($stage) $worst($stage) $worst_register($stage)]
}
foreach line $lines {
    puts "stage_arrival: $line"
}
if {$table_file ne ""} {
    file mkdir [file dirname $table_file]
    set out [open $table_file w]
    puts $out "# Worst arrival at each stage's registers, $parasitics"
    puts $out [join $lines "\n"]
    close $out
    puts "stage_arrival: table in $table_file"
}

# Judge the spread
if {[llength $missing]} {
    puts "stage_arrival: FAIL, no registers found for stages [join $missing {, }]"
    exit 1
}
set stages {}
foreach stage [lsort -integer [array names worst]] {
    if {[lsearch -exact $delay_stages $stage] < 0} {
        lappend stages $stage
    }
}
set latest [lindex $stages 0]
set earliest [lindex $stages 0]
foreach stage $stages {
    if {$worst($stage) > $worst($latest)} {
        set latest $stage
    }
    if {$worst($stage) < $worst($earliest)} {
        set earliest $stage
    }
}
set spread [expr {$worst($latest) - $worst($earliest)}]
set summary [format "spread %.1f ps from s%d (%.1f) to s%d (%.1f), window %.0f ps (15%% of %.0f ps)" \
    $spread $earliest $worst($earliest) $latest $worst($latest) $window $period]
if {$spread > $window} {
    puts "stage_arrival: FAIL, $summary"
    exit 1
}
puts "stage_arrival: PASS, $summary"
