# Scan flop insertion for umve

source flow/settings.tcl
set stage_dir [file join $flow_dir floorplan]

# Read the power grid
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db [file join $stage_dir ${top}_pdn.odb]
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each flop for its scan twin
# DFFHQN and DFFLQN map to SDFH and SDFL of the same drive and flavor. The scan flops have QN alone, so
# the chains invert.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavor]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            error "scan: $master ([$inst getName]) has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

# Save
write_db [file join $stage_dir ${top}_scan.odb]
write_def [file join $stage_dir ${top}_scan.def]
