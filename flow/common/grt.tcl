# Global route stage

set ::corners {ss ff}
set ::hold_repair_margin $::env(GRT_HOLD_MARGIN)
source flow/common/setup.tcl
load_stage 4_cts
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
run_hook PRE_GLOBAL_ROUTE_TCL

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

# Space the buses into the blocks, route and report congestion
space_block_buses
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_first

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Repair only the ends under the margin; padding beyond it would answer the estimates' pessimism
repair_hold -hold_margin $::env(GRT_HOLD_MARGIN) -hold_missed_only -setup_margin 0

# Repair slew again behind setup repair's inverter trees, keeping 15% of each limit in hand:
# sign-off's extraction read 0.353 ns on a tree's loads where the router read under 0.32 ns.
# The slew repair swaps delay cells on long nets for fast buffers and so undoes hold repair (the
# write data into bank 4 fell from 39 to 4.5 ps at FF), so hold is repaired again after each
# round. The second round left no net over the margin.
foreach round {1 2} {
  repair_design -slew_margin 15
  repair_hold -hold_margin $::env(GRT_HOLD_MARGIN) -hold_missed_only -setup_margin 0
}

detailed_placement
space_block_buses
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_repair.rpt]
check_placement -verbose

# Antennas on the global routes
repair_antennas -ratio_margin 10

estimate_parasitics -global_routing
report_clock_tree 5_1_grt
report_stage 5_1_grt
run_hook POST_GLOBAL_ROUTE_TCL
save_stage 5_1_grt
