# Power grid of umve

source flow/settings.tcl
set stage_dir [file join $flow_dir floorplan]

# Read the floorplan
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db [file join $stage_dir $top.odb]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero and which the database
# keeps for the drop analysis of later stages
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of rails, M5 and M6 straps, and the M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to M7, M7 to M8 and M8 to M9 where they cross, at cut pitches that keep the cuts 45 nm apart
# as the deck asks. Each array is dense across the narrower strap and sparse along it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.34}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each SRAM's M4 supply stripes with M5 straps, joined to the M6 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list {*}$macro_masters] -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $bank_strap_width -pitch $bank_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Trim the grid to the L
# The mesh can run past the core's notch edge (M9 reached 1.2 um into the north-east quadrant at S = 207 um),
# so shapes that reach into that quadrant are cut back to its edges, and vias there are removed.
set block [ord::get_db_block]
set die [$block getDieArea]
set corner [expr {([$die xMax] - [$die xMin]) / 2}]
set trimmed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set inside_notch {}
        foreach box [$swire getWires] {
            if {[$box xMax] > $corner && [$box yMax] > $corner} {
                lappend inside_notch $box
            }
        }
        foreach box $inside_notch {
            if {![$box isVia]} {
                if {[$box xMin] < $corner} {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $corner [$box yMax] [$box getWireShapeType]
                } elseif {[$box yMin] < $corner} {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $corner [$box getWireShapeType]
                }
            }
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
puts "pdn: $trimmed grid shapes trimmed to the L"
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db [file join $stage_dir ${top}_pdn.odb]
write_def [file join $stage_dir ${top}_pdn.def]
