# Flow settings

# Platform
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set top umve

# Level of the block: umve_1100, the 1.1 GHz grade with eight 256x128 plane banks, or umve_w256, its
# derivative with four 256x256 banks
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "umve_1100"}]
if {$level ni {umve_1100 umve_w256}} {
    error "settings: no level $level"
}
set wide_banks [expr {$level eq "umve_w256"}]

# The router tool's own options
source tools/pnr_hooks.tcl

# Libraries at the slow corner, RVT first. The macros' views come last, because the first file sets the units.
set vt_flavors {RVT LVT SLVT}
set liberty_files {}
foreach vt $vt_flavors {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt]]
    }
}
set macro_masters [expr {$wide_banks ? {fakeram7_256x256 fakeram7_128x64} : {fakeram_256x128 fakeram7_128x64}}]
foreach master $macro_masters {
    lappend liberty_files [file join $platform_dir lib NLDM $master.lib]
}

# Libraries at the fast corner, for hold after the clock tree. The macros have a typical view alone, which
# both corners take.
set fast_liberty_files [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]

set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    lappend cell_lefs [file join $platform_dir lef $master.lef]
}

# Synthesis
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset, so both kinds stay out.
# The 332 and 333 and-or cells stay out too: the mapper built two-input terms from them with two pins
# tied to one select, which put up to 54 loads on a copied alignment select register.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *332x*_ASAP7* *333x*_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set synth_effort medium

# Synthesis builds against this late cell derate. At 1.0 GHz it was 1.15, 10% over the layout's, for the
# scan flops and the wires that its estimate misses. At 909 ps that grew the lanes by 122 um2 and started
# the floorplan at 54.3% of the L, over the specification's 54%. At the layout's own 1.05 the netlist kept
# release 1.2's size (53.97%), and the layout found the speed by cell choice and sizing. The clock gates of
# release 1.4 took that netlist to 6,304.9 um2 and 54.2%, of which the 58 new gates are about 20 um2 and
# the rest came from the lanes being mapped for speed, so synthesis now aims at 1.02 (6,225.6 um2, 54.0%).
set synth_late_derate 1.02

# Floorplan
# The core is an L, a square of side S less its north-east quadrant, filled to 54% by cells and macros.
# S followed the netlist until the RTL was frozen, and frozen_side now holds it in um.
set core_utilization 0.54
set frozen_side 211.68
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set placement_grid 0.108
set bank_master [lindex $macro_masters 0]
set bank_count [expr {$wide_banks ? 4 : 8}]
set source_master fakeram7_128x64
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set min_routing_layer M2
set max_routing_layer M7

# Macros keep 2 um free of rows all round, and rows shorter than 14 um beside them get no tap, so they are
# cut. A bank pair's channel grows to 24 um at most, and any spare room goes to the L's centre. The
# derivative's pair of wide banks brings twice the pins to its one channel, so that channel may take twice
# the width.
set macro_halo 2.0

# The source buffer keeps this far from the south-east quadrant, leaving a corridor along the L's inner
# seam for the lanes' wires to the south-east banks.
set source_clearance 24.0
set min_row_width 14.0
set channel_max [expr {$wide_banks ? 48.0 : 24.0}]

# The derivative's south-east banks take a channel each, on their west side. With the pair's shared channel
# between them, the global route read its tightest spots, 121% of what detailed routing can fill, along the
# strip above bank 2, since every wire from that channel to the lanes had to pass the 33 um wide bank, over
# which only M6 runs across.
set south_east_own_channels $wide_banks

# Banks that stand back to back keep two sites apart: abutted, their M4 obstructions came 20 nm apart,
# under the layer's spacing.
set pair_gap 0.108

# Taps at 25 um steps keep every cell within the kit's 30 um of one.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M8 runs parallel to M6, so each M8 strap lies over an M6 strap of its net and joins it by a via stack.
# M9 crosses them at a pitch of 16.2 um, which puts VSS half a pitch (8.1 um) after VDD, and its straps
# are the pins that the top's grid lands on.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.0
set mesh_width 1.6
set mesh_pitch 16.2
set mesh_offset [expr {$m6_offset + $m6_width / 2 - $mesh_width / 2}]

# M7 straps join M6 to M8 where they cross. A stack of vias along parallel M6 and M8 straps broke the
# deck's V6 spacing and its 640 nm limit on the width of M7, so M7 carries straps of its own, 0.544 um wide.
set m7_width 0.544
set m7_offset [expr {$mesh_offset + ($mesh_width - $m7_width) / 2}]

# M7 and M8 stand at the M6 pitch, so that M8 lies over every M6 strap and a via stack joins each M6, M7
# and M8 crossing of a net. At the M9 pitch, grade-1 read its worst drop at the source buffer, 1.49% on
# VDD and 1.57% on VSS, where one M7 strap a net fed the whole macro: VDD's ran 4 to 5 um along M7 to the
# M6 straps, and VSS's M7 lay 6.7 um from the macro's centre. With M7 and M8 at 5.4 um and the M5 straps
# below, pi-1 read 0.97% on VDD and 0.78% on VSS, 0.57% and 0.64% at the source buffer. The M8 straps keep
# 1.1 um apart, over the deck's 1.0 um for wide M8.
set m7_pitch $m6_pitch
set m8_pitch $m6_pitch

# M5 straps cross each SRAM's M4 supply pins. At 2.7 um the pins carried the macro's current up to 2 um
# sideways to a strap, so they stand at half that.
set bank_strap_width 0.12
set bank_strap_pitch 1.35
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set chains_core 15
set scan_tree_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# From the second level up, a test-signal tree's buffers drive their loads across a quadrant. With
# BUFx4 there, the sign-off read 330 to 338 ps of slew at the first level's inputs, over the limit of
# 320, where the flow's own extraction read under 290.
set scan_trunk_buffer BUFx12f_ASAP7_75t_R

# Placement
# Of densities 0.55, 0.62 and 0.70 over three seeds each, 0.55 gave the best worst slack (mean -19 ps,
# against -33 and -36).
set place_density 0.55
set place_seed 1

# Spare cells
# About 1% of the cells, in clusters of ten placed after global placement. A cluster holds a tie cell,
# gates and scan flops. Fixes are likeliest in control, so the control units hold 22 clusters, and the
# lanes, column alignment, source array and gather buffer 16 among them, each with eight gates and one
# flop on clk. The APB's two clusters give up their AOI22 for a second flop on pclk, so that a change in
# metal finds two flops for a synchronizer and one for a register behind it. Two inverters and the AO22
# make a 2:1 mux, which the kit lacks.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_gates {INVx2 INVx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1}
set spare_pclk_gates {INVx2 INVx2 NAND2x1 NOR2x1 OAI22x1 AO22x1 XOR2x1}
set spare_groups {
    control {^(u_issue|u_cand_gen|u_history|u_datapath\.u_accumulate|u_desc_queue|u_result_queue|u_counters|u_source_ctrl)\.} 22 clk 1
    apb {^u_apb\.} 2 pclk 2
    datapath {^(u_datapath\.(lane_block|pair|u_source_array)|u_plane_gather)} 16 clk 1
}

# Clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and M6 at 12 to 19.
# Skew is bounded, or the tree builder spends it on setup and the port budgets drift from the mean.
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60

# Without a list of buffers the tree builder chooses their flavour from the placed design's setup slack
# between registers. Release 1.3's placement got RVT, and release 1.4's SLVT with 120 to 170 ps less
# insertion, and 5 ps more setup uncertainty at the tree step turned release 1.4's back to RVT. Both
# levels therefore name the SLVT buffers, which on release 1.4's placement of the derivative took 155
# hold buffers where an RVT list took 716, and about 1,000 cells fewer.
set clock_buffers {}
foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {
    lappend clock_buffers BUF${size}_ASAP7_75t_SL
}

# The SRAMs are clocked early enough to give their inputs this much hold at the fast corner, in ps, so
# that repair adds no delay cells there. At 10 ps, the hold margin and 5 ps more, grade-3's sign-off read
# +3.9 ps at a bank's write data, so it is now the ECO's hold limit and 7 ps more.
set sram_hold_slack 14
set sram_clock_buffer BUFx16f_ASAP7_75t_R

# Timing repair
# Without a setup margin the repair trades every path's slack for area, so the lane stages end at the
# clock's limit, up to 190 ps after the lighter accumulation and compare stages. With 50 ps the stage
# spread came to 92 to 120 ps over three placement seeds, against 150 allowed.
set setup_margin 50

# The lane stages' registers are repaired against a larger setup uncertainty than the SDC's 30 ps, so that
# they end closer to the lighter accumulation and compare stages. A wider margin for every path did not
# serve: with the spare cells in, the spread went 168.6, 177.6, 130.4 and 152.6 ps at margins of 50, 75,
# 100 and 125 ps, against 91.0 and 77.9 ps with 70 and 90 ps on the lanes alone (runs/stages-2.rst). The
# sign-off times them with the SDC's.
set lane_stage_pattern {^u_datapath\.lane_block\[\d\]\.u_satd_lane\.s[2-6]_}
set lane_setup_uncertainty 70
proc tighten_lane_stages {} {
    global lane_stage_pattern lane_setup_uncertainty
    set pins {}
    foreach register [all_registers -cells] {
        if {[regexp $lane_stage_pattern [get_full_name $register]]} {
            lappend pins [get_pins [get_full_name $register]/CLK]
        }
    }
    if {[llength $pins] == 0} {
        error "settings: no lane stage registers match $lane_stage_pattern"
    }
    set_clock_uncertainty -setup $lane_setup_uncertainty $pins
    puts "settings: [llength $pins] lane stage registers repaired at $lane_setup_uncertainty ps of setup uncertainty"
}

# Hold repair pads no end that meets the margin, so the margin alone covers the gap between the flow's
# timing and sign-off's. Padding narrow ends as well had put 495 delay cells at global route on ends that
# met the margin by 1 to 25 ps. On the routed design the flow read hold at the fast corner 2.0 ps under
# sign-off's at the worst end, and at most 2.9 ps over it at any end within 10 ps of the margin. A 3 ps
# margin saved only 15 delay cells and left the ECO 25 hold ends to mend instead of 6.
set hold_margin 5

# Slew and load are repaired once more on the global routes with a margin, since without it a few nets
# came out of extraction up to 17 ps over the 320 ps limit.
set slew_margin 10
set cap_margin 10

# The kit's cells allow a transition of 320 ps at their pins.
set slew_limit 320

# The delay cells, which the platform's *xp* pattern bars, are freed for hold repair alone. Each gives
# the delay of several buffers, so far fewer cells crowd the SRAMs' pin edges and the input ports.
set hold_delay_cells {HB*_ASAP7_75t_*}

# Routing
# The router's passes are bounded by count rather than time, so that a run repeats.
set detail_route_iterations 12

# Decap cells go into the free rows of the tiles whose cells draw the most power, before detailed routing
# so that the router sees them. A tile is square, decap_tile um a side, and takes decap when its cells'
# power per um2 of row is at least decap_density_share of the block's. Each gap keeps decap_reserve
# sites free at its end, for the cells that the ECO stage adds or sizes up. Widths are in sites.
set decap_tile 8.64
set decap_density_share 1.0
set decap_reserve 4

# The tiles of the clock tree's first levels from each port take decap as well, whatever their cells draw.
set decap_clock_levels 4

# So do the tiles where one group of units holds at least half the cells. The column alignment's and the
# source array's registers and muxes move with the data, which the default activity understates: by
# route-5's workload power 11 alignment tiles and 3 source array tiles lay above the block's mean, and 3 of
# them had decap. The control units step with every candidate. By grade-1's workload power control led 11
# tiles above the mean and 5 had decap, while the flow's power put the other 6 at 0.47 to 0.99 of the mean,
# no higher than control's cooler tiles, so no threshold on it finds them. With this group pi-1 gave decap
# to 9 of the 10 tiles that control led, with 23 tiles more and 17,742 decap cells against 14,638.
set decap_unit_groups {
    alignment {^u_datapath\.(pair\[\d+\]|u_source_array)\.}
    control {^(u_issue|u_cand_gen|u_history|u_datapath\.u_accumulate|u_desc_queue|u_result_queue|u_counters|u_source_ctrl)\.}
}
set decap_unit_share 0.5
set decap_sizes {DECAPx10 22 DECAPx6 14 DECAPx4 10 DECAPx2 6 DECAPx1 4}
set decap_masters {}
foreach tag {R L SL} {
    foreach {size width} $decap_sizes {
        lappend decap_masters ${size}_ASAP7_75t_$tag
    }
}

# Filler cells alone fill the rows after routing, since decap cells can break spacing to its wires. Each
# flavor needs its own, as a filler must carry the implant of the cells beside it.
set filler_masters {}
foreach tag {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Remove the fillers alone, since remove_fillers takes the decap cells too
proc remove_filler_cells {} {
    global filler_masters
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $filler_masters} {
            odb::dbInst_destroy $inst
        }
    }
}

# ECO
# An end is open below these slacks, in ps. They stand 3 ps above release 1.3's sign-off slacks (setup
# +11.3 ps at SS, hold +3.9 ps at FF), which later releases keep, since the flow's hold at the fast corner
# read up to 2.9 ps above sign-off's near the margin. Setup repair then aims eco_setup_margin further,
# because aimed at the limit itself it left an end 0.1 ps short, and hold repair aims at eco_hold_margin.
set eco_setup_limit 14.3
set eco_hold_limit 6.9
set eco_setup_margin 5
set eco_hold_margin 8

# Setup repair on the routed design sizes up, swaps flavors and buffers, and rebuilds no logic.
set eco_setup_moves sizeup,vt_swap,buffer

# Power recovery on the routed design sizes down the cells outside the lane stages' cones on every path
# with setup slack beyond eco_recover_margin, in ps, which keeps 10 ps above the ECO's own limit for the
# wires that the new cells' moves bring. A share of 0 turns it off. The repair aims eco_recover_guard
# lower, since it takes back every resize when one end misses its aim (w256-3 lost all of it to one end
# 0.005 ps short), and the resizes behind the ends under eco_recover_margin are undone afterwards.
set eco_recover_power 100
set eco_recover_margin 25
set eco_recover_guard 2
set recover_keep_pattern {^u_datapath\.(lane_block\[\d\]\.u_satd_lane\.s[2-6]_|u_accumulate\.s7_total)}

# New and resized cells are legalized among locked neighbours and may move this far, in um.
set eco_max_displacement 10

# A round repairs, places, routes and extracts again, and a second one takes up what the new wires left.
# When the router stops on a pin that a placed cell cut off, the wires around the placed cells are
# cleared, eco_access_reach um further at each attempt, and it starts again.
set eco_rounds 2
set eco_route_attempts 3
set eco_access_reach 1.0
