# Caserta-UMVE sign-off configuration of release 1.2, the metal change on the release 1.1 layout
include = "signoff/umve.limits.toml"
design = "$flow/metal/src/design.json"
patience = 3

# The flow's build folder; the change's sources, synthesis and layout lie in its metal folder
[vars]
flow = "build/flow"

# Equivalence compares the changed layout with the synthesis of the patched RTL
[files]
synth = "$flow/metal/synth/umve.v"
def = "$flow/metal/final/umve.def"
gds = "$flow/metal/final/umve.gds"

# The change may touch metal and vias alone
[frozen]
start = "$flow/final/umve.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 is a change in the metal layers alone: spare cells and a revision tie are rewired on the release 1.1 layout, whose cells, places, pins, outline and clock tree stay"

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
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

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

# Faults for the change's own tests, each planted in the patched sources or the changed layout

[[fault]]
name = "invalid_count_counts_misframed_cus"
build = "sed -i 's/ [&] !cand_costed [&] cand_framed;/ \\& !cand_costed;/' build/flow/metal/src/rtl/umve_issue.sv"
command = "signoff run signoff/umve_eco.toml --only design,bench --out build/signoff/fault_bench"
says = "INVALID_COUNT"
needs = ["build/flow/metal/src/design.json", "build/flow/metal/src/rtl/umve_issue.sv"]

[[fault]]
name = "release_1_1_rtl_under_the_patched_bench"
build = "cp rtl/*.sv build/flow/metal/src/rtl/"
command = "signoff run signoff/umve_eco.toml --only design,bench --out build/signoff/fault_bench"
says = "REVISION read 00000100"
needs = ["build/flow/metal/src/design.json"]

[[fault]]
name = "qualifier_spare_unwired"
build = "sed -i '/^    - eco_framed /s/ ( spare_[0-9]*_7_ao22 A2 )//' build/flow/metal/final/umve.def"
command = "make change-equiv"
says = "equiv: FAIL"
needs = ["build/flow/metal/final/umve.def", "build/flow/metal/src/design.json"]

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