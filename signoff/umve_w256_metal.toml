# Caserta-UMVE sign-off configuration, release 1.6 on the wide-bank derivative: STATUS bit 2 STALLED as a change
# in metal alone on the derivative's final layout
include = "signoff/umve_w256.limits.toml"
design = "$flow/metal/src/design.json"
patience = 3

# The derivative's build folder; the change's sources, synthesis and layout lie in its metal folder
[vars]
flow = "build/w256/flow"

# Equivalence compares the changed layout with the synthesis of the patched RTL
[files]
synth = "$flow/metal/synth/umve.v"
def = "$flow/metal/final/umve.def"
gds = "$flow/metal/final/umve.gds"

# The change may touch metal and vias alone
[frozen]
start = "$flow/final/umve.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.6 is a change in metal alone: spare cells and the revision ties are rewired on the derivative's layout, whose cells, places, pins, outline and clock tree stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/umve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umve_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The kit's clock gate is simulated by the project's model, which keeps the cell's function and counts
# the cycles in which each gate opens, for the testbench's check of the source words' gates
[sim]
models = ["sim/ICGx1_ASAP7_75t_R.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# The specification's port budgets name no driver or load for the clock, reset and scan ports, nor
# for any port in scan shift. Every port gets the same driver and load as the functional interfaces.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Faults for the project's own checks, each planted in the changed layout, the parent's layout or the
# patched sources. The placement gate and the constraint checks belong to the parent level and are not
# run here.

[[fault]]
name = "bank_mirrored_in_x"
build = '''sed -i 's/^\(    - u_bank1\.u_ram fakeram7_256x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' build/w256/flow/metal/final/umve.def'''
command = "make metal-check-floorplan LEVEL=umve_w256_metal"
says = "u_bank1.u_ram fakeram7_256x256 at MX"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/floorplan/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "rvt_swapped_for_slvt"
build = "sed -i 's/_ASAP7_75t_R + PLACED/_ASAP7_75t_SL + PLACED/' build/w256/flow/metal/final/umve.def"
command = "make metal-check-slvt LEVEL=umve_w256_metal"
says = "slvt_share: FAIL, SLVT"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "issue_offset_overloaded"
build = '''perl -0777 -pi -e 'my @pins = (/\( (_\d+_) A \)/g)[0 .. 39]; s/(\( u_issue\.issue_ox\\\[4\\\]\$_DFF_P_ QN \))/join(" ", $1, map { "( $_ A )" } @pins)/e' build/w256/flow/metal/final/umve.def'''
command = "make metal-check-fanout LEVEL=umve_w256_metal METAL_SPEF="
says = "cells on u_issue.issue_ox[4]"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "low_vt_cells_to_rvt"
build = "sed -i 's/_ASAP7_75t_\\(L\\|SL\\) + \\(PLACED\\|FIXED\\)/_ASAP7_75t_R + \\2/' build/w256/flow/metal/final/umve.def"
command = "make metal-check-stages LEVEL=umve_w256_metal METAL_SPEF=build/w256/flow/metal/final/views/umve_ss.spef"
says = "stage_arrival: FAIL, spread"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/final/views/umve_ss.spef", "build/w256/flow/metal/src/design.json"]

# The scan shift runs through the used spare flops, whose SI and QN the change keeps
[[fault]]
name = "scan_input_cut"
build = "sed -i '0,/ ( [^ ]* SI )/s/ ( [^ ]* SI )//' build/w256/flow/metal/final/umve.def"
command = "make metal-check-scan LEVEL=umve_w256_metal"
says = "scan_shift: FAIL, 1 of 16 chains do not shift"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "apb_ready_input_cut"
build = "sed -i 's/ ( u_apb\\.apb_ready\\$_SDFF_PP0_ D )//' build/w256/flow/metal/final/umve.def"
command = "make metal-check-xprop LEVEL=umve_w256_metal"
says = "xprop: FAIL on the netlist"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "res_valid_inverted"
build = '''perl -0777 -pi -e 'my ($cell) = /^    - res_valid \(.*?\( (\S+) Y \)/m; s/^(    - \Q$cell\E) BUF\S+ /$1 INVx2_ASAP7_75t_R /m' build/w256/flow/metal/final/umve.def'''
command = "make metal-equiv LEVEL=umve_w256_metal"
says = "equiv: FAIL, the checker ended with exit 1"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "bank_clock_ungated"
build = '''sed -i -e 's/ ( u_bank1\.u_ram clk )//' -e 's/\( ( u_bank1\.u_clock_gate\.u_icg CLK )\)/\1 ( u_bank1.u_ram clk )/' build/w256/flow/metal/final/umve.def'''
command = "make metal-check-sram-gates LEVEL=umve_w256_metal"
says = "u_bank1.u_ram: its clock passes 0 gates"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

# The change's own checks and function

# One input of the AO22's old-data pair moved to its cluster's tie, so that apb_rdata[2] loses every other
# register's bit 2. With the term's own input tied instead, the checker finds no relation for the then
# unobserved synchronizer and gives no answer (exit 2).
[[fault]]
name = "old_read_data_tied_low"
build = "sed -i -e 's/ ( spare_22_7_ao22 B1 )//' -e 's/^\\(    - spare_22_tie \\)/\\1( spare_22_7_ao22 B1 ) /' build/w256/flow/metal/final/umve.def"
command = "make metal-equiv LEVEL=umve_w256_metal"
says = "equiv: FAIL, the checker ended with exit 1"
needs = ["build/w256/flow/metal/final/umve.def", "build/w256/flow/metal/src/design.json"]

[[fault]]
name = "cell_moved_in_the_gds"
build = '''$PYTHON_EXE -c 'import klayout.db as db; layout = db.Layout(); layout.read("build/w256/flow/metal/final/umve.gds"); top = layout.cell("umve"); inst = next(i for i in top.each_inst() if layout.cell(i.cell_index).name.startswith("INVx2")); inst.transform(db.Trans(54, 0)); layout.write("build/w256/flow/metal/final/umve.gds")' '''
command = "make check-masks LEVEL=umve_w256_metal"
says = "cell placements differ"
needs = ["build/w256/flow/metal/final/umve.gds", "build/w256/flow/final/umve.gds"]

[[fault]]
name = "pclk_spare_flop_taken"
build = "sed -i 's/ ( spare_22_9_sdfh D )//' build/w256/flow/final/umve.def"
command = "make change-pick LEVEL=umve_w256_metal"
says = "rewire: FAIL, the synchronizer needs the two pclk spare flops, and 1 are free"
needs = ["build/w256/flow/final/umve.def"]

[[fault]]
name = "stalled_read_as_zero"
build = "sed -i 's/{29.d0, stalled_seen, idle_seen, core_reset_seen}/{29'\\''d0, 1'\\''b0, idle_seen, core_reset_seen}/' build/w256/flow/metal/src/rtl/umve_apb.sv"
command = "signoff run signoff/umve_w256_metal.toml --only design,bench --out build/signoff/umve_w256_metal-fault-bench"
says = "STATUS"
needs = ["build/w256/flow/metal/src/design.json", "build/w256/flow/metal/src/rtl/umve_apb.sv"]

[[fault]]
name = "release_1_5_rtl_under_the_patched_bench"
build = "cp rtl/*.sv build/w256/flow/metal/src/rtl/"
command = "signoff run signoff/umve_w256_metal.toml --only design,bench --out build/signoff/umve_w256_metal-fault-bench"
says = "REVISION read 00000101"
needs = ["build/w256/flow/metal/src/design.json"]

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]",
    "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]",
    "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]",
    "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]",
    "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]",
    "apb_wdata[31]", "cu_data[4]", "cu_data[5]", "cu_data[6]", "cu_data[7]", "dec_data[36]", "dec_data[37]",
    "dec_data[38]", "dec_data[39]"]
reason = "APB addresses are of 32-bit words, only bits 2:0 of a write hold writable fields, and the descriptor's bits 7:4 and the decision's bits 39:36 are reserved"

# Crossings between clk and pclk, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control_enable", "u_apb.idle_held", "u_apb.u_counter_handshake.acknowledge", "u_apb.u_counter_handshake.request", "u_apb.u_error_handshake.acknowledge", "u_apb.u_error_handshake.request"]
reason = "ENABLE and IDLE are static levels, and the two handshakes' request and acknowledge are four-phase levels; each enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset_sync.first_stage"]
reason = "the APB reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.core_reset_flag"]
reason = "the core domain's reset state enters a two-flop synchronizer in the APB domain, for CORE_RESET and slverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb.error_word"]
to = ["u_apb.error_flags"]
reason = "the error word is held while the error handshake's request is high, and the APB side takes it only after that request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_snapshot"]
to = ["u_apb.counter_copy"]
reason = "the counter snapshot is held while the counter handshake's acknowledge is high, and the APB side copies it only after that acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "the core reset enters its own two-flop synchronizer; the scan-mode bypass beside it is an instantiated AO22 whose rst_n input is blocked while scan_mode is low"

# STALLED's core register is a level that enters the two pclk spare flops, which form a plain two-flop
# synchronizer with nothing between its stages
[[crossing]]
scheme = "synchroniser"
from = ["spare_02_9_sdfh"]
to = ["spare_23_9_sdfh"]
reason = "a result waiting at the result port is a level, taken by the core register each clk edge and synchronized to pclk like IDLE"

# The drop budget, power within 0.1 mW of the derivative's release 1.5 figure (79.44 mW signed off), and
# release 1.3's timing margins
[[goal]]
figure = "ir_drop_pct"
max = 1.43

[[goal]]
figure = "power_mw"
max = 79.5

[[goal]]
figure = "setup_slack_ns"
min = 0.0113

[[goal]]
figure = "hold_slack_ns"
min = 0.0039
