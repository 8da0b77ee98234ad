# Slice settings

export DESIGN_NAME = slice
export SDC_FILE = constraints/slice.sdc

# Synthesis
# Flops stay RVT. At 800 ps synthesis chose 350 LVT and SLVT flops (70 at 889 ps), whose shorter
# clock to output cost about 370 hold buffers on the scan chains, the field registers and the
# output ports, and took the slice over its placed-cell goal (runs/grade_1250.rst).
export SYNTH_DONT_USE = DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL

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
export MIN_CLOCK_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62

# Macros
export MACRO_NAMES = fakeram_256x128

# Sources
export VERILOG_FILES = $(SLICE_RTL)

# Scan: six core_clk chains on scan_in[5:0] and scan_out[5:0]
export SCAN_CHAINS = core_clk {0 1 2 3 4 5}

# Spares: a group of gates and two ties in each tile of about 36 um that has free rows, 24 groups,
# and a scan flop in every sixth group (flow/common/spares.tcl). Flops on the ungated clock spread
# the root of the tree, and the tree builder then balances the gated branches anew: with a flop in
# every fourth group global route ended 7.5 ps short with 1,070 hold cells, with one in every sixth
# at +17.9 ps with 880 (runs/spares.rst).
export SPARE_PITCH = 36
export SPARE_FLOPS = 1
export SPARE_FLOP_EVERY = 6

# Clock tree: the root gate stands right behind core_clk
export ROOT_CLOCK_GATES = root_gate.gate_cell

# Clock tree and repair
export CTS_MAX_SKEW = 30
export SETUP_MARGIN = 10
export HOLD_MARGIN = 15
# Global route repairs only the ends under its margin, and extraction reads about 7 ps less hold
# at FF than the global routes
export GRT_HOLD_MARGIN = 20

# Hold delay cells
# As at the top, the hold repair alone may use the kit's HB delay cells, which the list of cells
# kept out bars elsewhere. They cut the slice's hold cells from 990 to 856 at 800 ps
# (runs/grade_1250.rst).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
