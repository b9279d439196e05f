# Caserta-UMVE sign-off configuration, 1.1 GHz derivative with four 256x256 plane banks
include = "signoff/umve_w256.limits.toml"
design = "designs/umve_w256.json"
patience = 3

# The flow's build folder; another one can be judged with -D flow=FOLDER
[vars]
flow = "build/w256/flow"

[files]
synth = "$flow/synth/umve.v"
def = "$flow/final/umve.def"
gds = "$flow/final/umve.gds"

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

# Faults for the project's own checks, each planted in the placed design

[[fault]]
name = "bank_mirrored_in_x"
build = '''sed -i 's/^\(    - u_bank1\.u_ram fakeram7_256x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' build/w256/flow/place/umve.def'''
command = "make -f Makefile.checks LEVEL=umve_w256 check-floorplan"
says = "u_bank1.u_ram fakeram7_256x256 at MX"
needs = ["build/w256/flow/place/umve.def", "build/w256/flow/floorplan/umve.def"]

[[fault]]
name = "rvt_swapped_for_slvt"
build = "sed -i 's/_ASAP7_75t_R + PLACED/_ASAP7_75t_SL + PLACED/' build/w256/flow/place/umve.def"
command = "make -f Makefile.checks LEVEL=umve_w256 check-slvt"
says = "slvt_share: FAIL, SLVT"
needs = ["build/w256/flow/place/umve.def"]

[[fault]]
name = "issue_offset_overloaded"
build = '''perl -0777 -pi -e 'my @pins = (/\( (_\d+_) A \)/g)[0 .. 39]; s/(\( u_issue\.issue_ox\\\[4\\\]\$_DFF_P_ QN \))/join(" ", $1, map { "( $_ A )" } @pins)/e' build/w256/flow/place/umve.def'''
command = "make -f Makefile.checks LEVEL=umve_w256 check-fanout"
says = "cells on u_issue.issue_ox[4]"
needs = ["build/w256/flow/place/umve.def"]

# The stage check is judged on the routed database with its extracted wires, as the specification asks.
[[fault]]
name = "low_vt_cells_to_rvt"
build = "sed -i 's/_ASAP7_75t_\\(L\\|SL\\) + \\(PLACED\\|FIXED\\)/_ASAP7_75t_R + \\2/' build/w256/flow/final/umve.def"
command = "make -f Makefile.checks LEVEL=umve_w256 check-stages CHECK_DEF=build/w256/flow/final/umve.def CHECK_SPEF=build/w256/flow/final/views/umve_ss.spef"
says = "stage_arrival: FAIL, spread"
needs = ["build/w256/flow/final/umve.def", "build/w256/flow/final/views/umve_ss.spef"]

[[fault]]
name = "scan_input_cut"
build = "sed -i '0,/ ( [^ ]* SI )/s/ ( [^ ]* SI )//' build/w256/flow/place/umve.def"
command = "make -f Makefile.checks LEVEL=umve_w256 check-scan"
says = "scan_shift: FAIL, 1 of 16 chains do not shift"
needs = ["build/w256/flow/place/umve.def"]

[[fault]]
name = "apb_ready_input_cut"
build = "sed -i 's/ ( u_apb\\.ready_register\\$_SDFF_PP0_ D )//' build/w256/flow/place/umve.def"
command = "make -f Makefile.checks LEVEL=umve_w256 check-xprop"
says = "xprop: FAIL on the netlist"
needs = ["build/w256/flow/place/umve.def"]

[[fault]]
name = "res_valid_inverted"
build = '''perl -0777 -pi -e 'my ($cell) = /^    - res_valid \(.*?\( (\S+) Y \)/m; s/^(    - \Q$cell\E) BUF\S+ /$1 INVx2_ASAP7_75t_R /m' build/w256/flow/place/umve.def'''
command = "make -f Makefile.checks LEVEL=umve_w256 equiv"
says = "equiv: FAIL, the checker ended with exit 1"
needs = ["build/w256/flow/place/umve.def"]

# The SRAM clock check on the routed layout, with one bank's clock pin moved to its gate's input
[[fault]]
name = "bank_clock_ungated"
build = '''sed -i -e 's/ ( u_bank1\.u_ram clk )//' -e 's/\( ( u_bank1\.u_clock_gate\.u_icg CLK )\)/\1 ( u_bank1.u_ram clk )/' build/w256/flow/final/umve.def'''
command = "make -f Makefile.checks LEVEL=umve_w256 check-sram-gates CHECK_DEF=build/w256/flow/final/umve.def"
says = "u_bank1.u_ram: its clock passes 0 gates"
needs = ["build/w256/flow/final/umve.def"]

[[fault]]
name = "constraint_on_a_missing_port"
build = "sed -i 's/get_ports res_ready\\]/get_ports res_redy]/' constraints/umve_func.sdc"
command = "make gate LEVEL=umve_w256"
says = "get_ports res_redy matches nothing"
needs = ["build/w256/flow/place/umve.odb"]

[[fault]]
name = "descriptor_input_delay_dropped"
build = "sed -i '/set_input_delay.*cu_valid cu_data/d' constraints/umve_func.sdc"
command = "make gate LEVEL=umve_w256"
says = "is not timed"
needs = ["build/w256/flow/place/umve.odb"]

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
from = ["u_apb.control_enable", "u_apb.idle_held", "u_apb.stalled_held", "u_apb.u_core_reset_sync.sync_out", "u_apb.u_counter_handshake.acknowledge", "u_apb.u_counter_handshake.request", "u_apb.u_error_handshake.acknowledge", "u_apb.u_error_handshake.request"]
reason = "ENABLE, IDLE and STALLED are levels, the APB side's copy of the core reset returns to the core domain as a level, and the two handshakes' request and acknowledge are four-phase levels; each enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset_sync.first_stage"]
reason = "the APB reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.core_reset_flag"]
reason = "the core domain's reset flag, held from the core reset until the APB side's copy has come back, enters a two-flop synchronizer in the APB domain, for CORE_RESET, slverr and the APB side's reset of both handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.error_word"]
to = ["u_apb.error_flags"]
reason = "the error word is loaded only as the error handshake's request rises, which the core side allows only once the APB side's acknowledge of the last request has come back and fallen, or once the APB side has left the core reset, and the APB side takes it only after that request has passed its synchronizer"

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

# The integration notes give the encoder's grid 1.57% of the supply, so the block keeps its static drop
# within the 1.43% that is left of the specification's 3%, at the grade's higher current.
[[goal]]
figure = "ir_drop_pct"
max = 1.43

# Release 1.7 lays the block out anew with STALLED in the sources, so its power may move by the spread seen
# between layouts of one RTL: release 1.6's 79.44 mW plus about 2% of the cells' own share. Release 1.3's
# timing margins stay (setup +11.3 ps at SS, hold +3.9 ps at FF).
[[goal]]
figure = "power_mw"
max = 79.8

[[goal]]
figure = "setup_slack_ns"
min = 0.0113

[[goal]]
figure = "hold_slack_ns"
min = 0.0039
