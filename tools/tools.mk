# Tool commands for each flow step

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# Synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# Floorplan, power grid, scan insertion, placement, clock tree, routing and views
PNR_CMD = laypnr -exit

# GDS merge, by KLayout's Python module
PYTHON_EXE ?= python3
GDS_CMD = $(PYTHON_EXE)

# Pictures, from the DEF
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
