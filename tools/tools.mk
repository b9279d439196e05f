# Tool commands for each flow step

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# Synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# Floorplan, power grid, scan insertion and placement
PNR_CMD = laypnr -exit

# Pictures, from the DEF
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
