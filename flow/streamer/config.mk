# Streamer settings

export DESIGN_NAME = streamer
export SDC_FILE = constraints/streamer.sdc

# Floorplan
# About 610 x 244 um (2.5:1) around four slices in a row (flow/streamer/floorplan.tcl)
export DIE_WIDTH = 610.0
export DIE_HEIGHT = 244.0
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Routing, signals only up to M7; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55

# Macros
export MACRO_NAMES = fakeram_256x64 slice

# Sources; the slice is synthesized and placed on its own and comes in as a block
export VERILOG_FILES = $(STREAMER_RTL)
SYNTH_BLACKBOXES = slice
BLOCKS = slice
