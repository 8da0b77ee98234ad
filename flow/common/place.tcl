# Placement stage

source flow/common/setup.tcl
load_stage 2_4_io
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Global placement, timing driven
run_hook PRE_GLOBAL_PLACE_TCL
global_placement -timing_driven -density $::env(PLACE_DENSITY)
run_hook POST_GLOBAL_PLACE_TCL

# Add the spare cells, stitch the scan chains by location and place the clock gates
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne ""} {
  source flow/common/spares.tcl
}
if {[info exists ::env(SCAN_CHAINS)]} {
  source flow/common/scan_stitch.tcl
}
source flow/common/clock_gates.tcl
estimate_parasitics -placement
report_stage 3_1_global_place

# Buffer high fanout nets, scan_en among them, as trees
set_max_fanout 24 [current_design]

# Repair slew, capacitance and fanout
run_hook PRE_RESIZE_TCL
repair_design
source flow/common/port_buffers.tcl
run_hook POST_RESIZE_TCL

# Legalise, repair setup on the placed wires, legalise again
run_hook PRE_DETAIL_PLACE_TCL
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
run_hook POST_DETAIL_PLACE_TCL
check_placement -verbose

estimate_parasitics -placement
report_scan_enable
report_stage 3_place
save_stage 3_place
