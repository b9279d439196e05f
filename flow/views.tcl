# Hand-off views of umve

source flow/settings.tcl
set views_dir [file join $flow_dir final views]
file mkdir $views_dir
set_thread_count $threads
set view $::env(VIEW)

# Read the final database
# A timing model is written with its own corner's libraries alone: with both corners loaded, the fast
# model took the slow clock-to-output and hid hold at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$view eq "layout"} {
    define_corners ss ff
    foreach lib $liberty_files {
        read_liberty -corner ss $lib
    }
    foreach lib $fast_liberty_files {
        read_liberty -corner ff $lib
    }
} else {
    set corner [string range $view end-1 end]
    foreach lib [dict get [dict create ss $liberty_files ff $fast_liberty_files] $corner] {
        read_liberty $lib
    }
}
read_db [file join $flow_dir final $top.odb]
set ::clock_tree_built 1

if {$view eq "layout"} {
    # Write the netlist without fillers, taps and decap cells
    # None of these has a Liberty view, so a top that reads the netlist with the libraries alone would
    # stop at them.
    set physical_masters [concat $filler_masters $tap_master]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match DECAP* [$master getName]]} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_masters [file join $views_dir $top.v]
    puts "views: [file join $views_dir $top.v]"

    # Extract the routed wires
    # The kit has one set of extraction rules, so both corners' files hold the same parasitics. Shorts
    # that the router left only warn here.
    set rules [file join $platform_dir rcx_patterns.rules]
    set_extraction_rules_file $rules
    extract_parasitics -ext_model_file $rules {*}$::extract_fault_options
    foreach corner {ss ff} {
        write_spef [file join $views_dir ${top}_$corner.spef]
        puts "views: [file join $views_dir ${top}_$corner.spef]"
    }

    # Write each mode's constraints as timed on the built tree
    # The driving cells lose their library, which names the slow corner, so that a session of either
    # corner finds the cell.
    foreach mode_sdc [lsort [glob constraints/*.sdc]] {
        set mode [file rootname [file tail $mode_sdc]]
        read_sdc -mode $mode $mode_sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
        set view_sdc [file join $views_dir [file tail $mode_sdc]]
        write_sdc -mode $mode -no_timestamp $view_sdc
        set channel [open $view_sdc]
        set text [read $channel]
        close $channel
        regsub -all -line {^set_driving_cell -library \S+} $text set_driving_cell text
        set channel [open $view_sdc w]
        puts -nonewline $channel $text
        close $channel
        puts "views: $view_sdc"
    }

    # Derive the constraints of the timing models from the functional and shift modes
    # A model leaves out exceptions that use -through or -to, gives a max delay from a port as a plain check
    # against the clock, and drops the checks that a false path from a port cuts, such as the hold of rst_n,
    # preset_n and scan_in. Every exception at the ports is therefore left out, for the top to set itself.
    # set_driving_cell goes too, since the model would count the clock port's driver into every arc (about
    # 25 ps), which the top then reads as hold margin that it does not have.
    foreach {mode_sdc model_name title} [list $::env(SDC_FILE) ${top}_model.sdc Functional \
                                             $::env(SHIFT_SDC_FILE) ${top}_shift_model.sdc "Scan shift"] {
        set channel [open $mode_sdc]
        set text [string map [list "\\\n" " "] [read $channel]]
        close $channel
        set kept [list "# $title constraints of $top for its timing models, without driving cells or exceptions at the ports"]
        foreach line [split $text "\n"] {
            if {![regexp {^\s*([^#\s]\S*)} $line -> command]} {
                continue
            }
            if {$command eq "set_driving_cell"} {
                continue
            }
            if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path} && [regexp {get_ports|all_inputs|all_outputs} $line]} {
                continue
            }
            lappend kept $line
        }
        set model_sdc [file join $views_dir $model_name]
        set channel [open $model_sdc w]
        puts $channel [join $kept "\n"]
        close $channel
        puts "views: $model_sdc"
    }

    # Write the abstract
    set lef_file [file join $views_dir $top.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Cut the obstructions to the L and give the outline as an overlap polygon
    # The abstract blocks each layer in use over the whole bounding square, which would take the notch from
    # the neighbour. Slabs between the outline's corners cover the L exactly. A reader whose technology LEF
    # has no OVERLAP layer warns and keeps the rest.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
        lmap value $point {string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .}
    }]
    set heights [lsort -real -unique [lmap point $corners {lindex $point 1}]]
    set slabs {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2}]
        set crossings {}
        foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
            lassign $start x1 y1
            lassign $end x2 y2
            if {$x1 == $x2 && ($y1 - $middle) * ($y2 - $middle) < 0} {
                lappend crossings $x1
            }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend slabs "$left $low $right $high"
        }
    }
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
        puts "views: FAIL, no obstructions in $lef_file"
        exit 1
    }
    set layers [regexp -all -inline -line {^\s+LAYER (\S+) ;} [string range $text {*}$span]]
    set obstructions "\n  OBS\n"
    foreach {match layer} $layers {
        append obstructions "    LAYER $layer ;\n"
        foreach slab $slabs {
            append obstructions "     RECT  $slab ;\n"
        }
    }
    append obstructions "    LAYER OVERLAP ;\n     POLYGON  [concat {*}$corners] ;\n  END\n"
    set text [string replace $text {*}$span $obstructions]
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
    puts "views: $lef_file, [expr {[llength $layers] / 2}] layers obstructed over [llength $slabs] slabs of the outline"
} else {
    # Read the mode's model constraints and this corner's parasitics
    # The shift models keep the functional models' cell name, so that a top links the same instance to the
    # library of the mode that it times.
    set model_sdc [expr {[string match shift_* $view] ? "${top}_shift_model.sdc" : "${top}_model.sdc"}]
    read_sdc [file join $views_dir $model_sdc]
    set_propagated_clock [all_clocks]
    read_spef [file join $views_dir ${top}_$corner.spef]

    # Write the model
    write_timing_model -library_name ${top}_$view [file join $views_dir ${top}_$view.lib]
    puts "views: [file join $views_dir ${top}_$view.lib]"
}
