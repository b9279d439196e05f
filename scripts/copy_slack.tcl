# Worst slack through each register copy

source scripts/timing_setup.tcl

if {![info exists ::env(SLACK_FILE)]} {
    puts "copy_slack: FAIL, set SLACK_FILE to the report to write"
    exit 1
}
file mkdir [file dirname $::env(SLACK_FILE)]
set out [open $::env(SLACK_FILE) w]
puts $out "# Worst setup slack in ps through each register copy, $parasitics"

# Take the worse of the paths into D and out of QN
set copies 0
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![string match *_copy* $name]} {
        continue
    }
    set slack ""
    foreach pin_name {D QN Q} {
        set pin [get_pins -quiet "$name/$pin_name"]
        if {[llength $pin] == 0} {
            continue
        }
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {$slack eq ""} {
        set slack unconstrained
    } else {
        set slack [format %.1f $slack]
    }
    puts $out "$name $slack"
    incr copies
}
close $out
puts "copy_slack: $copies register copies written to $::env(SLACK_FILE)"
