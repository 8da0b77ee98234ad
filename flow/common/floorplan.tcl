# Floorplan stage

source flow/common/setup.tcl

# Read the netlist and constraints
read_verilog [file join $results 1_synth.v]
link_design $design
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

run_hook PRE_FLOORPLAN_TCL

# Snap a length to a grid step, in microns
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Build die, rows, tracks, macros and blockages of this level
source [file join $level_dir floorplan.tcl]

# Swap the flops for scan flops
if {[info exists ::env(SCAN_CHAINS)]} {
  source flow/common/scan_swap.tcl
}

run_hook POST_FLOORPLAN_TCL
report_stage 2_1_floorplan
save_stage 2_1_floorplan
