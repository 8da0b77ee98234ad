# Team tools and their own options

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, on OpenROAD's commands and the flow's variables
export OPENROAD_EXE := /usr/local/bin/laypnr
PNR = $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS)

# Extraction for the views and the hand-off: the router's own extraction differed from sign-off's
# by about 17% of capacitance on the same layout, so OpenROAD extracts
EXTRACT_EXE := openroad
EXTRACT = $(EXTRACT_EXE) -exit -no_splash -threads 1

# Hand-off constraints: the router's port-budget helper can take other reference registers than
# sign-off's timer, so OpenROAD writes them
HANDOFF_SDC_EXE := openroad
HANDOFF_SDC = $(HANDOFF_SDC_EXE) -exit -no_splash -threads 1

# Pictures: the router draws none, so OpenROAD itself reads the DEF
IMAGE_EXE := openroad
IMAGE = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Constraint check on the logs of synthesis and layout
CHECK_SDC_LOGS := tools/check_sdc_logs.sh

# Hook run after the wire values are set: the router's estimates from the extraction rules
export SET_RC_TCL := tools/hooks/extraction_rules.tcl

# Hook run after each stage is loaded: the router's own repairs against switching neighbours on
# nets into and over hardened blocks, left off where a level sets BLOCK_NOISE_REPAIR = 0
export BLOCK_NET_REPAIR_TCL := tools/hooks/block_net_repair.tcl
