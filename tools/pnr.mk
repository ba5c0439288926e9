# LAYOUT TOOLS
# The router runs every layout stage; OpenROAD draws the pictures and runs
# the floorplan check, since the router draws none and reads no picture
# options.
PNR_TOOL := laypnr
PNR_THREADS ?= 8
PNR_RUN := $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>&1 | head -1)

VIEW_TOOL := openroad
VIEW_RUN := QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads $(PNR_THREADS) -no_splash -exit
VIEW_VERSION := $(shell $(VIEW_TOOL) -version 2>&1 | head -1)

# ROUTER OPTIONS
# The functional constraints hold scan_en by case analysis, which keeps the
# repair from buffering it; -case_ports gives its 22,000 loads a tree.
export REPAIR_DESIGN_ARGS := -case_ports

# SCAN SHIFT SIMULATION
# The simulator runs the delivered netlist with the kit's cell models and the
# macro model of the testbench.
SCAN_SHIFT := python3 tools/scan_shift.py --macro-model tb/models/fakeregfile_128x64.sv
