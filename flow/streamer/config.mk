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
export MIN_CLOCK_LAYER = M4

# Placement
export PLACE_DENSITY = 0.55

# Macros
export MACRO_NAMES = fakeram_256x64 slice

# Sources; the slice is synthesized and placed on its own and comes in as a block
export VERILOG_FILES = $(STREAMER_RTL)
SYNTH_BLACKBOXES = slice
BLOCKS = slice

# Scan: three core_clk chains on bits 26:24 and one fabric_clk chain on bit 27; bits 23:0 are the
# slices' own chains, wired through in the RTL. The reset synchroniser stays out of scan.
export SCAN_CHAINS = core_clk {24 25 26} fabric_clk {27}
export SCAN_EXCLUDE = u_core_reset_sync.stages*

# Spares: as in the slice, with two scan flops a group, in tiles of about 87 um, 19 groups of 14
# cells. A flop takes fabric_clk where fabric_clk flops lie within a tile's pitch.
export SPARE_PITCH = 87
export SPARE_FLOPS = 2

# Clock tree: the datapath gate stands right behind core_clk
export ROOT_CLOCK_GATES = u_datapath_gate.gate_cell
# The pointer memories' clock pins take 25 fF each, several times a leaf's load. A copy of their
# leaf buffer (BUFx4) drove them with an 86 ps slew, 40 ps after the top's registers.
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Clock tree and repair
export CTS_MAX_SKEW = 30
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# Global route repairs only the ends under its margin
export GRT_HOLD_MARGIN = 20

# Hold delay cells
# The list of cells kept out bars the kit's HB delay cells with every other xp cell. The top's hold
# repair alone may use them: each gives several times the delay of the smallest buffer, so the
# need at the load port and the slices' inputs, which the interface's minimum delays and the
# slices' clock offset set, is met with fewer cells (runs/slice_budgets.rst, section Hold padding
# at the slice boundary, release 1.3).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Nets into and over the slices
# These are repaired to the slew, capacitance and fanout limits alone. The router's own repair
# against switching neighbours, which no limit of the specification asks for and sign-off's timer
# does not read, put about 1,000 repeaters on them at global route (same section).
export BLOCK_NOISE_REPAIR = 0

# Buses into the slices
# The command and write nets run side by side to all four slices, up to about 300 um over them
# on M7 alone, and the router's repairs against switching neighbours are off. They are routed at
# twice the spacing, nets and buffered segments back to their registers (integration notes,
# section Crosstalk).
export SPACED_BLOCK_PINS = cmd_* wr_*

# Slice clocks behind the top's registers
# Each slice's registers are clocked about 45 ps at SS (27 ps at FF) after the top's, so that the
# field merge registers above the out_* pins need no hold delay on the 1,280-bit field path. The
# slices' output setup margin pays for it (integration notes, section Clock insertion).
export BLOCK_CLOCK_OFFSET = 45

# Load beat registers ahead of the top's
# load_tdata may change at the mean clock arrival (minimum input delay 0), and the derate on the
# whole insertion would cost the beat registers four or five hold buffers each. Their gate takes
# its clock from higher up the tree, so that they lead the mean by about 30 ps at SS.
export EARLY_CLOCK_GATES = u_load.u_beat_gate.gate_cell
export EARLY_CLOCK_LEAD = 30
