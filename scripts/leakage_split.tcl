# Leakage by threshold flavor

source flow/settings.tcl

# Read the layout with the typical libraries
set typical_liberty_files [lmap lib $liberty_files {string map {_SS_ _TT_} $lib}]
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    puts "leakage_split: FAIL, no design file, set DESIGN_FILE to a DEF"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $typical_liberty_files {
    if {![file exists $lib]} {
        puts "leakage_split: FAIL, no Liberty file $lib"
        exit 1
    }
    read_liberty $lib
}
read_def $::env(DESIGN_FILE)
puts "leakage_split: $::env(DESIGN_FILE) at TT, [llength $typical_liberty_files] Liberty files"

# Take each cell's leakage from the power report
# Leakage depends on no activity, so the default activity serves.
set block [ord::get_db_block]
set power_file [file join [file dirname $::env(LEAKAGE_TABLE)] leakage_by_cell.json]
file mkdir [file dirname $power_file]
report_power -instances [get_cells *] -format json > $power_file
set channel [open $power_file]
set power_text [read $channel]
close $channel

# Sum it by flavor, with the SRAMs apart
array set leakage {SLVT 0.0 LVT 0.0 RVT 0.0 SRAM 0.0}
array set cells {SLVT 0 LVT 0 RVT 0 SRAM 0}
set reported 0
set unpowered 0
set has_liberty {}
foreach {- name value} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"leakage": ([-0-9.e+]+)} $power_text] {
    set inst [$block findInst [string map [list "\\\\" "\\"] $name]]
    if {$inst eq "NULL"} {
        puts "leakage_split: FAIL, $name of the power report is not in the layout"
        exit 1
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $has_liberty $master]} {
        dict set has_liberty $master [expr {[get_lib_cells -quiet */$master] ne ""}]
    }
    if {![dict get $has_liberty $master]} {
        incr unpowered
        continue
    }
    if {$master in $macro_masters} {
        set group SRAM
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        set group [dict get {SL SLVT L LVT R RVT} $tag]
    } else {
        puts "leakage_split: FAIL, no flavor for $master"
        exit 1
    }
    set leakage($group) [expr {$leakage($group) + $value}]
    incr cells($group)
    incr reported
}
set total [expr {$leakage(SLVT) + $leakage(LVT) + $leakage(RVT) + $leakage(SRAM)}]
if {$reported == 0 || $total <= 0} {
    puts "leakage_split: FAIL, no leakage in the power report"
    exit 1
}

# Report the split
set table [open $::env(LEAKAGE_TABLE) w]
puts $table "group\tcells\tleakage_uw\tshare_pct"
puts [format "leakage_split: total %.3f mW of %d cells and macros, at TT" [expr {1e3 * $total}] $reported]
foreach group {SLVT LVT RVT SRAM} {
    set share [expr {100.0 * $leakage($group) / $total}]
    puts [format "leakage_split: %-4s %6d cells %8.1f uW %5.1f%%" $group $cells($group) [expr {1e6 * $leakage($group)}] $share]
    puts $table [format "%s\t%d\t%.2f\t%.2f" $group $cells($group) [expr {1e6 * $leakage($group)}] $share]
}
close $table
puts "leakage_split: $unpowered cells without a Liberty view (taps, fillers and decap) have no leakage figure"
