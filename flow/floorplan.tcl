# Floorplan of umve

source flow/settings.tcl
set stage_dir [file join $flow_dir floorplan]
file mkdir $stage_dir

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog [file join $flow_dir synth $top.v]
link_design $top

# Keep the reset bypass cells through every repair
# Rebuilt, the bypass can gain a term that passes the reset port around its synchronizer.
set bypass 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {reset_sync\.u_(bypass|select_inverter)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr bypass
    }
}
if {$bypass != 4} {
    error "floorplan: expected 4 reset bypass cells, found $bypass"
}

# Keep the revision tie cells, so that each bit can be flipped in metal
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_revision\.u_bit[0-7]_(low|high)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr ties
    }
}
if {$ties != 16} {
    error "floorplan: expected 16 revision tie cells, found $ties"
}

# Measure cells and macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set banks {}
set sources {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $bank_master} {
            lappend banks [$inst getName]
        } elseif {[$master getName] eq $source_master} {
            lappend sources [$inst getName]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $banks] != $bank_count || [llength $sources] != 1} {
    error "floorplan: expected $bank_count $bank_master and 1 $source_master, found [llength $banks] and [llength $sources]"
}
set banks [lsort -dictionary $banks]

# Size the L
# Cells and macros fill core_utilization of three quadrants of the square, so S = sqrt(area / (0.75 * u)).
# The quadrant side is rounded up to 2.16 um, a whole number of rows (0.27) and of M4 tracks (0.048).
set side_exact [expr {sqrt(($cell_area + $macro_area) / (0.75 * $core_utilization))}]
if {$frozen_side ne ""} {
    set side $frozen_side
} else {
    set side [expr {2 * ceil($side_exact / 2 / 2.16) * 2.16}]
}
set quadrant [expr {$side / 2}]
set l_area [expr {0.75 * $side * $side}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, S %.2f um (exact %.2f), L %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $side $side_exact $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Draw the die and core as the L, with the north-east quadrant left to the interpolation engine
# The core stands back from every edge by two rows, so that no rail of the grid lies on the die's edge.
set outline [list 0 0 $side 0 $side $quadrant $quadrant $quadrant $quadrant $side 0 $side]
set margin [expr {2 * $row_height}]
set near $margin
set far [expr {$side - $margin}]
set inner [expr {$quadrant - $margin}]
set core [list $near $near $far $near $far $inner $inner $inner $inner $far $near $far]
initialize_floorplan -die_area $outline -core_area $core -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

# Bank columns
# Each quadrant holds facing pairs (MY then R0, pins towards the pair's channel), the pairs back to back:
# two pairs of 256x128 banks, or one pair of wide banks. The channels take the rest of the quadrant's core
# up to channel_max, and any spare strip faces the L's centre. Macros stand on M4 tracks (0.048 um) in y,
# so that their pins are on track, and on sites in x.
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {ceil(double([$bank getWidth]) / $dbu / $site_width) * $site_width}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set quadrant_banks [expr {$bank_count / 2}]
set quadrant_pairs [expr {$quadrant_banks / 2}]
set quadrant_core [expr {$quadrant - 2 * $margin}]
set channel [expr {($quadrant_core - $quadrant_banks * $bank_width - ($quadrant_pairs - 1) * $pair_gap) / $quadrant_pairs}]
if {$channel > $channel_max + $min_row_width / 2} {
    set channel $channel_max
}
set channel [expr {floor($channel / $placement_grid) * $placement_grid}]
set block_width [expr {$quadrant_banks * $bank_width + $quadrant_pairs * $channel + ($quadrant_pairs - 1) * $pair_gap}]
puts [format "floorplan: %d banks of %.2f x %.2f um, bank channels %.2f um, spare strip %.2f um" $bank_count \
    $bank_width $bank_height $channel [expr {$quadrant_core - $block_width}]]
proc snap {value step} {
    expr {round($value / $step) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set offsets {}
set orients {}
for {set pair 0} {$pair < $quadrant_pairs} {incr pair} {
    set pair_x [expr {$pair * (2 * $bank_width + $channel + $pair_gap)}]
    lappend offsets $pair_x [expr {$pair_x + $bank_width + $channel}]
    lappend orients MY R0
}

# Place the first half of the banks in the north-west quadrant, flush with the core's west and north edges
set top_y [snap_down [expr {$far - $bank_height}] 0.048]
for {set index 0} {$index < $quadrant_banks} {incr index} {
    set x [snap [expr {$near + [lindex $offsets $index]}] $site_width]
    place_macro -macro_name [lindex $banks $index] -location [list $x $top_y] -orientation [lindex $orients $index] -exact
}

# Place the second half in the south-east quadrant, flush with the core's east and south edges
# With own channels, each bank stands upright with its channel on its west side, so that the first bank's
# channel opens onto the south-west quadrant and only the second bank's wires pass a macro.
if {$south_east_own_channels} {
    set own_channel [expr {floor(($quadrant_core / $quadrant_banks - $bank_width) / $placement_grid) * $placement_grid}]
    set offsets {}
    set orients {}
    for {set index 0} {$index < $quadrant_banks} {incr index} {
        lappend offsets [expr {$index * ($bank_width + $own_channel) + $own_channel}]
        lappend orients R0
    }
    set block_width [expr {$quadrant_banks * ($bank_width + $own_channel)}]
    puts [format "floorplan: south-east banks with own channels of %.2f um, spare strip %.2f um" $own_channel \
        [expr {$quadrant_core - $block_width}]]
}
set east_x [snap_down [expr {$far - $block_width}] $site_width]
set bottom_y [snap_up $near 0.048]
for {set index 0} {$index < $quadrant_banks} {incr index} {
    set x [snap [expr {$east_x + [lindex $offsets $index]}] $site_width]
    place_macro -macro_name [lindex $banks [expr {$index + $quadrant_banks}]] -location [list $x $bottom_y] \
        -orientation [lindex $orients $index] -exact
}

# Place the source buffer on the south edge of the south-west quadrant, pins towards the lanes
# In the inner corner it blocked M1 to M4, and its supply straps M5, where every path between the
# quadrants and the plane write bus cross, and the router left hundreds of shorts along its edge.
# Its own traffic is one 60-bit word a cycle each way, so it stands clear of that crossing.
set source_x [snap_down [expr {$inner - 16.72 - $source_clearance}] $site_width]
set source_y [snap_up $near 0.048]
place_macro -macro_name [lindex $sources 0] -location [list $source_x $source_y] -orientation R0 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut rows around the macros and place the taps
# Rows shorter than 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $min_row_width

# Pins
# Each group is spread evenly over its stretch of edge, alternating over two layers, in port order.
proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}
proc place_pin_row {ports edge fixed from to layers} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [expr {$layer in {M4 M5} ? 0.048 : 0.064}]
        set offset [expr {$layer in {M4 M5} ? 0.012 : 0.016}]
        set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
        set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
        switch $edge {
            west { set location [list [expr {$fixed + 0.1}] $along] }
            east { set location [list [expr {$fixed - 0.1}] $along] }
            south { set location [list $along [expr {$fixed + 0.1}]] }
            north { set location [list $along [expr {$fixed - 0.1}]] }
        }
        set size [expr {$edge in {west east} ? [list 0.2 $width] : [list $width 0.2]}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Place CU, result and decision ports on the west edge of the south-west quadrant
set west_ports [concat [port_bits res_*] [port_bits cu_*] [port_bits dec_*]]
place_pin_row $west_ports west 0 4 [expr {$quadrant - 4}] $pin_layers_horizontal

# Place APB, its clock and reset, and scan ports on the south edge of the south-west quadrant
set south_ports [concat [port_bits scan_in*] [port_bits scan_en] [port_bits scan_mode] [port_bits apb_sel] \
    [port_bits apb_enable] [port_bits apb_write] [port_bits apb_addr*] [port_bits pclk] [port_bits preset_n] \
    [port_bits apb_wdata*] [port_bits apb_rdata*] [port_bits apb_ready] [port_bits apb_slverr] [port_bits scan_out*]]
place_pin_row $south_ports south 0 4 [expr {$quadrant - 4}] $pin_layers_vertical

# Place plane write ports on the notch edge above the south-east quadrant, close to the inner corner
# where the gather buffer sits, at about four pins a micron over both layers
set plane_ports [concat [port_bits plane_valid] [port_bits plane_last] [port_bits plane_ready] [port_bits plane_data*]]
set plane_end [expr {min($side - 2, $quadrant + 2 + 0.25 * [llength $plane_ports])}]
place_pin_row $plane_ports north $quadrant [expr {$quadrant + 2}] $plane_end $pin_layers_vertical

# Place the clock, the core reset and source write ports on the notch edge beside the north-west quadrant
# The clock enters at the inner corner, from which the far corners of all three quadrants lie equally far
# (1.41 times the quadrant's side), and the reset beside it reaches its synchronizer there.
set notch_top [expr {$top_y - $macro_halo}]
place_pin_row [concat [port_bits clk] [port_bits rst_n] [port_bits src_valid] [port_bits src_last] [port_bits src_ready] \
    [port_bits src_data*]] east $quadrant [expr {$quadrant + 1}] $notch_top $pin_layers_horizontal

# Save
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
