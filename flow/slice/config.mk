# Slice settings

export DESIGN_NAME = slice
export SDC_FILE = constraints/slice.sdc

# Floorplan
# About 131 x 214 um at 52% utilization, snapped to the slice's placement grid (flow/slice/floorplan.tcl)
export DIE_WIDTH = 131.0
export DIE_HEIGHT = 214.0
export CORE_MARGIN = 1.08
# Rows stop 2.27 um from the banks, so that none is left in the 4.4 um routing gaps
export MACRO_ROWS_HALO_X = 2.268
export MACRO_ROWS_HALO_Y = 1.08

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Macros
export MACRO_NAMES = fakeram_256x128

# Sources
export VERILOG_FILES = $(SLICE_RTL)
